source [file dirname [info script]]/load.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set block [open_stage $build/$::env(FINAL_FROM).odb]

# VIEWS
# Extraction drops the routes' patches, so the database and the DEF are
# written before it.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# EXTRACTION
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
# One SPEF for each corner: read once, the fast corner's hold was off by up to 6 ps.
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
read_stage_constraints 1
write_sdc -no_timestamp $build/final.sdc

# REPORTS
report_stage_slack $reports/final_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_cell_usage -verbose -file $reports/final_cells.rpt
report_design_area > $reports/final_area.rpt
check_antennas -report_file $reports/final_antenna.rpt

save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/final.png
