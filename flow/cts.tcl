source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set block [load_stage $build/place.odb 0]

# SRAM CLOCK PINS
# The SRAMs leave the register tree while it is built. They get a branch of
# their own afterwards, timed to arrive before the flops that drive their
# inputs, so that their 50 ps of hold needs no buffer chains.
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set clock_net [[$block findBTerm clk] getNet]
foreach sram $srams {
  set pin [$sram findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    utl::error FLW 50 "[$sram getName]/clk is not on the clk net."
  }
  $pin disconnect
}

# CLOCK GATES
# The SLVT cell of twice the drive saves about 25 ps on the wrapper's RVT x1.
source [file dirname [info script]]/clock_gates.tcl
clone_clock_gates $block [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL] 32 40
global_connect
detailed_placement

# REGISTER TREE
# BUFx12 in SLVT keeps insertion delay near the 350 ps that the chip can
# balance. Sinks are clustered by 30 within 60 um. Without repeaters every
# 80 um, one branch ran 107 um from the centre to the south edge unbuffered
# (93 ps), and the registers there arrived last (runs/r03).
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -balance_levels -distance_between_buffers 80 -repair_clock_nets -dont_use_dummy_load
# Tree buffers whose children all lie over 60 um away move to them (run 10:
# one level buffer north of the SRAM row drove six leaves south of it). The
# net repair's repeaters go first: in run 21 one stood between such a level
# buffer and the drain band's six leaves, which then arrived 24 to 39 ps
# after the mean.
source [file dirname [info script]]/clock_leaves.tcl
remove_clock_repeaters $block $reports/cts_repeaters.rpt
gather_far_tree_buffers $block 60 $reports/cts_far_buffers.rpt
detailed_placement
# Sinks left far from their leaf buffer move to a nearer leaf of the same tree
# (clock slew at TT, run 8's tree: 14 clock pins over 60 ps at placement
# parasitics, none after this with a limit of 35 um).
reattach_far_clock_sinks $block 35 [[ord::get_db] findMaster $clock_buffer] $reports/cts_far_sinks.rpt
detailed_placement

# From here clocks are propagated and the port budgets follow the tree. The
# constraints are checked once the SRAMs are clocked again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# PORT REGISTER BRANCHES
# Candidates are the tree buffers above the leaves, ranked by their arrival at
# SS plus about 20 ps for each new stage and 0.3 ps a micron of stem; the
# first count of them are timed. That estimate missed the FFT port's trunk
# and leaves by up to 13 ps, so twelve are timed there.
set mean_slow [mean_clock_arrival clk slow]
proc branch_candidates {block x y stages target count} {
  set ranked {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} { continue }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [clock_root [$inst findITerm A]] ne "clk" || [behind_gate $inst]} { continue }
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads] || [llength [lsearch -all -inline -not -glob [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] BUF*]]} { continue }
    lassign [$output getAvgXY] found bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / double([$block getDbUnitsPerMicron])}]
    set arrival [get_property [get_pins [$output getName]] arrival_max_rise]
    lappend ranked [list [expr {abs($arrival + 20.0 * $stages + 0.3 * $distance - $::mean_slow - $target)}] $inst]
  }
  lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $item 1}
}
proc sequential_cells {cells} {
  set flops {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  lsort -unique $flops
}

# The chain register: a column of 65 registers, 22 to a leaf. Its inputs'
# hold at FF is the side that binds: in run 21's third build, at sign-off
# extraction, the chain inputs kept 31.6 ps of setup at SS or more and
# -1.3 ps of hold at FF, with the largest delay cell in place, while the
# chain outputs kept 85 ps of setup and 32.5 ps of hold. The group is clocked
# 8 ps before the mean, which moves 8 ps from the inputs' setup to their hold
# and takes 8 ps of the outputs' hold.
set chain_flops [sequential_cells [sta::get_fanin -to [get_ports chain_out_*] -flat -only_cells -startpoints_only]]
lassign [[lindex $chain_flops [expr {[llength $chain_flops] / 2}]] getLocation] column_x column_y
branch_port_registers $block chain $chain_flops [[ord::get_db] findMaster $clock_buffer] 22 \
  [branch_candidates $block $column_x $column_y 1 -8.0 6] $reports/cts_chain_branch.rpt y -8.0
detailed_placement
estimate_parasitics -placement

# The FFT port: the registers that fft_ready reaches and those that drive the
# port's outputs, a band along the south edge, 26 to a leaf along x, through
# one trunk buffer. Setup from fft_ready binds: in run 21's third build
# fft_ready's paths into the output queue's head register missed setup by
# 5.1 ps at SS, while its hold kept 24.5 ps at FF and the port's outputs
# 40.9 ps of setup and 44.3 ps of hold. The group is clocked 16 ps after the
# mean, which gives fft_ready's paths 16 ps and takes 16 ps of its hold and of
# the outputs' setup. With a target of 8 ps the best candidate in run 23 read
# -1.4 ps at SS and +5.8 ps at FF (-4.1 to +0.9 ps at SS at sign-off), and
# fft_ready's paths missed setup there by 2.7 ps, with 62.1 ps left on the
# port's outputs, 75.7 ps on the group's paths into the core and 16.6 ps of
# hold on fft_ready's paths at FF (flow's timer, final database). The band's
# registers lay at 247 to 252 ps at SS, inside the clock's 214 to 293 ps, so
# a later group leaves the skew as it is, and the port skew limit is 44.45 ps.
set fft_flops [sequential_cells [concat \
  [sta::get_fanout -from [get_ports fft_ready] -flat -endpoints_only -only_cells] \
  [sta::get_fanin -to [get_ports {fft_data[*] fft_valid fft_first fft_last fft_kind fft_tag[*] fft_error fft_restart}] \
     -flat -only_cells -startpoints_only]]]
set sum_x 0
set sum_y 0
foreach flop $fft_flops {
  incr sum_x [lindex [$flop getLocation] 0]
  incr sum_y [lindex [$flop getLocation] 1]
}
set band_x [expr {$sum_x / [llength $fft_flops]}]
set band_y [expr {$sum_y / [llength $fft_flops]}]
branch_port_registers $block fft $fft_flops [[ord::get_db] findMaster $clock_buffer] 26 \
  [branch_candidates $block $band_x $band_y 2 16.0 12] $reports/cts_fft_branch.rpt x 16.0 \
  [[ord::get_db] findMaster $clock_buffer]
detailed_placement
estimate_parasitics -placement

# Clock arrival of a pin at the slow corner.
proc clock_arrival {iterm} {
  get_property [get_pins [$iterm getName]] arrival_max_rise
}

set flop_arrivals {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]
      && [clock_root $clock_pin] eq "clk"} {
    lappend flop_arrivals [clock_arrival $clock_pin]
  }
}
set flop_arrivals [lsort -real $flop_arrivals]
set earliest [lindex $flop_arrivals 0]

# SRAM BRANCH
# Each SRAM clock pin gets a buffer beside it, fed from the tree buffer whose
# arrival plus that buffer's delay lands 25 ps before the earliest flop, the
# nearer buffer winning where arrivals are alike (0.3 ps a micron).
set branch_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set branch_delay 18.0
set target [expr {$earliest - 25.0}]
# A buffer behind a clock gate would gate the SRAM's clock too.
set tree_buffers [lmap inst [$block getInsts] {
  set output [$inst findITerm Y]
  expr {[string match clkbuf* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
        && [clock_root [$inst findITerm A]] eq "clk" && ![behind_gate $inst] ? $inst : [continue]}
}]
set dbu [$block getDbUnitsPerMicron]
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_score 1e9
  foreach buffer $tree_buffers {
    set output [$buffer findITerm Y]
    lassign [$output getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set score [expr {abs([clock_arrival $output] + $branch_delay - $target) + 0.3 * $distance}]
    if {$score < $best_score} {
      set best $buffer
      set best_score $score
    }
  }
  set name sram_clkbuf_[string map {/ _} [$sram getName]]
  set buffer [odb::dbInst_create $block $branch_buffer $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # West of the pin, outside the SRAM; detailed placement then makes it legal.
  $buffer setLocation [expr {$pin_x - 4 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
estimate_parasitics -placement
source [file dirname [info script]]/read_constraints.tcl

set report [open $reports/cts_clock.rpt w]
puts $report [format "clk flops: %d, arrival at SS %.1f to %.1f ps" [llength $flop_arrivals] $earliest [lindex $flop_arrivals end]]
foreach sram $srams {
  puts $report [format "%-40s clk arrival %.1f ps" [$sram getName] [clock_arrival [$sram findITerm clk]]]
}
close $report

# SCAN CHAINS BY CLOCK LEAF
restitch_by_clock_leaf $block $build/scan_chains_place.txt $build/scan_chains.txt
estimate_parasitics -placement

# REPAIR
# Setup at the slow corner first, then hold at both, with 10 ps of hold kept
# for extraction and for timing across two abutted copies. The platform bars
# the HB delay cells with every xp cell, and hold repair may use them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_stage_slack $reports/cts_slack_before_repair.rpt
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_slack $reports/cts_slack.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold_paths.rpt
report_cell_usage -verbose -file $reports/cts_cells.rpt

write_db $build/cts.odb
