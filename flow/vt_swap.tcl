# Threshold-voltage swaps on the routed database.
#
# The platform's cells come in three flavours with one layout: SLVT (_SL),
# LVT (_L) and RVT (_R), fastest first. A swap changes a cell's master and
# leaves its place, its pins and every wire as they are, so a routed database
# needs no new routing for it, only a new GDS. Here it serves two repairs:
#
# - hold: a cell on a path that misses hold at FF is made one flavour slower,
#   where its own setup slack at SS keeps the reserve;
# - slew: a driver whose net misses the slew limit is made one flavour faster.
#
# Each round times the design again (the timer follows the swaps) and takes
# the paths that still miss. Times are in the constraints' unit, ps.

# The next flavour of a master name, slower (+1) or faster (-1); "" at the end.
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

# After a swap the timer's incremental update can be wrong: run 10's routed
# database read -405 ps of setup after two swaps, and -41.1 ps, as before
# them, once timed again in full. Each round ends with a full update.
proc vt_full_timing {} {
  sta::find_timing_cmd 1
}

proc vt_lib_cell {name} {
  return [lindex [get_lib_cells */$name] 0]
}

# Worst setup slack over a cell's output pins, in ps. Where
# ::vt_setup_override is set (a session that times another mode), the slack
# comes from it, and a cell that it does not list has none to give.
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

# Cells whose master may change: standard cells that are not clock tree
# buffers, clock gates or tie cells, and are not on a clock net.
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

# Hold repair by swaps. Paths at FF with hold slack below margin have their
# cells made one flavour slower, those with the most setup slack first, as
# long as the cell's setup slack is at least reserve. Returns the number of
# swaps; the log lists the pins that still miss.
proc vt_repair_hold {margin reserve rounds} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    # The paths are read in full before any swap: a swap makes the timer
    # free the path objects that it returned.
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
    # Cells of the data path, launching register included. A swap gives FF
    # hold a few ps and costs SS setup about twice that: the cells with most
    # setup to spare go first, two at most a path a round.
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

# Pins over their slew limit, read from the timer's report.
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

# Slew repair by swaps: the driver of each pin over its slew limit is made
# one flavour faster, where its hold at FF keeps the reserve.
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
