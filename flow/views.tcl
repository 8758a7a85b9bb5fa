set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set views $build/views
file mkdir $views
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# One corner per session (design review, R9). The kit's TT files carry the
# same cells and dates as the SS ones.
switch $corner {
  SS {set libraries $::env(WC_NLDM_LIB_FILES)}
  TT {set libraries [string map {_SS_ _TT_} $::env(WC_NLDM_LIB_FILES)]}
  FF {set libraries $::env(BC_NLDM_LIB_FILES)}
  default {utl::error FLW 30 "CORNER is $corner, and only SS, TT and FF are known."}
}
read_db $build/final.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# PARASITICS
read_spef $build/final.spef

# CONSTRAINTS
# Port budgets follow the routed clock tree.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc [file dirname [info script]]/views.sdc
if {[regexp {WARNING STA-\d+} [utl::teeStringEnd]]} {
  utl::error FLW 31 "The constraints name objects that match nothing."
}

# TIMING MODEL
# write_timing_model leaves out the timing derates and keeps only the latest
# clock-to-output, so its model serves as the frame of a max and a min library
# whose numbers are timed again below with the derates.
set written $build/timing_model_$corner.lib
write_timing_model -library_name glasseye_chn_$corner -cell_name glasseye_chn $written
set handle [open $written]
set lines [split [read -nonewline $handle] "\n"]
close $handle

# ARCS OF THE WRITTEN MODEL
set related {}
set loads {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
    dict set related $pin $clock
  }
  if {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
    foreach load [split $index ,] {
      dict set loads [string trim $load] {}
    }
  }
}
set loads [dict keys $loads]

# PORTS AT ZERO
# Every data port is set at zero against the clock of its arcs. The port
# budgets and the resets' set_max_delay would otherwise end up in the numbers.
set inputs {}
set outputs {}
dict for {pin clock} $related {
  set port [get_ports $pin]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
    lappend inputs $pin
  } else {
    set_output_delay 0 -clock $clock $port
    lappend outputs $pin
  }
}
unset_path_exceptions -setup -from [all_inputs]
suppress_message STA 1010

proc picoseconds {time} {
  return [format %.5f [sta::time_sta_ui $time]]
}

# SETUP AND HOLD
# With the input at zero, setup is the data delay plus the register's setup
# time less the capturing clock's latency, and hold the other way round, each
# with its own derates.
set timing {}
foreach pin $inputs {
  set port [get_ports $pin]
  foreach rf {rise fall} {
    set end [lindex [find_timing_paths -${rf}_from $port -path_delay max] 0]
    if {$end ne ""} {
      dict set timing $pin setup_rising ${rf}_constraint [picoseconds [expr {[$end data_arrival_time] + [$end margin] - [$end target_clk_delay]}]]
    }
    set end [lindex [find_timing_paths -${rf}_from $port -path_delay min] 0]
    if {$end ne ""} {
      dict set timing $pin hold_rising ${rf}_constraint [picoseconds [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]]
    }
  }
}

# CLOCK LATENCY
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]
set latency {}
foreach line [split $report "\n"] {
  regexp {^Clock (\S+)$} $line -> clock
  regexp {^(rise|fall) -> } $line -> rf
  if {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
    dict set latency $clock $rf [list $early $late]
  }
}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pin [get_full_name [get_property $clock sources]]
  foreach rf {rise fall} {
    if {![dict exists $latency $name $rf]} {
      utl::error FLW 33 "report_clock_latency gave no $rf latency for $name."
    }
    lassign [dict get $latency $name $rf] early late
    dict set timing $pin min_clock_tree_path cell_$rf $early
    dict set timing $pin max_clock_tree_path cell_$rf $late
  }
}

# CLOCK TO OUTPUT
# Each table point is the arrival at the port with the point's load on it, the
# latest for the max library and the earliest for the min library. The clock
# edges are at zero, so the arrival is the clock-to-output delay. The
# parasitics are read again after every set_load, because OpenSTA otherwise
# keeps the old arrival or drops the port net's wire once it has timed the net.
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $build/final.spef
  foreach pin $outputs {
    set port [get_ports $pin]
    foreach rf {rise fall} {
      foreach side {max min} {
        set end [lindex [find_timing_paths -${rf}_to $port -path_delay $side] 0]
        if {$end ne ""} {
          dict set timing $pin rising_edge_$side cell_$rf $load [picoseconds [$end data_arrival_time]]
          dict set timing $pin rising_edge_$side ${rf}_transition $load [format %.5f [get_property $port slew_${side}_$rf]]
        }
      }
    }
  }
}

# MAX AND MIN LIBRARIES
# Every number inside a timing group is replaced, and one left over stops the
# run, so that no arc keeps the writer's value. The output pins get no
# capacitance, because the port net inside the macro is in every table point
# already and OpenSTA would add a pin's capacitance to the load it looks up.
proc write_library {lines timing outputs corner side file} {
  set text {}
  set pin ""
  set type ""
  set table ""
  set index {}
  foreach line $lines {
    if {[regexp {^library \(} $line]} {
      set line "library (glasseye_chn_${corner}_$side) \{"
    }
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {$pin in $outputs && [regexp {^(\s*capacitance : )} $line -> head]} {
      set line "${head}0.0000;"
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    }
    regexp {timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(\w+)\((scalar|template_\d+)\)} $line -> table]} {
      set index {}
    }
    regexp {index_1\("([^"]+)"\)} $line -> index
    if {[regexp {values\(} $line]} {
      set arc [expr {$type eq "rising_edge" ? "rising_edge_$side" : $type}]
      set points [expr {$index eq "" ? [list {}] : [split $index ,]}]
      set values {}
      foreach load $points {
        set key [concat [list $pin $arc $table] [string trim $load]]
        if {![dict exists $timing {*}$key]} {
          utl::error FLW 34 "No $arc $table was timed for $pin at $corner."
        }
        lappend values [dict get $timing {*}$key]
      }
      if {![regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
        utl::error FLW 35 "The written model has a values line of unknown form for $pin."
      }
      set line $head[join $values ,]$tail
    }
    lappend text $line
  }
  set handle [open $file w]
  puts $handle "/* Written by flow/views.tcl (make views) from the final database: $side delays at $corner. */"
  puts $handle [join $text "\n"]
  close $handle
}

foreach side {max min} {
  write_library $lines $timing $outputs $corner $side $views/glasseye_chn_${corner}_$side.lib
  utl::info FLW 32 "Timing model at $corner for $side delays written to $views/glasseye_chn_${corner}_$side.lib."
}

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/glasseye_chn.lef
  set handle [open $views/glasseye_chn.lef]
  set abstract [read $handle]
  close $handle
  set handle [open $views/glasseye_chn.lef w]
  puts -nonewline $handle "# Written by flow/views.tcl (make views) from the final database.\n$abstract"
  close $handle
}
