set build $::env(BUILD_DIR)
set mode [file rootname [file tail $::env(HANDOFF_SDC)]]
set views $build/views
file mkdir $views
set_thread_count $::env(NUM_CORES)

# LIBRARIES AND PARASITICS
# The three corners are timed together, so that the mean-arrival reference is
# the register nearest the mean at every corner. A single file can name only
# one such pin.
read_db $build/final.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [list SS $::env(WC_NLDM_LIB_FILES) \
  TT [string map {_SS_ _TT_} $::env(WC_NLDM_LIB_FILES)] FF $::env(BC_NLDM_LIB_FILES)]
define_corners {*}[dict keys $libraries]
dict for {corner files} $libraries {
  foreach library [concat $files $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
  read_spef -corner $corner $build/final.spef
}

# REASONS
# write_sdc drops every comment. Each exception is therefore followed by a
# write_sdc, and the commands that it adds take the comment lines above the
# exception in its file, capitalised labels left out. A command that replaces
# earlier ones, as when two set_false_path calls are merged, keeps their reasons.
# OpenSTA reads the calling commands back as lists to place its warnings, so
# the wrappers pass their arguments without {*}.
namespace eval handoff {
  variable exceptions {set_case_analysis set_logic_zero set_logic_one set_false_path
    set_max_delay set_min_delay set_multicycle_path set_disable_timing set_clock_groups
    set_sense set_clock_sense}
  variable scratch $::build/views_sdc_$::mode.tmp
  variable reasons {}
  variable unexplained {}
  variable depth 0

  proc commands {file} {
    set handle [open $file]
    set text [read -nonewline $handle]
    close $handle
    set commands {}
    set command ""
    foreach line [split $text "\n"] {
      append command $line
      if {[string index $line end] eq "\\"} {
        append command "\n"
        continue
      }
      lappend commands $command
      set command ""
    }
    return $commands
  }

  proc written {} {
    variable scratch
    write_sdc -no_timestamp $scratch
    set found {}
    foreach command [commands $scratch] {
      dict set found $command {}
    }
    return $found
  }

  proc comment_above {file line} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set index [expr {$line - 2}]
    while {$index >= 0 && [regexp {^\s*(foreach|for|if|while)\s.*\{\s*$} [lindex $lines $index]]} {
      incr index -1
    }
    set comment {}
    while {$index >= 0 && [regexp {^\s*#\s*(.*)$} [lindex $lines $index] -> text]} {
      if {[regexp {[a-z]} $text]} {
        set comment [linsert $comment 0 "# $text"]
      }
      incr index -1
    }
    return $comment
  }

  # set_clock_sense calls set_sense, and only the outer call is traced.
  proc keep_reason {command arguments} {
    variable exceptions
    variable reasons
    variable unexplained
    variable depth
    if {$depth} {
      return [eval [list ::handoff::sdc_$command] $arguments]
    }
    set frame [info frame -2]
    set before [written]
    incr depth
    eval [list ::handoff::sdc_$command] $arguments
    incr depth -1
    set after [written]
    set kept {}
    dict for {old -} $before {
      if {![dict exists $after $old] && [dict exists $reasons $old]} {
        lappend kept {*}[dict get $reasons $old]
      }
    }
    set comment {}
    set call [dict get $frame cmd]
    if {[dict get $frame type] eq "source"} {
      set comment [comment_above [dict get $frame file] [dict get $frame line]]
      set call "[file tail [dict get $frame file]]:[dict get $frame line] $call"
    }
    if {[llength $comment]} {
      lappend kept $comment
    } elseif {$command in $exceptions} {
      lappend unexplained $call
    }
    dict for {new -} $after {
      if {![dict exists $before $new]} {
        dict set reasons $new [lsort -unique $kept]
      }
    }
  }

  foreach command [concat $exceptions set_timing_derate] {
    rename ::$command ::handoff::sdc_$command
    proc ::$command {args} "::handoff::keep_reason $command \$args"
  }
}

# CONSTRAINTS
# The mode's own file, read as sign-off reads it after the clock tree.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
if {[llength $handoff::unexplained]} {
  utl::error FLW 90 "The $mode constraints set [llength $handoff::unexplained] exceptions with no comment above them: [join $handoff::unexplained {; }]"
}

# PLAIN SDC
# Lines that write_sdc repeats for the libraries of each corner are written
# once. Units are stated, because the numbers are in the libraries' units
# where many tools assume ns and pF.
set units "set_units -time [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
append units " -capacitance [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]"
write_sdc -no_timestamp $handoff::scratch
set commands [handoff::commands $handoff::scratch]
file delete $handoff::scratch

# write_sdc lists the derates of library cells in no fixed order, so they are
# sorted by cell to keep the file the same from one run to the next.
set slots [lsearch -all -regexp $commands {^set_timing_derate }]
set derates {}
foreach slot $slots {
  set object ""
  regexp {\[get_\w+ \{[^\}]*\}\]} [lindex $commands $slot] object
  lappend derates [list $object [lindex $commands $slot]]
}
foreach slot $slots derate [lsort -index 0 $derates] {
  lset commands $slot [lindex $derate 1]
}

set text {}
set seen {}
set referenced 0
set excepted 0
foreach command $commands {
  if {$command ne "" && [string index $command 0] ne "#"} {
    if {[dict exists $seen $command]} {
      continue
    }
    dict set seen $command {}
  }
  set name [lindex [split $command] 0]
  if {!$referenced && [string match {*-reference_pin *} $command]} {
    lappend text "# Every port delay counts from the clock arrival at its -reference_pin, the register clock pin nearest the mean arrival of that clock at SS, TT and FF."
    set referenced 1
  }
  if {[dict exists $handoff::reasons $command]} {
    foreach comment [dict get $handoff::reasons $command] {
      lappend text {*}$comment
    }
  }
  if {$name in $handoff::exceptions} {
    if {![dict exists $handoff::reasons $command] || ![llength [dict get $handoff::reasons $command]]} {
      utl::error FLW 91 "write_sdc wrote an exception with no comment above it in the $mode constraints: $command"
    }
    incr excepted
  }
  lappend text $command
  if {$name eq "current_design"} {
    lappend text $units
  }
}

set handle [open $views/glasseye_chn_$mode.sdc w]
puts $handle "# Written by flow/views_sdc.tcl (make views) from the final database and flow/constraints/$mode.sdc."
puts $handle [join $text "\n"]
close $handle
utl::info FLW 92 "Constraints of $mode written to $views/glasseye_chn_$mode.sdc, $excepted exceptions each with its reason."
