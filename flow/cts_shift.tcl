# Shift-mode hold from the reset pins, after the tree is built.
#
# In shift mode the reset synchronisers are bypassed and each reset pin is an
# ordinary input of its clock, timed from the mean clock arrival; the flow's
# constraints, like the functional ones, drop hold from the reset pins. So
# this session reads the shift constraints (the sign-off SDC) and puts delay
# cells in front of the pins that miss hold from rst_n or cfg_rst_n (run 9:
# -14.7 ps at FF into rst_n's first synchroniser stage). The margin of 20 ps
# covers the change from placement parasitics to extraction; the cells cost
# the functional paths nothing, since those pins are bounded there by a
# set_max_delay of one period. Rewrites cts.odb.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/port_hold.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set block [open_stage $build/cts.odb]
estimate_parasitics -placement
read_stage_constraints 1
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
