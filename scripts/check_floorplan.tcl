set target_utilization 53.0
set utilization_tolerance 3.0
set channel_um 7.0
set channel_tolerance_um 0.5

proc give_up {message} {
    puts "ERROR: $message"
    exit 2
}

set failed 0
set passed 0
set skipped 0
proc rule {name problems {summary ""}} {
    if {[llength $problems] == 0} {
        puts [string trimright "PASS $name $summary"]
        incr ::passed
        return
    }
    foreach problem $problems {
        puts "FAIL $name: $problem"
    }
    incr ::failed
}

# INPUTS
foreach name {DATABASE SETTINGS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        give_up "$name must name an existing file"
    }
}
set database $::env(DATABASE)
set settings $::env(SETTINGS)
set platform $::env(FLOW_HOME)/platforms/asap7
set recipe_file [file dirname [file dirname [file normalize [info script]]]]/eco_flow/spare_recipe.tcl
if {[catch {apply {{file} {source $file; return $spare_prefix}} $recipe_file} spare_prefix] || $spare_prefix eq ""} {
    give_up "cannot read the spare prefix from $recipe_file: $spare_prefix"
}

if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    # A DEF case carries no library, so the kit's LEFs are read first.
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x28.lef] {
        read_lef $lef
    }
    read_def $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Later assignments win, and a platform default only counts where the design sets nothing.
proc setting {files name} {
    set value ""
    foreach file $files {
        set handle [open $file]
        foreach line [split [read $handle] "\n"] {
            if {[regexp "^\\s*(?:export\\s+)?$name\\s*(\\?|:)?=\\s*(\\S+)" $line -> kind found]} {
                if {$kind ne "?" || $value eq ""} {
                    set value $found
                }
            }
        }
        close $handle
    }
    return $value
}

# UTILIZATION
# Taps, fill and end caps belong to the rows rather than the design, so they are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch -glob -- [$master getType] {
        BLOCK* { set macro_area [expr {$macro_area + $area}] }
        CORE_WELLTAP - CORE_SPACER - CORE_ANTENNACELL - ENDCAP* {}
        CORE* { set cell_area [expr {$cell_area + $area}] }
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set problems {}
if {$core_area <= 0} {
    lappend problems "the core has no area"
} else {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    if {abs($utilization - $target_utilization) > $utilization_tolerance} {
        lappend problems [format "cells and macros fill %.1f%% of the core, outside %.0f%% +/- %.0f" $utilization $target_utilization $utilization_tolerance]
    }
}
rule utilization $problems [format "(%.1f%% of %.0f um2)" [expr {$core_area > 0 ? $utilization : 0}] $core_area]

# OUTLINE
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set problems {}
if {$width <= 0 || $height < 1.0 * $width || $height > 1.3 * $width} {
    lappend problems [format "die is %.2f x %.2f um, and its height must be 1.0 to 1.3 times its width" $width $height]
}
rule outline $problems [format "(%.2f x %.2f um)" $width $height]

# PINS BY EDGE
proc edge_of {bterm die} {
    set edges {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} continue
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
        }
    }
    return [lsort -unique $edges]
}

set problems {}
set positions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob -- $name {
        chain_in_* { set wanted west }
        chain_out_* { set wanted east }
        fft_* { set wanted south }
        desc_* - cfg_* - clk - rst_n - scan_* - test_mode { set wanted north }
        default { set wanted unknown }
    }
    set edges [edge_of $bterm $die]
    if {$wanted eq "unknown"} {
        lappend problems "$name belongs to no pin group"
    } elseif {$edges ne $wanted} {
        lappend problems "$name is on [expr {[llength $edges] ? [join $edges { and }] : {no edge}}], not $wanted"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set positions $name [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
rule pin_edges $problems

# CHAIN PARTNERS
# An abutted neighbour's chain_in pin lands on our chain_out pin, so each pair must share its layer and its offset from the south edge.
set problems {}
set pairs 0
dict for {name position} $positions {
    if {![regsub {^chain_in_} $name chain_out_ partner]} continue
    incr pairs
    if {![dict exists $positions $partner]} {
        lappend problems "$name has no placed partner $partner"
        continue
    }
    lassign $position layer x y
    lassign [dict get $positions $partner] partner_layer partner_x partner_y
    if {$layer ne $partner_layer || $y != $partner_y} {
        lappend problems [format "%s is on %s at %.3f um, %s on %s at %.3f um" \
            $name $layer [expr {double($y - [$die yMin]) / $dbu}] $partner $partner_layer [expr {double($partner_y - [$die yMin]) / $dbu}]]
    }
}
set partners [llength [lsearch -all [dict keys $positions] chain_out_*]]
if {$pairs != 65 || $partners != 65} {
    lappend problems "found $pairs chain_in and $partners chain_out pins, expected 65 of each"
}
rule chain_partners $problems

# FFT READY IN THE MIDDLE
# fft_ready fans out to about 140 mux selects in the output row, so it must sit within the middle fifth of the fft group.
set problems {}
set fft_x {}
dict for {name position} $positions {
    if {[string match fft_* $name]} { lappend fft_x [lindex $position 1] }
}
if {![dict exists $positions fft_ready] || [llength $fft_x] < 2} {
    lappend problems "fft_ready or the rest of the fft group is not placed"
} else {
    set low [tcl::mathfunc::min {*}$fft_x]
    set high [tcl::mathfunc::max {*}$fft_x]
    set ready_x [lindex [dict get $positions fft_ready] 1]
    if {abs($ready_x - ($low + $high) / 2.0) > 0.1 * ($high - $low)} {
        lappend problems [format "fft_ready is at %.2f um, the group spans %.2f to %.2f um" \
            [expr {double($ready_x) / $dbu}] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
    }
}
rule fft_ready $problems

# MACROS
set rams {}
set contexts 0
set problems {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni {fakeram_256x128 fakeram7_64x28}} continue
    if {![$inst isPlaced]} {
        lappend problems "[$inst getName] is not placed"
    }
    if {$name eq "fakeram7_64x28"} {
        incr contexts
    } else {
        lappend rams $inst
    }
}
if {[llength $rams] != 8 || $contexts != 1} {
    lappend problems "found [llength $rams] fakeram_256x128 and $contexts fakeram7_64x28, expected 8 and 1"
}
rule macro_count $problems

# Partners face each other across a channel: the west one mirrored with its pins east, the east one unturned with its pins west.
set rows {}
foreach inst $rams {
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set channels {}
set problems {}
dict for {y row} $rows {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    if {[llength $row] % 2} {
        lappend problems "the row at [expr {double($y) / $dbu}] um holds an odd number of SRAMs"
        continue
    }
    foreach {west east} $row {
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            lappend problems "[$west getName] is [$west getOrient] and [$east getName] is [$east getOrient], expected MY and R0"
        }
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set gap [expr {double([$east_box xMin] - [$west_box xMax]) / $dbu}]
        if {abs($gap - $channel_um) > $channel_tolerance_um} {
            lappend problems [format "%s and %s are %.2f um apart, not %.1f +/- %.1f" [$west getName] [$east getName] $gap $channel_um $channel_tolerance_um]
        }
        lappend channels [list [$west getName] [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
            [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
    }
}
rule macro_pairs $problems

# CHANNEL BLOCKAGES
set problems {}
foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    if {$area <= 0} continue
    set covered 0.0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set covered [expr {$covered + double($dx) * $dy}]
        }
    }
    if {$covered < 0.95 * $area} {
        lappend problems [format "the channel east of %s is %.0f%% blocked" $name [expr {100.0 * $covered / $area}]]
    }
}
if {![llength $channels]} {
    lappend problems "no SRAM channel found"
}
rule channel_blockages $problems

# ROUTING LAYERS
set files [list $platform/config.mk $settings]
set problems {}
set lowest [setting $files MIN_ROUTING_LAYER]
set highest [setting $files MAX_ROUTING_LAYER]
foreach {name value} [list MIN_ROUTING_LAYER $lowest MAX_ROUTING_LAYER $highest] {
    if {![regexp {^M([1-7])$} $value]} {
        lappend problems "$name is '$value', outside M1 to M7"
    }
}
rule routing_layers $problems "($lowest to $highest)"

# SCAN FLOPS
# Every flop must be a scan flop by placement. A plain DFFHQN or DFFHQ left behind breaks its chain.
# Spare flops, found by the prefix of eco_flow/spare_recipe.tcl, are left out
# here and from the chains below: they hold no state, sit on no chain, and
# their clock pins are tied low so that they add no clock sink.
set plain {}
set scan 0
set spare_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match $spare_prefix* [$inst getName]]} {
        if {[regexp {^(SDF|DFF)} $name]} {
            incr spare_flops
        }
    } elseif {[string match DFF* $name]} {
        dict incr plain $name
    } elseif {[string match SDF* $name]} {
        incr scan
    }
}
set problems {}
dict for {name count} $plain {
    lappend problems "$count $name left"
}
rule scan_flops $problems "($scan scan flops, $spare_flops spare flops left out)"

# THRESHOLD VOLTAGES
# Taps, fill, decaps and end caps carry no logic, so the share is taken over the other standard cells.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob -- [$master getType] {
        BLOCK* - CORE_WELLTAP - CORE_SPACER - CORE_ANTENNACELL - ENDCAP* continue
    }
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set problems {}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
if {!$cells} {
    lappend problems "no standard cell found"
} elseif {$slvt_share > 35.0} {
    lappend problems [format "%d of %d standard cells are SLVT (%.1f%%), above 35%%" $slvt $cells $slvt_share]
}
rule slvt_share $problems [format "(%.1f%% of %d cells)" $slvt_share $cells]

# SCAN CHAINS
# Chains are traced through buffers only, which covers the port buffers and the hold buffers of shift.
proc is_buffer {inst} {
    regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]
}

# Scan inputs and output ports fed by a net, directly or through buffers.
proc scan_loads {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                lappend flops $inst
            } elseif {$pin eq "A" && [is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    list $flops $ports
}

# The port that clocks a pin, through clock buffers, inverters and gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        if {[dict exists $::clock_sources [$net getName]]} {
            return [dict get $::clock_sources [$net getName]]
        }
        foreach bterm [$net getBTerms] {
            dict set ::clock_sources [$net getName] [$bterm getName]
            return [$bterm getName]
        }
        set input NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set input [[$other getInst] findITerm CLK]
                if {$input eq "NULL"} {
                    set input [[$other getInst] findITerm A]
                }
            }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return none
}
set clock_sources {}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
        lappend scan_flops $inst
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            incr stitched
        }
    }
}

if {!$stitched} {
    puts "SKIP scan_chains: no scan flop has its SI connected, so the chains are not stitched yet"
    incr skipped
} else {
    # Walk each chain from scan_in to scan_out, one flop at a time.
    set chains {}
    set on_chain {}
    set problems {}
    for {set index 0} {$index < 9} {incr index} {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            lappend problems "scan_in\[$index\] is missing or unconnected"
            continue
        }
        set net [$scan_in getNet]
        set chain {}
        while 1 {
            lassign [scan_loads $net] flops ports
            set where [expr {[llength $chain] ? "after [[lindex $chain end] getName]" : "at scan_in\[$index\]"}]
            if {[llength $flops] > 1} {
                lappend problems "chain $index splits $where into [llength $flops] scan inputs"
                break
            }
            if {[llength $flops] == 1 && [llength $ports]} {
                lappend problems "chain $index feeds both [join $ports {, }] and a scan input $where"
                break
            }
            if {[llength $flops] == 0} {
                if {![llength $chain]} {
                    lappend problems "scan_in\[$index\] reaches no scan input"
                } elseif {[llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$index\]"} {
                    lappend problems "chain $index ends $where on [expr {[llength $ports] ? [join $ports {, }] : {no port}}], not scan_out\[$index\]"
                } else {
                    dict set chains $index $chain
                }
                break
            }
            set flop [lindex $flops 0]
            if {[dict exists $on_chain [$flop getName]]} {
                lappend problems "chain $index reaches [$flop getName] again, which is on chain [dict get $on_chain [$flop getName]]"
                break
            }
            dict set on_chain [$flop getName] $index
            lappend chain $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend problems "chain $index stops at [$flop getName], whose QN is open"
                break
            }
        }
    }
    set unchained {}
    foreach flop $scan_flops {
        if {![dict exists $on_chain [$flop getName]]} {
            lappend unchained [$flop getName]
        }
    }
    if {[llength $unchained]} {
        lappend problems "scan flops on no chain: [llength $unchained] of [llength $scan_flops], such as [lindex $unchained 0]"
    }
    rule scan_chains $problems "([join [lmap {index chain} $chains {llength $chain}] {, }] flops)"

    # Chains 0 to 7 shift in clk, chain 8 in cfg_clk.
    set problems {}
    dict for {index chain} $chains {
        set wanted [expr {$index < 8 ? "clk" : "cfg_clk"}]
        set strangers {}
        foreach flop $chain {
            set source [clock_source [$flop findITerm CLK]]
            if {$source ne $wanted} {
                lappend strangers "[$flop getName] ($source)"
            }
        }
        if {[llength $strangers]} {
            set more [expr {[llength $strangers] > 5 ? " and [expr {[llength $strangers] - 5}] more" : ""}]
            lappend problems "chain $index is in $wanted, but not [join [lrange $strangers 0 4] {, }]$more"
        }
    }
    rule scan_chain_clocks $problems

    # The clk chains set the shift time, so they must be balanced to within a few flops.
    set problems {}
    set lengths {}
    dict for {index chain} $chains {
        if {$index < 8} {
            dict set lengths $index [llength $chain]
        }
    }
    if {[dict size $lengths] > 1} {
        set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
        set longest [tcl::mathfunc::max {*}[dict values $lengths]]
        if {$longest - $shortest > 3} {
            lappend problems "the clk chains hold $shortest to $longest flops, more than 3 apart"
        }
    }
    rule scan_chain_lengths $problems

    # A synchronizer's first stage may be metastable, so it must never be the flop that drives scan_out.
    set problems {}
    dict for {index chain} $chains {
        set last [[lindex $chain end] getName]
        if {[string match */first_stage* $last]} {
            lappend problems "chain $index ends on $last"
        }
    }
    rule scan_chain_ends $problems
}

# RESULT
puts "floorplan check: $passed passed, $failed failed[expr {$skipped ? ", $skipped skipped" : ""}]"
exit [expr {$failed ? 1 : 0}]
