source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/vt_swap.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set mode $::env(RECOVER_MODE)

# Sign-off's SS setup slack and this session's agree within 0.03 ps on every
# endpoint of release 1.1 below 300 ps (runs/r16-eco2.rst), so the reserve is the
# 5 ps setup goal with that spread rounded up to the next picosecond. An
# endpoint that starts below a reserve (this one or the hold reserve below)
# may lose 0.1 ps to the slews that side inputs merge into its path, and
# stays above its goal.
set setup_reserve 6
set start_loss 0.1

# Cells with most slack go first: each round takes the cells whose worst
# setup slack is at least its threshold, and a cell that is LVT after one
# round can become RVT in a later one.
set thresholds {250 160 110 80 60 45 35 27 20 15 11 8 6}

# A round that leaves an endpoint below the setup or hold reserve gives back
# the round's swaps around its worst path until none is left; the last pass
# gives back the whole round.
set restore_passes 6

# Flops take part too: their clock pin loads the tree but is no part of it,
# and sign-off's frozen clock tree stays the same when they change flavour.
# Their hold is judged at FF, where this session's slack reads up to 5.8 ps
# above sign-off's on release 1.1, so a flop that changes keeps 8 ps of hold
# at its data input, and no endpoint may fall below that unless it started
# there.
set hold_reserve 8

proc is_flop {db_inst} {
  set clock_pin [$db_inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$db_inst getMaster] isBlock] || [$db_inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$iterm ne $clock_pin && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {![string match ICG* [[$db_inst getMaster] getName]]}]
}

# Fill, tap and tie cells have no timing and no leakage worth taking
proc recoverable {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] getType] ne "CORE"} {
    return 0
  }
  return [expr {[vt_swappable $inst] || [is_flop $db_inst]}]
}

# Worst setup slack through a cell: at its outputs, and for a flop at its
# data input as well. A flop short of hold reserve is not taken.
proc recover_slack {inst} {
  set slack [vt_setup_slack $inst]
  set data [get_pins -quiet -of_objects $inst -filter "lib_pin_name==D"]
  if {$data ne "" && [[sta::sta_to_db_inst $inst] findITerm CLK] ne "NULL"} {
    set data_slack [get_property $data slack_max]
    if {$data_slack ne "" && $data_slack < $slack} {
      set slack $data_slack
    }
    set hold [get_property $data slack_min]
    if {$hold ne "" && $hold < $::hold_reserve} {
      return -1e9
    }
  }
  return $slack
}

# Endpoints below the hold reserve, with their slack and pin
proc early_endpoints {reserve} {
  set early [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $reserve] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    set slack [get_property $path slack]
    if {![dict exists $early $name] || $slack < [lindex [dict get $early $name] 0]} {
      dict set early $name [list $slack $endpoint $path]
    }
  }
  return $early
}

# Cells of the worst hold path into an endpoint, and the flops beside its
# flops on their clock leaves: a flop's clock pin loads its leaf, so a swap
# moves the clock of its neighbours.
proc hold_neighbourhood {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] == 1} { continue }
    set inst [get_cells -of_objects $pin]
    lappend names [get_full_name $inst]
    set clock_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name==CLK"]
    if {$clock_pin ne "" && [sta::sta_to_db_inst $inst] ne "" && [is_flop [sta::sta_to_db_inst $inst]]} {
      foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==input"] {
        lappend names [get_full_name [get_cells -of_objects $sink]]
      }
    }
  }
  return [lsort -unique $names]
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
  set start_early [early_endpoints $hold_reserve]
  utl::info FLW 92 "vt_recover: start, [timing_line], [dict size $start_late] endpoints below $setup_reserve ps."
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    utl::error FLW 93 "vt_recover: the start database is over a slew or capacitance limit."
  }

  # The cells between the ports and the first or last flops, those flops
  # included, keep their flavour, so that the block's interface timing and
  # its Liberty models stay as release 1.1's. The test controls are held at
  # 0 in functional mode and reach every flop, so they are left out.
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in {scan_en test_mode}} { continue }
    set port
  }]
  set interface [dict create]
  foreach inst [concat [get_fanout -from $inputs -flat -only_cells] \
                  [get_fanin -to [all_outputs] -flat -only_cells]] {
    dict set interface [get_full_name $inst] 1
  }

  # The ports are timed from the clock pin of the register nearest the mean
  # arrival. That register, and every flop on the clock leaf of it or of an
  # interface flop, keeps its flavour too: a flop's clock pin capacitance
  # differs between flavours and would move the leaf's arrival.
  set leaf_pins [lmap key [array names ::clock_arrival::chosen] { set ::clock_arrival::chosen($key) }]
  foreach name [dict keys $interface] {
    set clock_pin [get_pins -quiet -of_objects [get_cells $name] -filter "lib_pin_name==CLK"]
    if {$clock_pin ne ""} {
      lappend leaf_pins $clock_pin
    }
  }
  foreach clock_pin $leaf_pins {
    foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==input"] {
      dict set interface [get_full_name [get_cells -of_objects $sink]] 1
    }
  }

  set cells [dict create]
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {![dict exists $interface $name] && [recoverable $inst]} {
      dict set cells $name $inst
    }
  }
  utl::info FLW 100 "vt_recover: [dict size $interface] interface cells keep their flavour, [dict size $cells] cells may change."

  set swapped [dict create]
  set round 0
  foreach threshold $thresholds {
    incr round

    # Candidates, most slack first
    set candidates {}
    dict for {name inst} $cells {
      set slower [vt_neighbour [get_property $inst ref_name] 1]
      if {$slower eq ""} { continue }
      set slack [recover_slack $inst]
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

    # Give back swaps behind late endpoints and over-limit drivers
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
      dict for {endpoint early} [early_endpoints $hold_reserve] {
        lassign $early slack pin path
        if {[dict exists $start_early $endpoint] && $slack >= [lindex [dict get $start_early $endpoint] 0] - $start_loss} {
          continue
        }
        incr late_count
        lappend culprits {*}[hold_neighbourhood $path]
      }
      # Where the paths hold none of this round's swaps, earlier rounds'
      # swaps on them are given back one flavour.
      set culprits [lsort -unique $culprits]
      set hits [llength [lmap name $culprits { if {[dict exists $round_swaps $name]} { set name } else { continue } }]]
      set earlier [lmap name $culprits { if {[dict exists $swapped $name]} { set name } else { continue } }]
      set restored 0
      if {$late_count && $pass < $restore_passes && $hits == 0 && [llength $earlier]} {
        puts "vt_recover: round $round pass $pass, $late_count endpoints late, [llength $earlier] earlier swaps on their paths given back"
        foreach name $earlier {
          swap_back $name
          dict incr swapped $name -1
          if {[dict get $swapped $name] == 0} { dict unset swapped $name }
          incr restored
        }
        set culprits {}
      } elseif {$late_count && ($pass == $restore_passes || $hits == 0)} {
        puts "vt_recover: round $round pass $pass, $late_count endpoints late, $hits swaps on their paths, round given back"
        set culprits [dict keys $round_swaps]
      }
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
  dict for {endpoint early} [early_endpoints $hold_reserve] {
    set slack [lindex $early 0]
    if {![dict exists $start_early $endpoint] || $slack < [lindex [dict get $start_early $endpoint] 0] - $start_loss} {
      puts [format "vt_recover: early %s %.2f ps" $endpoint $slack]
      incr left
    }
  }
  if {$left || [llength [electrical_drivers]]} {
    utl::error FLW 94 "vt_recover: $left endpoints late or early, or drivers over a limit, after the last round."
  }
  if {[worst_slack -min] < $start_hold - $start_loss} {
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
