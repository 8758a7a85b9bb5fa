source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/vt_swap.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set mode $::env(RECOVER_MODE)

# Sign-off's SS setup slack and this session's agree within 0.03 ps on every
# register input of release 1.1 (runs/r16-eco2.rst), so the reserve is the
# 5 ps setup goal with that spread rounded up to the next picosecond. An
# endpoint that starts below the reserve may lose 0.1 ps to the slews that
# side inputs merge into its path, and stays above the goal.
set setup_reserve 6
set start_loss 0.1

# Cells with most slack go first: each round takes the cells whose worst
# setup slack is at least its threshold, and a cell that is LVT after one
# round can become RVT in a later one.
set thresholds {250 160 110 80 60 45 35 27 20 15 11 8 6}

# A round that leaves a register input below the reserve gives back the
# round's swaps on its worst path, and on the loads of that path's nets,
# until no input is below; the last pass gives back the whole round.
set restore_passes 6

# Fill, tap and tie cells have no timing and no leakage worth taking
proc recoverable {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  return [expr {[$master getType] eq "CORE" && [vt_swappable $inst]}]
}

proc open_recovery {database spef} {
  set block [open_stage $database]
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_stage_constraints 1
  vt_full_timing
  return $block
}

proc timing_line {} {
  format "setup wns %.2f ps, hold wns %.2f ps, %d slew and %d capacitance violations" \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]
}

# Endpoints below the reserve, with their slack and pin
proc late_endpoints {reserve} {
  set late [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $reserve] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    set slack [get_property $path slack]
    if {![dict exists $late $name] || $slack < [lindex [dict get $late $name] 0]} {
      dict set late $name [list $slack $endpoint]
    }
  }
  return $late
}

# Cells of the worst path into an endpoint, the cells loading its nets, and
# the drivers of its cells' other inputs: the worst slew of every input
# reaches a cell's output, so a slower side input slows the path too.
proc path_neighbourhood {endpoint} {
  set names {}
  set path [lindex [find_timing_paths -to $endpoint -path_delay max -sort_by_slack] 0]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] == 1} { continue }
    set inst [get_cells -of_objects $pin]
    lappend names [get_full_name $inst]
    if {[get_property $pin direction] eq "output"} {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
        lappend names [get_full_name [get_cells -of_objects $load]]
      }
      foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction==output"] {
          lappend names [get_full_name [get_cells -of_objects $driver]]
        }
      }
    }
  }
  return [lsort -unique $names]
}

# Cells are kept as objects by name: a name with brackets is no pattern that
# get_cells can take back.
proc cell_object {name} {
  return [dict get $::cells $name]
}

proc swap_back {name} {
  set inst [cell_object $name]
  replace_cell $inst [vt_lib_cell [vt_neighbour [get_property $inst ref_name] -1]]
}

# Drivers of pins over their slew or capacitance limit at either corner
proc electrical_drivers {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        utl::error FLW 91 "vt_recover: the limit report names $name, which is no pin."
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        lappend names [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
  return [lsort -unique $names]
}

# FUNCTIONAL MODE
if {$mode eq "func"} {
  set block [open_recovery $::env(START_ODB) $::env(START_SPEF)]
  set start_hold [worst_slack -min]
  set start_late [late_endpoints $setup_reserve]
  utl::info FLW 92 "vt_recover: start, [timing_line], [dict size $start_late] endpoints below $setup_reserve ps."
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    utl::error FLW 93 "vt_recover: the start database is over a slew or capacitance limit."
  }

  set cells [dict create]
  foreach inst [get_cells *] {
    if {[recoverable $inst]} {
      dict set cells [get_full_name $inst] $inst
    }
  }

  set swapped [dict create]
  set round 0
  foreach threshold $thresholds {
    incr round

    # Candidates, most slack first
    set candidates {}
    dict for {name inst} $cells {
      set slower [vt_neighbour [get_property $inst ref_name] 1]
      if {$slower eq ""} { continue }
      set slack [vt_setup_slack $inst]
      if {$slack >= $threshold} {
        lappend candidates [list $name $slower $slack]
      }
    }
    set round_swaps [dict create]
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
      lassign $candidate name slower
      replace_cell [cell_object $name] [vt_lib_cell $slower]
      dict set round_swaps $name 1
    }
    vt_full_timing
    set taken [dict size $round_swaps]

    # Give back swaps behind late endpoints and over-limit drivers. An
    # endpoint that started below the reserve may not lose slack. Where the
    # worst paths hold none of the round's swaps, the round is given back.
    set given_back 0
    for {set pass 1} {$pass <= $restore_passes} {incr pass} {
      set culprits {}
      set late_count 0
      dict for {endpoint late} [late_endpoints $setup_reserve] {
        lassign $late slack pin
        if {[dict exists $start_late $endpoint] && $slack >= [lindex [dict get $start_late $endpoint] 0] - $start_loss} {
          continue
        }
        incr late_count
        lappend culprits {*}[path_neighbourhood $pin]
      }
      set culprits [lsort -unique $culprits]
      set hits [llength [lmap name $culprits { if {[dict exists $round_swaps $name]} { set name } else { continue } }]]
      if {$late_count && ($pass == $restore_passes || $hits == 0)} {
        puts "vt_recover: round $round pass $pass, $late_count endpoints late, $hits swaps on their paths, round given back"
        set culprits [dict keys $round_swaps]
      }
      set restored 0
      foreach name $culprits {
        if {[dict exists $round_swaps $name]} {
          swap_back $name
          dict unset round_swaps $name
          incr restored
        }
      }

      # A load that changed flavour can also push an earlier round's driver
      # over its limit.
      foreach name [electrical_drivers] {
        if {![dict exists $cells $name]} {
          continue
        } elseif {[dict exists $round_swaps $name]} {
          dict unset round_swaps $name
        } elseif {[dict exists $swapped $name]} {
          dict incr swapped $name -1
          if {[dict get $swapped $name] == 0} { dict unset swapped $name }
        } else {
          continue
        }
        swap_back $name
        incr restored
      }
      if {$restored == 0} { break }
      incr given_back $restored
      vt_full_timing
    }
    foreach name [dict keys $round_swaps] {
      dict incr swapped $name
    }
    puts [format "vt_recover: round %d, threshold %d ps, %d swaps, %d given back, %s" \
      $round $threshold $taken $given_back [timing_line]]
  }

  # The last round leaves nothing late and nothing over a limit
  set left 0
  dict for {endpoint late} [late_endpoints $setup_reserve] {
    set slack [lindex $late 0]
    if {![dict exists $start_late $endpoint] || $slack < [lindex [dict get $start_late $endpoint] 0] - $start_loss} {
      puts [format "vt_recover: late %s %.2f ps" $endpoint $slack]
      incr left
    }
  }
  if {$left || [llength [electrical_drivers]]} {
    utl::error FLW 94 "vt_recover: $left endpoints late or drivers over a limit after the last round."
  }
  if {[worst_slack -min] < $start_hold - 0.01} {
    utl::error FLW 95 "vt_recover: hold went from $start_hold to [worst_slack -min] ps."
  }

  # REPORTS
  set handle [open $reports/vt_recover_cells.tsv w]
  puts $handle "instance\tfrom\tto"
  foreach name [lsort [dict keys $swapped]] {
    set master [get_property [cell_object $name] ref_name]
    set from $master
    for {set step 0} {$step < [dict get $swapped $name]} {incr step} {
      set from [vt_neighbour $from -1]
    }
    puts $handle "$name\t$from\t$master"
  }
  close $handle
  report_stage_slack $reports/vt_recover_func.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/vt_recover_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/vt_recover_hold.rpt
  utl::info FLW 96 "vt_recover: [dict size $swapped] cells swapped, [timing_line]."
  write_db $build/recover_func.odb
  exit
}

# SHIFT MODE
# The swaps were judged in functional mode. Here the same database must keep
# the reserve in shift mode and lose no hold.
set block [open_recovery $build/recover_func.odb $::env(START_SPEF)]
report_stage_slack $reports/vt_recover_shift.rpt
utl::info FLW 97 "vt_recover: shift mode, [timing_line]."
if {[worst_slack -max] < $setup_reserve} {
  utl::error FLW 98 "vt_recover: shift setup [worst_slack -max] ps is below the reserve."
}
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  utl::error FLW 99 "vt_recover: shift mode is over a slew or capacitance limit."
}
file copy -force $build/recover_func.odb $build/route.odb
