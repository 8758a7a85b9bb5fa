set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build/synth.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc on_track {x layer} {
  global block db
  set grid [$block findTrackGrid [[$db getTech] findLayer $layer]]
  set first [microns [lindex [$grid getGridX] 0]]
  set pitch [microns [[[$db getTech] findLayer $layer] getPitch]]
  return [expr {$first + round(($x - $first) / $pitch) * $pitch}]
}

# Walk back from an output port to the register that drives it. Where a gate
# joins several registers, the one with the fewest loads belongs to the port,
# so the shared synchronized reset that gates fft_valid stays out of the row.
proc port_register {port} {
  set best ""
  set best_loads 0
  foreach cell [sta::get_fanin -to [get_ports $port] -flat -only_cells -startpoints_only] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set loads [llength [[[$inst findITerm QN] getNet] getITerms]]
    if {$best eq "" || $loads < $best_loads} {
      set best $inst
      set best_loads $loads
    }
  }
  if {$best eq ""} {
    utl::error FLW 1 "No register drives $port."
  }
  return $best
}

# Lowest x at or after x where a cell of this width overlaps nothing already
# placed in any of the rows starting at the given heights.
proc free_x {row_bottoms x width} {
  global occupied dbu
  set moved 1
  while {$moved} {
    set moved 0
    foreach y $row_bottoms {
      set key [expr {round($y * $dbu)}]
      if {![dict exists $occupied $key]} {
        continue
      }
      foreach span [dict get $occupied $key] {
        lassign $span left right
        if {$x < $right - 1e-6 && $x + $width > $left + 1e-6} {
          set x $right
          set moved 1
        }
      }
    }
  }
  return $x
}

proc place_register {inst x y} {
  global occupied row_orient dbu
  set key [expr {round($y * $dbu)}]
  place_inst -name [$inst getName] -location [list $x $y] \
    -orientation [dict get $row_orient $key] -status FIRM
  dict lappend occupied $key [list $x [expr {$x + [microns [[$inst getMaster] getWidth]]}]]
}

# SCAN FLOPS
# scan_replace fails on this kit, so each DFFHQN becomes the SDFH of the same
# drive and Vt. SE goes to scan_en, SI waits for stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 4 "No SDFHx$drive in Vt $vt for [$inst getName]."
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 5 "Replaced $swapped flops by scan flops."

# OUTLINE
set site [[$db findMaster $::env(TAP_CELL)] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set m5_pitch [microns [[[$db getTech] findLayer M5] getPitch]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set ring_macros [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]]
set context_macro [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram7_64x28" ? [$inst getName] : [continue]}
}] 0]
set ram_master [$db findMaster fakeram_256x128]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]

set channel 7.0
set pair_gap 1.5
set macro_halo 2.0
set pairs [expr {[llength $ring_macros] / 2}]
set sram_row_width [expr {$pairs * (2 * $ram_width + $channel) + ($pairs - 1) * $pair_gap}]

# The core holds cells, scan flops included, and macros at 53%. The die is as
# narrow as the SRAM row and an aspect of 1.3 allow, which keeps the chain
# crossing short, and its edges lie on whole tracks and rows, so that abutted
# copies share the grid.
set utilization 0.53
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set margin [expr {4 * $row_height}]
set die_width [snap_up [expr {max($sram_row_width + 2 * $pair_gap, sqrt($core_area / 1.3)) + 2 * $margin}] 0.432]
while 1 {
  set core_width [expr {$die_width - 2 * $margin}]
  set die_height [snap_up [expr {max($core_area / $core_width, $core_width) + 2 * $margin}] 2.16]
  if {$die_height <= 1.3 * $die_width} {
    break
  }
  set die_width [expr {$die_width + 0.432}]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set centre_x [expr {$die_width / 2}]
utl::info FLW 3 [format "Cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, utilization %.3f." \
  $cell_area $macro_area $die_width $die_height \
  [expr {($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

# BANDS
# The height beside the SRAM row is shared as in the plan: south 18, datapath 65, north 12.
set sram_band [expr {$ram_height + 2 * $macro_halo}]
set spare_height [expr {$core_top - $core_bottom - $sram_band}]
set south_band [expr {$spare_height * 18 / 95}]
set datapath_band [expr {$spare_height * 65 / 95}]
set sram_bottom [snap_up [expr {$core_bottom + $south_band + $macro_halo}] 2.16]
set chain_y [expr {$sram_bottom + $ram_height + $macro_halo + $datapath_band / 2}]

# MACROS
# Symbol pairs west and centre, the ranging pair east. In each pair the west
# macro is mirrored so that both face the channel with their pins.
set ranging_macros [lsearch -all -inline -regexp $ring_macros ranging]
set symbol_macros [lsearch -all -inline -not -regexp $ring_macros ranging]
if {[llength $ranging_macros] != 2 || [llength $symbol_macros] != 6} {
  utl::error FLW 6 "Expected six symbol and two ranging macros: $ring_macros"
}

set x [snap_down [expr {$centre_x - $sram_row_width / 2}] $site_width]
foreach {west east} [concat $symbol_macros $ranging_macros] {
  place_macro -macro_name $west -location [list $x $sram_bottom] -orientation MY
  set channel_left [expr {$x + $ram_width}]
  set x [snap_up [expr {$channel_left + $channel}] $site_width]
  place_macro -macro_name $east -location [list $x $sram_bottom] -orientation R0
  odb::dbBlockage_create $block \
    [expr {round($channel_left * $dbu)}] [expr {round(($sram_bottom - $macro_halo) * $dbu)}] \
    [expr {round($x * $dbu)}] [expr {round(($sram_bottom + $ram_height + $macro_halo) * $dbu)}]
  set x [snap_up [expr {$x + $ram_width + $pair_gap}] $site_width]
}

set context_master [$db findMaster fakeram7_64x28]
place_macro -macro_name $context_macro -orientation R0 -location [list \
  [snap_down [expr {$core_right - [microns [$context_master getWidth]]}] $site_width] \
  [snap_down [expr {$core_top - [microns [$context_master getHeight]]}] 2.16]]

# TAPS
# Rows are cut half a channel from each macro, so no row is left in a channel.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x [expr {$channel / 2}] -halo_width_y $macro_halo

set occupied [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}

# CHAIN PINS AND REGISTER
# One bit a row: west pin, register and east pin share a height, on the die's
# centre line, so the crossing is a straight M4 wire each way.
set chain_outputs [lsort -dictionary [lmap port [get_ports chain_out_*] {get_name $port}]]
set chain_rows [llength $chain_outputs]
set chain_bottom [expr {$core_bottom + [snap_down [expr {$chain_y - $chain_rows * $row_height / 2 - $core_bottom}] $row_height]}]

set chain_registers {}
set row_bottoms {}
set width 0.0
foreach port $chain_outputs {
  set register [port_register $port]
  lappend chain_registers $register
  lappend row_bottoms [expr {$chain_bottom + [llength $row_bottoms] * $row_height}]
  set width [expr {max($width, [microns [[$register getMaster] getWidth]])}]
}
set chain_x [free_x $row_bottoms [snap_down [expr {$centre_x - $width / 2}] $site_width] $width]

foreach port $chain_outputs register $chain_registers y $row_bottoms {
  place_register $register $chain_x $y
  set pin_y [expr {$y + $row_height / 2}]
  place_pin -pin_name $port -layer M4 -location [list $die_width $pin_y] \
    -pin_size [list 0.3 0.024] -force_to_die_boundary
  place_pin -pin_name [string map {chain_out_ chain_in_} $port] -layer M4 \
    -location [list 0 $pin_y] -pin_size [list 0.3 0.024] -force_to_die_boundary
}

# FFT PINS AND OUTPUT REGISTER
# Pins four M5 tracks apart at the centre of the south edge, fft_ready in the
# middle. Each register stands over its pin, in as many rows as the widest
# register needs to clear its neighbours.
set fft_outputs [lsort -dictionary [lmap port [get_ports -filter "direction == output" fft_*] {get_name $port}]]
set middle [expr {[llength $fft_outputs] / 2}]
set fft_pins [linsert $fft_outputs $middle fft_ready]
set pin_pitch [expr {4 * $m5_pitch}]
set first_x [on_track [expr {$centre_x - ([llength $fft_pins] - 1) * $pin_pitch / 2}] M5]

set fft_registers {}
set width 0.0
foreach port $fft_outputs {
  set register [port_register $port]
  lappend fft_registers $register
  set width [expr {max($width, [microns [[$register getMaster] getWidth]])}]
}
set fft_rows [expr {int(ceil($width / $pin_pitch))}]

set index 0
foreach port $fft_pins {
  set pin_x [expr {$first_x + $index * $pin_pitch}]
  place_pin -pin_name $port -layer M5 -location [list $pin_x 0] \
    -pin_size [list 0.024 0.3] -force_to_die_boundary
  set register [lindex $fft_registers [lsearch -exact $fft_outputs $port]]
  if {$register ne "" && ![$register isFixed]} {
    set register_width [microns [[$register getMaster] getWidth]]
    set y [expr {$core_bottom + ($index % $fft_rows) * $row_height}]
    set x [free_x [list $y] [snap_down [expr {$pin_x - $register_width / 2}] $site_width] $register_width]
    place_register $register $x $y
  }
  incr index
}

# NORTH PINS
# West to east: test, register port, clock and reset at the centre, descriptor.
proc place_north_group {ports centre} {
  global die_height m5_pitch
  set pitch [expr {4 * $m5_pitch}]
  set x [on_track [expr {$centre - ([llength $ports] - 1) * $pitch / 2}] M5]
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $x $die_height] \
      -pin_size [list 0.024 0.3] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set test_ports [lsort -dictionary [lmap port [get_ports {scan_* test_mode}] {get_name $port}]]
set register_ports [lsort -dictionary [lmap port [get_ports cfg_*] {get_name $port}]]
set descriptor_ports [lsort -dictionary [lmap port [get_ports desc_*] {get_name $port}]]
place_north_group [concat $test_ports $register_ports] [expr {$die_width / 4}]
place_north_group {clk rst_n} $centre_x
place_north_group $descriptor_ports [expr {3 * $die_width / 4}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    utl::error FLW 7 "Pin [$bterm getName] has no place."
  }
}

# POWER GRID
# M7 straps are the block's supply pins. V6 cuts get a wider pitch than the
# generator's default, which breaks the cut spacing of the deck.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

# The context table draws 3.4 mW through eight M4 pin pairs, and the sign-off
# solver feeds each pin at its middle. With the core straps alone, three vias
# 0.5 to 5.9 um from that point served each pin, and run 11b dropped 14.9 mV
# there. M5 and M6 straps every 1.08 um over the macro took its own drop to
# 4.8 mV on VDD and 5.4 mV on VSS with the SRAMs' power alone (runs/r12).
define_pdn_grid -name context -macro -cells fakeram7_64x28 -halo $macro_halo
add_pdn_stripe -grid context -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid context -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.513
add_pdn_connect -grid context -layers {M4 M5}
add_pdn_connect -grid context -layers {M5 M6}
add_pdn_connect -grid context -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db $build/floorplan.odb
