# SLVT, LVT and RVT share one layout, so a swap needs no new routing
proc vt_neighbour {master step} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# The incremental update can go wrong after a swap (run 10's routed database
# read -405 ps of setup after two swaps and -41.1 ps timed in full), so each
# round ends with a full update.
proc vt_full_timing {} {
  sta::find_timing_cmd 1
}

proc vt_lib_cell {name} {
  return [lindex [get_lib_cells */$name] 0]
}

# Worst setup slack at the outputs, in ps. A session that times another mode
# sets ::vt_setup_override with the functional figures.
proc vt_setup_slack {inst} {
  if {[info exists ::vt_setup_override]} {
    set name [get_full_name $inst]
    return [expr {[dict exists $::vt_setup_override $name] ? [dict get $::vt_setup_override $name] : -1e9}]
  }
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Clock tree cells and clock gates keep their flavour
proc vt_swappable {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock] || [$db_inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {![string match ICG* [[$db_inst getMaster] getName]]}]
}

# Hold: cells on paths below the margin become one flavour slower, those with
# most setup slack first, while their setup slack keeps the reserve.
proc vt_repair_hold {margin reserve rounds} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Read every path before swapping, since a swap frees the path objects.
    set path_cells {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set names {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] == 1} { continue }
        if {[get_property $pin direction] ne "output"} { continue }
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
      lappend path_cells $names
    }
    # A swap gives FF hold a few ps and costs SS setup about twice that, so
    # two cells at most a path a round.
    set done [dict create]
    set plan {}
    foreach names $path_cells {
      set candidates {}
      foreach name $names {
        if {[dict exists $done $name]} { continue }
        set inst [get_cells $name]
        if {![vt_swappable $inst]} { continue }
        set slower [vt_neighbour [get_property $inst ref_name] 1]
        if {$slower eq ""} { continue }
        lappend candidates [list $name $slower [vt_setup_slack $inst]]
      }
      set taken 0
      foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        lassign $candidate name slower setup
        if {$setup < $reserve || $taken >= 2} { break }
        dict set done $name 1
        lappend plan [list $name $slower]
        incr taken
      }
    }
    foreach item $plan {
      lassign $item name slower
      replace_cell [get_cells $name] [vt_lib_cell $slower]
    }
    set changed [llength $plan]
    incr swaps $changed
    vt_full_timing
    puts "vt_swap: hold round $round, $changed swaps, hold wns [format %.1f [worst_slack -min]] ps, setup wns [format %.1f [worst_slack -max]] ps"
    if {$changed == 0} { break }
  }
  set left {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend left [format "vt_swap: hold left %s -> %s %.1f ps" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  puts [join $left "\n"]
  return $swaps
}

proc vt_slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        utl::error FLW 80 "vt_swap: the slew report names $name, which is no pin."
      }
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Slew: drivers of pins over the limit become one flavour faster
proc vt_repair_slew {reserve rounds} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    set done [dict create]
    foreach pin [vt_slew_violators] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} { continue }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {[dict exists $done $name] || ![vt_swappable $inst]} { continue }
        dict set done $name 1
        set faster [vt_neighbour [get_property $inst ref_name] -1]
        if {$faster eq ""} { continue }
        set hold [get_property $driver slack_min]
        if {$hold ne "" && $hold < $reserve} { continue }
        replace_cell $inst [vt_lib_cell $faster]
        incr changed
      }
    }
    incr swaps $changed
    vt_full_timing
    puts "vt_swap: slew round $round, $changed swaps, [sta::max_slew_violation_count] pins over the limit"
    if {$changed == 0} { break }
  }
  return $swaps
}

# Worst hold slack at the outputs, in ps
proc vt_hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup: on paths below the margin, the slowest cells become one flavour
# faster, three at most a path a round, while their hold slack keeps the
# reserve.
proc vt_repair_setup {margin reserve rounds} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set path_cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set cells {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin is_port] != 1 && [get_property $pin direction] eq "output" && $previous ne ""} {
          lappend cells [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
        }
        set previous $arrival
      }
      lappend path_cells $cells
    }
    set done [dict create]
    set plan {}
    foreach cells $path_cells {
      set taken 0
      foreach cell [lsort -real -decreasing -index 1 $cells] {
        if {$taken >= 3} { break }
        set name [lindex $cell 0]
        if {[dict exists $done $name]} { continue }
        set inst [get_cells $name]
        if {![vt_swappable $inst]} { continue }
        set faster [vt_neighbour [get_property $inst ref_name] -1]
        if {$faster eq "" || [vt_hold_slack $inst] < $reserve} { continue }
        dict set done $name 1
        lappend plan [list $name $faster]
        incr taken
      }
    }
    foreach item $plan {
      lassign $item name faster
      replace_cell [get_cells $name] [vt_lib_cell $faster]
    }
    set changed [llength $plan]
    incr swaps $changed
    vt_full_timing
    puts "vt_swap: setup round $round, $changed swaps, setup wns [format %.1f [worst_slack -max]] ps, hold wns [format %.1f [worst_slack -min]] ps"
    if {$changed == 0} { break }
  }
  return $swaps
}
