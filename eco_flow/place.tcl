source [file dirname [info script]]/netlist.tcl

# PLACEMENT
remove_fillers

# Every cell of the release is locked, so that only the new ones move.
set held [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    dict set held $inst [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Start locations at the centroid of the pins that each new cell connects to.
# A cell that only connects to other new cells waits for them.
set starts [dict create]
set waiting [dict keys $new_cells]
while {[llength $waiting]} {
  set unplaced {}
  foreach name $waiting {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
          lassign [$other getAvgXY] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      lappend unplaced $name
      continue
    }
    set master [$inst getMaster]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set starts $name [list $x $y]
  }
  if {[llength $unplaced] == [llength $waiting]} {
    utl::error FLW 120 "No placed pin near [join $unplaced {, }]."
  }
  set waiting $unplaced
}

detailed_placement
check_placement

set moved 0
dict for {inst state} $held {
  lassign $state status location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    utl::warn FLW 121 "[$inst getName] moved."
    incr moved
  }
  $inst setPlacementStatus $status
}
if {$moved} {
  utl::error FLW 122 "$moved cells of the release moved."
}

set dbu [$block getDbUnitsPerMicron]
set handle [open $reports/eco1_place.rpt w]
dict for {name start} $starts {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign $start x0 y0
  puts $handle [format "%-24s %-24s at (%.3f, %.3f) um, %.3f um from its start" $name \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {hypot($x - $x0, $y - $y0) / $dbu}]]
}
close $handle
write_db $build/eco1_place.odb

# GLOBAL ROUTING
# Only the new cells moved, and every net on them is a changed net, so the
# changed nets are exactly the ones to route again.
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
write_db $build/eco1_groute.odb

# BOX OF THE RULE CHECK
# The baseline rule check (eco_flow/baseline.tcl) runs on release 1.0's
# database, over the changed nets' box grown by baseline_margin, so that
# what the new cells' own shapes meet counts as the ECO's (the M2 pins of
# two new XOR and XNOR cells lie under held M2 wires).
source [file dirname [info script]]/rules.tcl
write_list $box_file [nets_box $block $changed_nets [expr {$check_margin + $baseline_margin}]]
