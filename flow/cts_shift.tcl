source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/port_hold.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set block [open_stage $build/cts.odb]
estimate_parasitics -placement
read_stage_constraints 1

# RESET HOLD IN SHIFT
# Shift mode bypasses the reset synchronisers and times each reset pin as an
# input at the mean clock arrival, while the functional and flow constraints
# drop hold from it (run 9 missed by 14.7 ps into rst_n's first stage). The
# 20 ps margin covers the step from placement parasitics to extraction.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_checks -path_delay min -from [get_ports {rst_n cfg_rst_n}] -group_path_count 5 -digits 1 \
  > $reports/cts_shift_reset_hold_before.rpt
set cells [repair_port_hold 20 20 3 {estimate_parasitics -placement} {rst_n cfg_rst_n}]
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay min -from [get_ports {rst_n cfg_rst_n}] -group_path_count 5 -digits 1 \
  > $reports/cts_shift_reset_hold.rpt
utl::info FLW 75 "Shift mode: $cells delay cells on paths from the reset pins."
write_db $build/cts.odb
