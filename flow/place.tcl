set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(NUM_CORES)

read_db $build/floorplan.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]

# CONSTRAINTS
source [file dirname [info script]]/read_constraints.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, and the tree is built on M5 at 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
# The platform bars scan flops only to keep synthesis off them, and the repairs
# below must be free to size them.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# TIES AND PORT BUFFERS
set tie_cells [lsort -unique [lmap inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  expr {[string match TIE* $name] ? $name : [continue]}
}]]
foreach tie_cell $tie_cells {
  set lib_cell [lindex [get_lib_cells */$tie_cell] 0]
  set library [get_name [get_property $lib_cell library]]
  set pin [get_name [get_lib_pins -of_objects $lib_cell]]
  repair_tie_fanout $library/$tie_cell/$pin
}

buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.6
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_global_slack.rpt
write_db $build/place_global.odb

# SRAM SELECT REGISTERS
# The read mux lies south of the SRAM row, beside read_word. Global placement
# left the select registers north of the row among their drivers, 90 um from
# the centroid of their 330 to 450 loads, and the select was the worst setup
# path of run 11 (-26.5 ps at SS). Each moves to its loads' centroid, or next
# to the row where the centroid falls on a macro.
proc select_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$depth > 0 && [regexp {^(INV|BUF)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend loads {*}[select_loads [$output getNet] [expr {$depth - 1}]]
    } else {
      lappend loads $inst
    }
  }
  return $loads
}

set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(2.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![string match {u_drain/sram_macro*} [$inst getName]]} { continue }
  set loads [select_loads [[$inst findITerm QN] getNet] 4]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} { continue }
    set box [$macro getBBox]
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
      set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $halo - $row_height : [$box yMax] + $halo}]
    }
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  utl::info FLW 8 [format "%s moved from (%.1f, %.1f) to (%.1f, %.1f) um, beside %d loads." [$inst getName] \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $loads]]
}
estimate_parasitics -placement

# SCAN CHAINS
source [file dirname [info script]]/scan.tcl
stitch_scan_chains $block $build/scan_chains_place.txt
estimate_parasitics -placement

# REPAIR
repair_design
write_db $build/place_repair.odb

# DETAILED PLACEMENT
# The wire-length improver moves cells after legalization and can lengthen a
# critical net, so setup is repaired on its result and the new and resized
# cells are legalized again around the fixed datapath registers.
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
global_connect

# REPORTS
report_worst_slack -max -digits 1 > $reports/place_slack.rpt
report_tns -digits 1 >> $reports/place_slack.rpt
report_cell_usage -verbose -file $reports/place_cells.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $reports/place_paths.rpt

# Worst setup slack for each pair of start and end unit, from one path per endpoint.
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1] {
  set units {}
  foreach point [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    set name [get_full_name $point]
    lappend units [expr {[string first / $name] < 0 ? "port" : [lindex [split $name /] 0]}]
  }
  set slack [get_property $path_end slack]
  if {![dict exists $worst $units] || $slack < [dict get $worst $units]} {
    dict set worst $units $slack
  }
}
set report [open $reports/place_unit_paths.rpt w]
puts $report [format "%-24s %-24s %10s" start end "slack ps"]
foreach {units slack} [lrange [lsort -stride 2 -index 1 -real $worst] 0 19] {
  puts $report [format "%-24s %-24s %10.1f" {*}$units $slack]
}
close $report

source [file dirname [info script]]/checks.tcl

write_db $build/place.odb
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/place.png
