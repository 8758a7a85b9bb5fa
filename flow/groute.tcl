source [file dirname [info script]]/load.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set block [open_stage $build/cts.odb]
estimate_parasitics -placement
read_stage_constraints 1

# Buffers driving a pin whose slew at SS is above (100 - margin)% of the
# Liberty's 320 ps limit are made larger, within their threshold voltage, up
# to BUFx16f; any other driver over it is only reported.
proc slew_over_margin {pins margin} {
  set over -1e9
  foreach pin $pins {
    set over [expr {max($over, [get_property $pin slew_max] - (1.0 - $margin / 100.0) * 320.0)}]
  }
  return $over
}
proc size_slew_drivers {margin} {
  set block [ord::get_db_block]
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} { continue }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [string map {\\ {}} [$iterm getName]] : [continue]}}]
    if {![llength $loads]} { continue }
    set pins [get_pins -quiet $loads]
    if {[slew_over_margin $pins $margin] <= 0} { continue }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF[^_]+)_ASAP7_75t_(.+)$} $master -> size flavour] || [lsearch $sizes $size] < 0} {
      utl::warn FLW 64 "[$net getName] is over the slew margin and its driver [$driver getName] ($master) is no buffer."
      continue
    }
    if {$size eq [lindex $sizes end]} {
      utl::warn FLW 67 "[$net getName] is over the slew margin and its driver [$driver getName] ($master) is the largest buffer."
      continue
    }
    set cell [get_cells [string map {\\ {}} [$driver getName]]]
    foreach larger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
      replace_cell $cell [lindex [get_lib_cells */${larger}_ASAP7_75t_$flavour] 0]
      if {[slew_over_margin $pins $margin] <= 0} { break }
    }
    incr resized
    utl::info FLW 65 [format "%s on %s (%d loads): %s to %s, %.1f ps over the margin." [$driver getName] [$net getName] \
      [llength $loads] $master [[$driver getMaster] getName] [slew_over_margin $pins $margin]]
  }
  utl::info FLW 66 "$resized buffers made larger for slew."
}

# GLOBAL ROUTING
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
pin_access
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
report_stage_slack $reports/groute_slack_before_repair.rpt

# REPAIRS
# Against the global route's parasitics, with the router's incremental mode
# left out: in run 8 it stopped three times on one edge whose usage had
# wrapped below zero (GRT-0228) or with congestion that the full route did
# not have (GRT-0116), after setup repair as well as after hold repair. The
# design is routed globally again from the start once the repairs are done.
# Extraction read slews on nets of many loads up to 35% above the global
# route's estimate (run 10: 247 ps here, 333 ps extracted, on 104 loads; run
# 21: a buffer's net of 96 loads repaired with a margin of 30% read 320.8 ps
# against 320), so the margin covers that with 5% to spare.
# A fanout limit of 32 instead split 382 nets and cost the scan enable 281 ps.
repair_design -slew_margin 40 -cap_margin 15
# The last pass took trial t3 from -9.6 to +0.3 ps in 12 s.
repair_timing -setup -repair_tns 100
# In run 22 setup repair took out the buffers that the slew repair had put on
# ranging_hold_valid's net, to gain on its path into the ranging RAM, and left
# 109 loads on one BUFx5 (337 ps here, 360 ps extracted, against 320), which
# the ECO stage cannot mend. Slew repair again would buffer such nets anew and
# lose the gain: with buffer removal left out, that path read -15.4 ps here,
# and a second slew repair split the select registers' net into read_word
# (-34.4 ps). So buffers whose nets setup repair left over the slew margin are
# only made larger.
size_slew_drivers 40
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Extraction read hold up to 16 ps worse than here (run 9's mixer paths), and
# the ECO can only swap threshold voltages.
repair_timing -hold -hold_margin 15
# Hold on paths from input ports, which repair_timing leaves.
# The cells are judged on placement parasitics: the global route's estimate
# drops a changed net's wire, and run 11 gave up 21 chain pins on such
# readings (an HB1 read setup 4.4 ps, and taken out again, 74.4 ps).
# A margin of 15 ps here left the chain inputs -1.3 ps of hold at sign-off
# extraction in run 21's third build, so the margin is 25.
source $::flow_dir/port_hold.tcl
repair_port_hold 25 5 4 {estimate_parasitics -placement}
detailed_placement
global_route -congestion_report_file $reports/congestion_repair.rpt -congestion_iterations 30
estimate_parasitics -global_routing
report_stage_slack $reports/groute_slack.rpt
set handle [open $reports/groute_slack.rpt a]
puts $handle [format "max slew violations %d, max capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $handle
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/groute_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/groute_hold_paths.rpt

# Antennas are repaired against the global routes, before detailed routing.
repair_antennas -iterations 5 -ratio_margin 10
check_placement
write_db $build/groute.odb
