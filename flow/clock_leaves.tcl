# Far sinks of clock leaf nets.
#
# The tree builder leaves a few sinks on a leaf buffer far from them: at run
# 8's tree, a clock gate 151 um from its buffer and flops 67 to 99 um away,
# whose clock pins then saw 70 to 112 ps of slew at TT against 60 ps (the
# leaf net's wire, not its driver, makes the slew). Each such sink moves to
# the nearest leaf buffer of the same tree, that is, with the same source
# (the clock port or a clock gate's output) through the same number of
# buffers, so that its clock keeps its place in the tree's balance.

# Source of a clock net through buffers alone, and the number of buffers.
proc clock_tree_source {net} {
  set depth 0
  for {set step 0} {$step < 32} {incr step} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $depth]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $depth]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return [list [$inst getName] $depth]
    }
    incr depth
    set net [$input getNet]
  }
  utl::error FLW 60 "The clock net [$net getName] has no source within 32 buffers."
}

proc iterm_distance {a b dbu} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}
}

# Moves each register or clock gate clock pin that lies more than limit um
# from its leaf buffer to the nearest leaf buffer of the same tree, where that
# one is within limit um or at most half as far; a pin with no such leaf gets
# a repeater halfway to its buffer. Returns the number of pins moved or split.
proc reattach_far_clock_sinks {block limit repeater_master report} {
  set dbu [$block getDbUnitsPerMicron]
  set repeaters 0
  # Leaf buffers: buffers on clock nets whose output drives a register or a gate.
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver eq "" || $sinks == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend leaves [clock_tree_source $net] $driver
  }
  set moved 0
  set handle [open $report w]
  dict for {source drivers} $leaves {
    foreach driver $drivers {
      set net [$driver getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [$master isBlock]} { continue }
        set distance [iterm_distance $driver $iterm $dbu]
        if {$distance <= $limit} { continue }
        set best ""
        set best_distance $distance
        foreach other $drivers {
          if {$other eq $driver} { continue }
          set d [iterm_distance $other $iterm $dbu]
          if {$d < $best_distance} {
            set best $other
            set best_distance $d
          }
        }
        if {$best eq "" || ($best_distance > $limit && $best_distance > 0.5 * $distance)} {
          # No leaf of its tree is near: a repeater halfway along splits the wire.
          set name clock_repeater_$repeaters
          incr repeaters
          set repeater [odb::dbInst_create $block $repeater_master $name]
          set repeater_net [odb::dbNet_create $block ${name}_out]
          $repeater_net setSigType CLOCK
          $iterm disconnect
          [$repeater findITerm A] connect $net
          [$repeater findITerm Y] connect $repeater_net
          $iterm connect $repeater_net
          lassign [$driver getAvgXY] found dx dy
          lassign [$iterm getAvgXY] found sx sy
          $repeater setLocation [expr {round(($dx + $sx) / 2.0)}] [expr {round(($dy + $sy) / 2.0)}]
          $repeater setPlacementStatus PLACED
          incr moved
          puts $handle [format "split  %-50s %6.1f um from %s, nearest leaf of its tree %6.1f um: %s halfway" \
            [[$iterm getInst] getName] $distance [[$driver getInst] getName] $best_distance $name]
          continue
        }
        $iterm disconnect
        $iterm connect [$best getNet]
        puts $handle [format "moved  %-50s %6.1f um from %s to %6.1f um from %s" \
          [[$iterm getInst] getName] $distance [[$driver getInst] getName] $best_distance [[$best getInst] getName]]
        incr moved
      }
    }
  }
  close $handle
  return $moved
}

# Tree buffers far from their children
#
# The tree builder puts a level buffer at its branch point. Where that point
# falls on the SRAM row, legalisation may move the buffer to the far side of
# the row from its children (run 10: six stems of 118 to 135 um, and the
# registers south of the row clocked 59 ps after the mean). Such a buffer
# moves to its children's centroid, so that one wire crosses the row.
proc gather_far_tree_buffers {block limit report} {
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $report w]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} { continue }
    set children {}
    set only_buffers 1
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set only_buffers 0
        break
      }
      lappend children $iterm
    }
    if {!$only_buffers || [llength $children] == 0} { continue }
    set nearest 1e9
    set sum_x 0.0
    set sum_y 0.0
    foreach child $children {
      set nearest [expr {min($nearest, [iterm_distance $output $child $dbu])}]
      lassign [$child getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {$nearest <= $limit} { continue }
    set count [llength $children]
    lassign [$inst getLocation] old_x old_y
    set new_x [expr {round($sum_x / $count)}]
    set new_y [expr {round($sum_y / $count)}]
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    puts $handle [format "moved  %-40s from (%.1f, %.1f) to (%.1f, %.1f) um: %d children, the nearest %.1f um away" \
      [$inst getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
      [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $count $nearest]
    incr moved
  }
  close $handle
  return $moved
}
