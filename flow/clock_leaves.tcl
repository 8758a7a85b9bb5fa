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

# Repeaters that the tree builder's net repair puts on a long branch (named
# wire*) come after its levels are balanced, so the leaves behind one arrive
# a stage late. Each goes, and its loads hang on its driver's net, so that
# gather_far_tree_buffers then moves the level buffer to them.
proc remove_clock_repeaters {block report} {
  set handle [open $report w]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
    set output_net [[$inst findITerm Y] getNet]
    set input_net [[$inst findITerm A] getNet]
    if {$output_net eq "NULL" || $input_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} { continue }
    set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    lassign [$inst getLocation] x y
    puts $handle [format "removed %-20s at (%.1f, %.1f) um, %d loads moved to %s" [$inst getName] \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] \
      [llength $loads] [$input_net getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  close $handle
  return $removed
}

# A clock buffer behind a clock gate.
proc behind_gate {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Port register branches
#
# Registers on a port path take their clock budget from the mean arrival, and
# the chain register passes data between two copies, each side with 45 ps of
# their skew. On a leaf shared with the datapath it arrived 42 ps after the
# mean at FF in run 11b; the FFT port's registers, on leaves of their own but
# fed wherever the tree builder put them, came out 3.9 to 16.8 ps before the
# mean in run 21's third build. Such a group gets leaf buffers of its own
# beside it, one for each run of group_size registers along the group's
# longer side (y for the chain register's column, x for the FFT port's band),
# all fed from the tree buffer that brings the group nearest its target
# offset from the mean at SS and FF, directly or through one trunk buffer at
# the leaves' centre. The candidates are timed in turn with placement
# parasitics.
proc group_offsets {pins} {
  lassign [::clock_arrival::measure clk] name latencies means
  set sums {}
  set count 0
  dict for {pin corners} $latencies {
    if {[string map {\\ {}} [sta::get_full_name $pin]] ni $pins} { continue }
    incr count
    dict for {corner time} $corners {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  if {$count != [llength $pins]} {
    utl::error FLW 61 "Only $count of [llength $pins] group clock pins have a clock arrival."
  }
  return [dict map {corner sum} $sums { expr {($sum / $count - [dict get $means $corner]) / 1e-12} }]
}

proc format_offsets {offsets} {
  join [lmap {corner offset} $offsets {format "%s %+.1f ps" $corner $offset}] ", "
}

# axis: y (leaf west of each run) or x (leaf at each run's centre); target:
# the wanted offset from the mean in ps; trunk_master: "" for leaves fed
# straight from the chosen buffer.
proc branch_port_registers {block name flops master group_size candidates report {axis y} {target 0.0} {trunk_master ""}} {
  set dbu [$block getDbUnitsPerMicron]
  set index [expr {$axis eq "x" ? 0 : 1}]
  set flops [lsort -command [list apply {{index a b} {expr {[lindex [$a getLocation] $index] - [lindex [$b getLocation] $index]}}} $index] $flops]
  set pins [lmap flop $flops {string map {\\ {}} "[$flop getName]/CLK"}]
  set handle [open $report w]
  puts $handle [format "%s: %d registers, target %+.1f ps, before: %s" $name [llength $flops] $target [format_offsets [group_offsets $pins]]]

  # Leaf buffers beside each run
  set old_nets {}
  set buffers {}
  for {set first 0} {$first < [llength $flops]} {incr first $group_size} {
    set members [lrange $flops $first [expr {$first + $group_size - 1}]]
    set leaf [odb::dbInst_create $block $master ${name}_clkbuf_[llength $buffers]]
    set net [odb::dbNet_create $block ${name}_clkbuf_[llength $buffers]_clk]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    set left 1e12
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      set clock_pin [$flop findITerm CLK]
      set driver [[$clock_pin getNet] getFirstDriverInst]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [behind_gate $driver]} {
        utl::error FLW 62 "[$flop getName] of the $name group is not clocked from the ungated register tree."
      }
      lappend old_nets [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      set left [expr {min($left, [[$flop getBBox] xMin])}]
      incr sum_x [lindex [$flop getLocation] 0]
      incr sum_y [lindex [$flop getLocation] 1]
    }
    if {$axis eq "x"} {
      $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    } else {
      $leaf setLocation [expr {round($left - [$master getWidth] - 0.5 * $dbu)}] [expr {$sum_y / [llength $members]}]
    }
    $leaf setPlacementStatus PLACED
    lappend buffers $leaf
  }

  # Leaves left without sinks go, and so do tree buffers left without leaves.
  set nets [lsort -unique $old_nets]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
        puts $handle "removed empty clock buffer [$inst getName]"
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
    }
  }

  # Trunk
  set fed $buffers
  if {$trunk_master ne ""} {
    set trunk [odb::dbInst_create $block $trunk_master ${name}_clkbuf_trunk]
    set trunk_net [odb::dbNet_create $block ${name}_clkbuf_trunk_clk]
    $trunk_net setSigType CLOCK
    [$trunk findITerm Y] connect $trunk_net
    set sum_x 0
    set sum_y 0
    foreach leaf $buffers {
      [$leaf findITerm A] connect $trunk_net
      incr sum_x [lindex [$leaf getLocation] 0]
      incr sum_y [lindex [$leaf getLocation] 1]
    }
    $trunk setLocation [expr {$sum_x / [llength $buffers]}] [expr {$sum_y / [llength $buffers]}]
    $trunk setPlacementStatus PLACED
    set fed [list $trunk]
    puts $handle "trunk ${name}_clkbuf_trunk drives [llength $buffers] leaves"
  }

  # Driver, timed
  set best ""
  set best_score 1e9
  foreach candidate $candidates {
    set net [[$candidate findITerm Y] getNet]
    foreach leaf $fed {
      set input [$leaf findITerm A]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $net
    }
    estimate_parasitics -placement
    set offsets [group_offsets $pins]
    set score [tcl::mathfunc::max {*}[lmap {corner offset} $offsets {expr {abs($offset - $target)}}]]
    puts $handle [format "  from %-40s %s" [$candidate getName] [format_offsets $offsets]]
    if {$score < $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  foreach leaf $fed {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
  }
  estimate_parasitics -placement
  puts $handle [format "%s: fed from %s, after: %s" $name [$best getName] [format_offsets [group_offsets $pins]]]
  close $handle
  return $buffers
}
