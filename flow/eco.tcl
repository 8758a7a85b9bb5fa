source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/vt_swap.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set mode $::env(ECO_MODE)

# The ECO only swaps threshold voltages. Runs 9 and 10 repaired with new
# cells, and their routing of the ECO never finished (DRT-1231 after 45
# minutes, then 10,350 violations with the neighbours' wires taken out).
set hold_margin 3
set setup_reserve 40
set setup_margin 5
set hold_reserve 15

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

# FUNCTIONAL MODE
if {$mode eq "func"} {
  set block [open_stage $build/route.odb]
  read_route_parasitics $build
  read_stage_constraints 1
  report_eco $reports/eco_func_before.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_func_hold_before.rpt

  set slew_swaps [vt_repair_slew $hold_margin 3]
  set setup_swaps [vt_repair_setup $setup_margin $hold_reserve 4]
  set hold_swaps [vt_repair_hold $hold_margin $setup_reserve 8]
  report_eco $reports/eco_func_after.rpt
  report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_func_setup_after.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_func_hold_after.rpt
  utl::info FLW 70 "ECO func: $slew_swaps swaps for slew, $setup_swaps for setup, $hold_swaps for hold."

  # Functional setup slack for the shift session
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

# SHIFT MODE
set block [open_stage $build/eco_func.odb]
read_route_parasitics $build
read_stage_constraints 1
report_eco $reports/eco_shift_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_shift_hold_before.rpt

# This session cannot see the functional paths that a swap slows, so it
# judges cells by the functional slack written above, with half as much
# again in reserve.
set handle [open $build/eco_setup.txt]
set ::vt_setup_override [dict create {*}[concat {*}[split [string trim [read $handle]] "\n"]]]
close $handle
set hold_swaps [vt_repair_hold $hold_margin [expr {1.5 * $setup_reserve}] 8]
report_eco $reports/eco_shift_after.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_shift_hold_after.rpt
utl::info FLW 71 "ECO shift: $hold_swaps swaps for hold."
write_db $build/eco.odb
