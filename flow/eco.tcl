# ECO on the routed database: the last hold and slew misses after detailed
# routing, judged against the extracted parasitics of route.spef, fixed and
# routed again. Two sessions, one a mode, since a session reads one SDC:
#
#   ECO_MODE=func   route.odb, the flow's constraints: slew and capacitance
#                   repair, hold repair, then delay cells on input-port paths
#                   that hold repair leaves. Writes eco_func.odb (edits not
#                   yet legalised or routed) and a list of the routed
#                   database's instances and nets to compare against.
#   ECO_MODE=shift  eco_func.odb, the shift mode's constraints (the
#                   sign-off SDC): hold from the reset pins, whose hold the
#                   functional constraints drop and which shift mode times
#                   as ordinary inputs at the mean clock arrival. Their
#                   functional setup is bounded by a set_max_delay of one
#                   period, far from binding, so the cells cost nothing
#                   there. Then the new and resized cells are legalised with
#                   the others held in place, the wires of every net whose
#                   pins changed or moved are taken out, and the router
#                   routes them again. Writes eco.odb.
#
# New nets are estimated as short wires: the cells go beside the pins they drive.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/port_hold.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set mode $::env(ECO_MODE)
set route_arguments [list -output_drc $reports/eco_drc.rpt -verbose 1]

proc read_route_parasitics {build} {
  read_spef -corner slow $build/route.spef
  read_spef -corner fast $build/route.spef
}

proc report_eco {file} {
  report_stage_slack $file
  set handle [open $file a]
  puts $handle [format "max slew violations %d, max capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $handle
}

if {$mode eq "func"} {
  set block [open_stage $build/route.odb]
  read_route_parasitics $build
  read_stage_constraints 1
  report_eco $reports/eco_func_before.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_func_hold_before.rpt

  # The routed database's instances (master, location) and nets (pins), to
  # find what the ECO changed once it is done.
  set handle [open $build/eco_baseline.txt w]
  foreach inst [$block getInsts] {
    puts $handle [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [$block getNets] {
    puts $handle [list net [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]]
  }
  close $handle

  remove_fillers
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -hold -hold_margin 3 -skip_last_gasp
  repair_port_hold 3 3 2 {}
  report_eco $reports/eco_func_after.rpt
  write_db $build/eco_func.odb
  exit
}

# SHIFT MODE, LEGALISATION AND ROUTING
set block [open_stage $build/eco_func.odb]
read_route_parasitics $build
read_stage_constraints 1
report_eco $reports/eco_shift_before.rpt
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_port_hold 3 3 2 {} {rst_n cfg_rst_n}
report_eco $reports/eco_shift_after.rpt

# What changed since routing.
set old_insts [dict create]
set old_nets [dict create]
set handle [open $build/eco_baseline.txt]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "inst"} {
    dict set old_insts [lindex $line 1] [lrange $line 2 end]
  } else {
    dict set old_nets [lindex $line 1] [lindex $line 2]
  }
}
close $handle

# Cells that kept their master stay where they are; new and resized ones are legalised.
set held {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] && [lindex [dict get $old_insts $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed_insts $name
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed, or whose cells moved or changed master, lose their wires.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set touched [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set old [dict get $old_insts [$inst getName]]
      if {$old ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$touched} {
    incr rerouted
  }
}

# Nets of the cells beside a new or resized one lose their wires too. With
# them in place, a neighbour's scan enable pin had no access point and the
# router stopped in its third pass (DRT-1231, run 9).
set dbu [$block getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]
set boxes [lmap name $changed_insts {
  set box [[$block findInst $name] getBBox]
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr neighbours
        }
      }
      break
    }
  }
}
incr rerouted $neighbours
set handle [open $reports/eco_changes.rpt w]
puts $handle "[llength $changed_insts] new or resized cells, $rerouted nets routed again"
foreach name [lsort $changed_insts] {
  puts $handle "  [[[$block findInst $name] getMaster] getName] $name"
}
close $handle
utl::info FLW 70 "ECO: [llength $changed_insts] new or resized cells, $rerouted nets routed again."

# Guides for every net from a full global route (the incremental mode broke
# in run 8, see groute.tcl); the router keeps the wires that are left and
# routes the nets that have none.
global_route -congestion_report_file $reports/congestion_eco.rpt -congestion_iterations 30

# A pin that the router still finds without an access point has its net's
# wire taken out, and the routing is run again.
proc route_eco {block arguments} {
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        error $message
      }
      set net [$iterm getNet]
      utl::warn FLW 71 "No access point for $pin: [$net getName] is routed again."
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::error FLW 72 "Detailed routing of the ECO failed three times."
}
route_eco $block $route_arguments
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/eco_antenna.rpt] > 0} {incr round} {
  repair_antennas
  route_eco $block $route_arguments
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $build/eco.odb
