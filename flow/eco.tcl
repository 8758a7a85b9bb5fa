# ECO on the routed database: the last hold and slew misses after detailed
# routing, judged against the extracted parasitics of route.spef and repaired
# by threshold-voltage swaps (flow/vt_swap.tcl), which change no placement and
# no wire. Two sessions, one a mode, since a session reads one SDC:
#
#   ECO_MODE=func   route.odb, the flow's constraints: slew, then hold. Writes
#                   eco_func.odb and the setup slack at SS of every cell that
#                   a swap may touch (eco_setup.txt).
#   ECO_MODE=shift  eco_func.odb, the shift mode's constraints (the sign-off
#                   SDC): hold, including that from the reset pins, which the
#                   functional constraints drop. A cell is made slower here
#                   only where its functional setup slack, read from
#                   eco_setup.txt, keeps the reserve, since this session
#                   times shift alone. Writes eco.odb.
#
# Runs 9 and 10 repaired with new cells instead, and had to route again: the
# router stopped on a neighbour's pin (DRT-1231) after 45 minutes in run 9,
# and with the neighbours' wires taken out it began run 10's routing with
# 10,350 violations. What a swap cannot mend stays a miss of the run.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/vt_swap.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set mode $::env(ECO_MODE)

# Hold is repaired to 3 ps at FF; a slower cell keeps 40 ps of setup at SS.
set hold_margin 3
set setup_reserve 40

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
  set slew_swaps [vt_repair_slew $hold_margin 3]
  set hold_swaps [vt_repair_hold $hold_margin $setup_reserve 8]
  report_eco $reports/eco_func_after.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_func_hold_after.rpt
  utl::info FLW 70 "ECO func: $slew_swaps swaps for slew, $hold_swaps for hold."
  # Functional setup slack of the cells that the shift session may swap.
  set handle [open $build/eco_setup.txt w]
  foreach inst [get_cells *] {
    if {[vt_neighbour [get_property $inst ref_name] 1] ne "" && [vt_swappable $inst]} {
      puts $handle [list [get_full_name $inst] [vt_setup_slack $inst]]
    }
  }
  close $handle
  write_db $build/eco_func.odb
  exit
}

set block [open_stage $build/eco_func.odb]
read_route_parasitics $build
read_stage_constraints 1
report_eco $reports/eco_shift_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_shift_hold_before.rpt
set handle [open $build/eco_setup.txt]
set ::vt_setup_override [dict create {*}[concat {*}[split [string trim [read $handle]] "\n"]]]
close $handle
# Swaps here are not timed against the functional paths that they slow, so
# they keep half as much again of the functional setup in reserve.
set hold_swaps [vt_repair_hold $hold_margin [expr {1.5 * $setup_reserve}] 8]
report_eco $reports/eco_shift_after.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_shift_hold_after.rpt
utl::info FLW 71 "ECO shift: $hold_swaps swaps for hold."
write_db $build/eco.odb
