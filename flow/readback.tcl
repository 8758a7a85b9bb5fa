set views $::env(BUILD_DIR)/views
set mode $::env(MODE)
set corner $::env(CORNER)
set constraints $views/glasseye_chn_$mode.sdc

proc give_up {message} {
  puts "ERROR: $message"
  exit 1
}

# PLAIN SDC
# The file is handed off on its own, so it may hold only SDC commands with
# object queries as their arguments, and it may name no file.
set sdc_commands {current_design set_units set_hierarchy_separator create_clock
  create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_false_path set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_output_delay set_max_delay set_min_delay set_max_time_borrow
  set_min_pulse_width set_multicycle_path set_propagated_clock set_case_analysis set_logic_dc
  set_logic_one set_logic_zero set_drive set_driving_cell set_fanout_load set_input_transition
  set_load set_max_area set_max_capacitance set_max_fanout set_max_transition
  set_min_capacitance set_port_fanout_number set_resistance set_timing_derate
  set_operating_conditions set_wire_load_mode set_wire_load_model}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers list}
if {![file exists $constraints]} {
  give_up "$constraints does not exist"
}
set handle [open $constraints]
set text [read $handle]
close $handle
foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  regexp {^\s*(\S+)} $line -> command
  if {$command ni $sdc_commands} {
    give_up "$constraints holds $command, which is no SDC command: $line"
  }
  foreach {-> query} [regexp -all -inline {\[\s*([^\s\]]+)} [regsub -all {\{[^{}]*\}} $line {{}}]] {
    if {$query ni $queries} {
      give_up "$constraints calls $query, which is no object query: $line"
    }
  }
  if {[regexp {(^|[\s\{\["])(/|~/|\.\./)} $line]} {
    give_up "$constraints names a file: $line"
  }
}

# LIBRARIES, NETLIST, PARASITICS
# The netlist and parasitics are the copies in the views folder, beside the
# constraints, and the Liberty files are the kit's for the corner.
set libraries [dict get [list SS $::env(WC_NLDM_LIB_FILES) \
  TT [string map {_SS_ _TT_} $::env(WC_NLDM_LIB_FILES)] FF $::env(BC_NLDM_LIB_FILES)] $corner]
suppress_msg 1212
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

sta::redirect_string_begin
set failed [catch {
  read_verilog $views/final.v
  link_design glasseye_chn
} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  give_up $message
}
foreach {-> cell} [regexp -all -inline {module (\S+) not found} $log] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    give_up "$cell has no timing view in the $corner libraries"
  }
}

sta::redirect_string_begin
set failed [catch {read_spef $views/final.spef} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed || [regexp {(Warning|Error)[^\n]*} $log message]} {
  give_up "the parasitics do not fit the netlist: $message"
}

# CONSTRAINTS
sta::redirect_string_begin
set failed [catch {read_sdc $constraints} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed || [regexp {(Warning|Error)[^\n]*} $log message]} {
  give_up "$constraints does not read cleanly: $message"
}

# WORST SETUP AND HOLD
set rows {}
foreach {check side} {setup max hold min} {
  set end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$end eq ""} {
    give_up "no $check path is timed in $mode at $corner"
  }
  lappend rows [format "%-6s %-6s %-6s %9.2f  %s -> %s" $mode $corner $check \
    [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

set table $views/readback.txt
set exists [file exists $table]
set handle [open $table a]
if {!$exists} {
  puts $handle "Written by flow/readback.tcl (make views): worst slack of each mode's hand-off SDC, read back in OpenSTA with final.v and final.spef."
  puts $handle [format "%-6s %-6s %-6s %9s  %s" mode corner check slack_ps "startpoint -> endpoint"]
}
puts $handle [join $rows "\n"]
close $handle
puts [join $rows "\n"]
