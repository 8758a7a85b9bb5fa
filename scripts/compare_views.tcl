set root [file normalize [file dirname [info script]]/..]
set tolerance 10

proc give_up {message} {
  puts "ERROR: $message"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
set corner [setting CORNER SS]
set netlist [setting NETLIST $root/build/glasseye_chn/final.v]
set spef [setting SPEF $root/build/glasseye_chn/final.spef]
set orfs_env [setting ORFS_ENV $root/build/glasseye_chn/orfs.env]
set liberty_max [setting LIBERTY_MAX [file dirname $netlist]/views/glasseye_chn_${corner}_max.lib]
set liberty_min [setting LIBERTY_MIN [file dirname $netlist]/views/glasseye_chn_${corner}_min.lib]
set reports [setting REPORTS $root/build/compare_views]
set settings [setting SETTINGS ""]

if {$corner ni {SS TT FF}} {
  give_up "CORNER is $corner, and only SS, TT and FF are known"
}
foreach file [list $orfs_env $netlist $spef $liberty_max $liberty_min] {
  if {![file exists $file]} {
    give_up "$file does not exist"
  }
}
file mkdir $reports

# TWO VIEWS
# The model's cell has the name of the netlist's top module, so each view is
# timed in a process of its own. A view counts only when its run ends on its
# own closing line, so that a crash cannot pass for a result. Settings are
# read here only, and the runs take the model from LIBERTY_MAX and LIBERTY_MIN.
if {![info exists ::env(COMPARE_VIEWS_SIDE)]} {
  if {$settings ne ""} {
    if {![file exists $settings]} {
      give_up "SETTINGS names $settings, which does not exist"
    }
    if {[catch {source $settings} message]} {
      give_up "$settings: $message"
    }
  }
  set ::env(LIBERTY_MAX) $liberty_max
  set ::env(LIBERTY_MIN) $liberty_min
  set ::env(CORNER) $corner
  set runs {}
  foreach side {flat model} {
    set ::env(COMPARE_VIEWS_SIDE) $side
    set command [list [info nameofexecutable] -no_init -no_splash -exit [info script]]
    lappend runs $side [open |[concat $command {2>@1}] r]
  }
  foreach {side run} $runs {
    set done 0
    while {[gets $run line] >= 0} {
      puts $line
      if {$line eq "compare views $corner $side: done"} {
        set done 1
      }
    }
    if {[catch {close $run}] || !$done} {
      give_up "the $side run ended without its numbers"
    }
  }

  # TABLE
  foreach side {flat model} {
    set handle [open $reports/${side}_$corner.txt]
    set numbers($side) [read $handle]
    close $handle
  }
  set report $reports/compare_views_$corner.rpt
  set handle [open $report w]
  set table [list [format "%-20s %-11s %8s %8s %10s" port check flat model difference]]
  set problems {}
  set untimed 0
  foreach key [lsort -dictionary -index 0 [dict keys $numbers(flat)]] {
    lassign $key port check
    set flat [dict get $numbers(flat) $key]
    set model [expr {[dict exists $numbers(model) $key] ? [dict get $numbers(model) $key] : "none"}]
    # Unloaded inputs and the resets' hold have no timing in either view.
    if {$flat eq "none" && $model eq "none"} {
      set difference untimed
      incr untimed
    } elseif {$flat eq "none" || $model eq "none"} {
      set difference missing
      lappend problems "FAIL $check $port: flat $flat, model $model"
    } else {
      set difference [format %+.1f [expr {$model - $flat}]]
      if {abs($difference) > $tolerance} {
        lappend problems "FAIL $check $port: flat $flat ps, model $model ps, $difference ps"
      }
      if {![info exists worst($check)] || abs($difference) > abs([lindex $worst($check) 0])} {
        set worst($check) [list $difference $port]
      }
      incr compared($check)
    }
    lappend table [format "%-20s %-11s %8s %8s %10s" $port $check $flat $model $difference]
  }
  puts $handle [join $table "\n"]
  close $handle
  puts [join $table "\n"]
  puts [join $problems "\n"]

  # SUMMARY
  foreach check {setup hold output_max output_min} {
    if {![info exists compared($check)]} {
      give_up "no $check number is timed in both views"
    }
    puts [format "compare views %s: %-10s %3d ports, worst %s ps at %s" $corner $check $compared($check) {*}$worst($check)]
  }
  puts "compare views $corner: $untimed numbers untimed in both views, table in $report"
  if {[llength $problems]} {
    puts "compare views $corner: FAIL, [llength $problems] numbers missing or more than $tolerance ps apart"
    exit 1
  }
  puts "compare views $corner: PASS, every number within $tolerance ps"
  exit 0
}
set side $::env(COMPARE_VIEWS_SIDE)

# LIBRARIES
set handle [open $orfs_env]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^export (\w+)='(.*)'$} $line -> name value]} {
    set orfs($name) $value
  }
}
close $handle
foreach name {WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS} {
  if {![info exists orfs($name)] || ![llength $orfs($name)]} {
    give_up "$orfs_env sets no $name"
  }
}
set libraries [dict get [list SS $orfs(WC_NLDM_LIB_FILES) \
  TT [string map {_SS_ _TT_} $orfs(WC_NLDM_LIB_FILES)] FF $orfs(BC_NLDM_LIB_FILES)] $corner]
lappend libraries {*}$orfs(ADDITIONAL_LIBS)

# The kit's libraries put timing groups on output pins, which OpenSTA reports for every cell.
suppress_msg 1212
# The model's max library is read first, so that the macro links to it, and
# the min library then serves the earliest arrivals and the hold checks.
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  if {$side eq "model"} {
    read_liberty -max $liberty_max
    read_liberty -min $liberty_min
  }
} message]} {
  give_up $message
}

# DESIGN
# The flat netlist is linked as the top, so that its SPEF annotates the port
# nets up to the ports. Across a hierarchical pin, OpenSTA would keep only the
# driver's side.
set top [expr {$side eq "flat" ? "glasseye_chn" : "glasseye_chn_top"}]
set verilog [expr {$side eq "flat" ? $netlist : "$root/scripts/compare_views_top.v"}]
sta::redirect_string_begin
set failed [catch {
  read_verilog $verilog
  link_design $top
} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$failed} {
  give_up $message
}
foreach {-> cell} [regexp -all -inline {module (\S+) not found} $link_log] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    give_up "$cell has no timing view in the $corner libraries"
  }
}

# A warning here means that the SPEF and the netlist disagree.
if {$side eq "flat"} {
  sta::redirect_string_begin
  set failed [catch {read_spef $spef} message]
  set spef_log [sta::redirect_string_end]
  if {$failed} {
    give_up $message
  }
  if {[regexp {(Warning|Error)[^\n]*} $spef_log problem]} {
    give_up "the parasitics do not match the netlist, the first problem being: $problem"
  }
}

# TOP-LEVEL CONSTRAINTS
# Every data port is set at zero against its clock, with the resets' hold
# dropped as in the functional mode. A warning here means that a name matches
# nothing in this view.
sta::redirect_string_begin
set failed [catch {
  create_clock -name clk -period 889 [get_ports clk]
  create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  source $root/flow/constraints/environment.tcl
  source $root/flow/constraints/crossings.tcl

  set clk_inputs [get_ports {rst_n chain_in_* fft_ready desc_valid desc_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[8]}]
  set clk_outputs [get_ports {chain_out_* fft_data[*] fft_valid fft_first fft_last fft_kind fft_tag[*] fft_error fft_restart desc_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[8]}]
  set_input_delay 0 -clock clk $clk_inputs
  set_input_delay 0 -clock cfg_clk $cfg_inputs
  set_output_delay 0 -clock clk $clk_outputs
  set_output_delay 0 -clock cfg_clk $cfg_outputs
  set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

  # The derates reach the flat cells only. The model stands for the whole
  # macro and is taken as written, so a model without OCV shows as a difference.
  if {$side eq "model"} {
    foreach library [list glasseye_chn_${corner}_max glasseye_chn_${corner}_min] {
      set_timing_derate -early -cell_delay 1.0 [get_lib_cells $library/glasseye_chn]
      set_timing_derate -late -cell_delay 1.0 [get_lib_cells $library/glasseye_chn]
    }
  }
} message]
set constraints_log [sta::redirect_string_end]
puts -nonewline $constraints_log
if {$failed} {
  give_up $message
}
if {[regexp {Warning[^\n]*} $constraints_log problem]} {
  give_up "the constraints do not fit the $side view, the first problem being: $problem"
}

# PORT TIMING
# With the port at zero, the setup requirement is the data delay plus the
# register's setup time less the capturing clock's latency, and hold the
# other way round. Both count from the clock edge at the clock port.
proc picoseconds {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

set numbers {}
foreach port [concat $clk_inputs $cfg_inputs] {
  set name [get_full_name $port]
  foreach {check delay} {setup max hold min} {
    set end [lindex [find_timing_paths -from $port -path_delay $delay] 0]
    if {$end eq ""} {
      dict set numbers [list $name $check] none
    } elseif {$check eq "setup"} {
      dict set numbers [list $name $check] [picoseconds [expr {[$end data_arrival_time] + [$end margin] - [$end target_clk_delay]}]]
    } else {
      dict set numbers [list $name $check] [picoseconds [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]]
    }
  }
}
foreach port [concat $clk_outputs $cfg_outputs] {
  set name [get_full_name $port]
  foreach delay {max min} {
    set end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
    dict set numbers [list $name output_$delay] [expr {$end eq "" ? "none" : [picoseconds [$end data_arrival_time]]}]
  }
}

set handle [open $reports/${side}_$corner.txt w]
dict for {key value} $numbers {
  puts $handle [list $key $value]
}
close $handle
puts "compare views $corner $side: done"
