# Hold repair on paths that start at an input port.
#
# repair_timing -hold leaves these (RSZ-0064 in run 7b: chain_in into the
# chain register and fft_ready into the output queue), since the port's net
# has no driving instance that it can buffer. Here a delay cell goes in front
# of each capturing pin that misses hold at FF by less than the margin. The
# window is narrow: a delay cell costs SS setup about 2.5 times what it gives
# FF hold, and the chain register's paths keep only 55 to 95 ps of setup at
# placement. So the cells are judged by the timer after they are placed: a
# cell that leaves the pin less setup slack than the reserve is made one size
# smaller, or taken out again if it is the smallest.
#
# Parasitics are estimated again after each round with the given command
# (estimate_parasitics -placement or -global_routing, or nothing where the
# parasitics are read from a SPEF and the new nets are short).

# Delay cells from shortest to longest, with their rising delay at FF and at
# SS in ps (the platform's RVT Liberty at 10 ps input slew and 1.44 fF load).
set ::port_hold_cells {
  {HB1xp67_ASAP7_75t_R 16 34}
  {HB2xp67_ASAP7_75t_R 24 49}
  {HB3xp67_ASAP7_75t_R 32 65}
  {HB4xp67_ASAP7_75t_R 41 83}
}

proc port_hold_lib_cell {name} {
  return [lindex [get_lib_cells */$name] 0]
}

# Capturing pins of hold paths from input ports with slack below the margin,
# each with its hold slack. Times are in the constraints' unit, ps. With a
# list of ports, only paths from those count.
proc port_hold_pins {margin {ports {}}} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port] != 1} { continue }
    if {[llength $ports] && [get_full_name $start] ni $ports} { continue }
    set end [get_property $path endpoint]
    lappend pins [list [get_full_name $end] [get_property $path slack]]
  }
  return $pins
}

# Takes a delay cell out again: its load goes back on its input net.
proc port_hold_remove {block name} {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc repair_port_hold {margin setup_reserve rounds estimate {ports {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sizes [lmap entry $::port_hold_cells {lindex $entry 0}]
  # Delay cells: name -> {load pin, size index}
  set placed [dict create]
  set cell_of_pin [dict create]
  # Pins without room for a cell, and pins whose cell was made smaller
  set given_up {}
  set capped {}
  set serial 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changes 0
    # insert_buffer after a replace_cell, with no estimate between them, stops
    # with EST-0104 (inconsistent parasitics state): run 24's second round
    # made a cell larger and then put a new one on an fft_ready pin.
    set resized 0
    # One cell a pin, made larger in later rounds. Cells added in series cost
    # the chain inputs 60 ps of setup in a trial of run 11.
    foreach item [port_hold_pins $margin $ports] {
      lassign $item pin_name slack
      if {[lsearch -exact $given_up $pin_name] >= 0 || [lsearch -exact $capped $pin_name] >= 0} { continue }
      set pin [get_pins $pin_name]
      set setup [get_property $pin slack_max]
      if {[dict exists $cell_of_pin $pin_name]} {
        set name [dict get $cell_of_pin $pin_name]
        set size [lindex [dict get $placed $name] 1]
        if {$size >= [llength $sizes] - 1} { continue }
        set cost [expr {[lindex $::port_hold_cells [expr {$size + 1}] 2] - [lindex $::port_hold_cells $size 2]}]
        if {$setup - $cost < $setup_reserve} {
          lappend capped $pin_name
          continue
        }
        incr size
        replace_cell [get_cells $name] [port_hold_lib_cell [lindex $sizes $size]]
        dict set placed $name [list $pin_name $size]
        set resized 1
        incr changes
        continue
      }
      # Smallest cell that covers the need, within the setup slack
      set need [expr {$margin - $slack}]
      set size 0
      while {$size < [llength $sizes] - 1 && [lindex $::port_hold_cells $size 1] < $need
             && $setup - [lindex $::port_hold_cells [expr {$size + 1}] 2] >= $setup_reserve} {
        incr size
      }
      if {$setup - [lindex $::port_hold_cells $size 2] < $setup_reserve} {
        lappend given_up $pin_name
        puts [format "port_hold: %s setup %.1f ps leaves no room for a cell" $pin_name $setup]
        continue
      }
      if {$resized} {
        {*}$estimate
        sta::find_timing_cmd 1
        set resized 0
      }
      set name port_hold_$serial
      # Beside the pin, so that the cell drives no long wire (run 10: an HB4
      # left far from its flop took 155 ps at SS).
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      insert_buffer -buffer_cell [port_hold_lib_cell [lindex $sizes $size]] -load_pins $pin \
        -location $location -buffer_name $name -net_name ${name}_net
      # insert_buffer may add a suffix to the name: find the cell on the pin.
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
      dict set placed [get_full_name $driver] [list $pin_name $size]
      dict set cell_of_pin $pin_name [get_full_name $driver]
      incr serial
      incr changes
    }
    {*}$estimate
    # The incremental update can go wrong after a master changes
    sta::find_timing_cmd 1
    # Cells that took too much setup: one size smaller, or out.
    dict for {name entry} $placed {
      lassign $entry pin_name size
      set setup [get_property [get_pins $pin_name] slack_max]
      if {$setup >= $setup_reserve} { continue }
      if {$size == 0} {
        port_hold_remove $block $name
        dict unset placed $name
        dict unset cell_of_pin $pin_name
        lappend given_up $pin_name
        puts [format "port_hold: %s setup %.1f ps with the smallest cell, taken out" $pin_name $setup]
      } else {
        incr size -1
        replace_cell [get_cells $name] [port_hold_lib_cell [lindex $sizes $size]]
        dict set placed $name [list $pin_name $size]
        lappend capped $pin_name
        puts [format "port_hold: %s setup %.1f ps, cell made %s" $pin_name $setup [lindex $sizes $size]]
      }
      incr changes
    }
    {*}$estimate
    sta::find_timing_cmd 1
    puts "port_hold: round $round, $changes changes, [dict size $placed] delay cells"
    if {$changes == 0} { break }
  }
  # What is left, for the log.
  foreach item [port_hold_pins 0 $ports] {
    lassign $item pin_name slack
    puts [format "port_hold: left %s hold %.1f ps setup %.1f ps" $pin_name $slack \
      [get_property [get_pins $pin_name] slack_max]]
  }
  return [dict size $placed]
}
