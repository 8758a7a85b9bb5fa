set insertion_limit 350.0
set skew_limit 80.0
set clocks {clk cfg_clk}
set sram_masters {fakeram_256x128 fakeram7_64x28}

proc give_up {message} {
    puts "ERROR: $message"
    exit 2
}

set failed 0
set passed 0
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
set repository [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    give_up "DATABASE must name an existing file"
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
    if {![file exists $spef]} {
        give_up "SPEF names $spef, which does not exist"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    give_up "FLOW_HOME is not set"
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set sdc $repository/flow/constraints/flow.sdc
set recipe_file $repository/eco_flow/spare_recipe.tcl
if {[catch {apply {{file} {source $file; return $spare_prefix}} $recipe_file} spare_prefix] || $spare_prefix eq ""} {
    give_up "cannot read the spare prefix from $recipe_file: $spare_prefix"
}

# Without the flow's orfs.env in the environment, the flow's own makefile names the libraries.
if {[info exists ::env(LIB_FILES)] && [string trim $::env(LIB_FILES)] ne ""} {
    set libraries $::env(LIB_FILES)
} elseif {[catch {exec make -s -C $repository -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk print-LIB_FILES 2>@1} listing]
          || ![regexp -line {^LIB_FILES: (.+)$} $listing -> libraries]} {
    give_up "LIB_FILES is not set and the flow did not list it: $listing"
}
foreach library $libraries {
    if {![file exists $library]} {
        give_up "library $library does not exist"
    }
    if {[string match asap7sc7p5t_* [file tail $library]] && ![string match *_SS_* [file tail $library]]} {
        give_up "[file tail $library] is not an SS library"
    }
}

# The FF libraries give the port registers' arrivals at the fast corner.
set fast_libraries {}
foreach name {BC_NLDM_LIB_FILES ADDITIONAL_LIBS} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set (source the flow's orfs.env)"
    }
    lappend fast_libraries {*}$::env($name)
}
foreach library $fast_libraries {
    if {![file exists $library]} {
        give_up "library $library does not exist"
    }
    if {[string match asap7sc7p5t_* [file tail $library]] && ![string match *_FF_* [file tail $library]]} {
        give_up "[file tail $library] is not an FF library"
    }
}

# DESIGN
if {[catch {read_db $::env(DATABASE)} message]} {
    give_up "cannot read $::env(DATABASE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$::env(DATABASE) holds no block"
}
source $platform/liberty_suppressions.tcl
# Arrivals below are the later of the two corners, which is SS.
define_corners ss ff
foreach corner {ss ff} files [list $libraries $fast_libraries] {
    foreach library $files {
        if {[catch {read_liberty -corner $corner $library} message]} {
            give_up "cannot read $library: $message"
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK} || [string match CORE_TIE* [$master getType]]} {
        dict set masters [$master getName] 1
    }
}
foreach master [dict keys $masters] {
    if {![llength [get_lib_cells -quiet */$master]]} {
        give_up "no library describes $master"
    }
}

# CLOCKS
# The flow's own constraints are read rather than clocks made here, so that the
# periods and the BUFx4 driver on each clock port cannot drift from what the
# flow and sign-off use. The 5% OCV derates are then taken off, because they are
# a margin of the timing checks and not part of the tree's delay at SS.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    give_up "cannot read $sdc: $message"
}
foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] != 1} {
        give_up "$sdc defines no clock $clock"
    }
}
set_propagated_clock [all_clocks]
unset_timing_derate
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    give_up "the time unit is [sta::unit_scale time] s, and the limits are in ps"
}

# PARASITICS
if {$spef ne ""} {
    foreach corner {ss ff} {
        if {[catch {read_spef -corner $corner $spef} message]} {
            give_up "cannot read $spef: $message"
        }
    }
    set parasitics "from [file tail $spef]"
} else {
    source $platform/setRC.tcl
    # The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 at 19.
    set_wire_rc -clock -layer M5
    if {[catch {estimate_parasitics -placement} message]} {
        give_up "cannot estimate parasitics: $message"
    }
    set parasitics "estimated from placement"
}

# ARRIVALS
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        lappend srams "[$inst getName]/clk"
    }
}
if {![llength $srams]} {
    give_up "no $sram_masters instance found"
}

set clocked {}
set results {}
foreach clock $clocks {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            give_up "$name has no clock arrival ($arrival)"
        }
        lappend arrivals [list $name $arrival]
        dict lappend clocked $name $clock
    }
    if {![llength $arrivals]} {
        give_up "no register or SRAM clock pin found in $clock"
    }
    dict set results $clock [lsort -real -index 1 $arrivals]
}

# A SPEF from another database leaves nets without parasitics, and a clock net among them would look fast.
if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set bare {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {![string match " *" $line] || $name eq ""} continue
        set pin [get_pins -quiet $name]
        if {$name in $clocks || ([llength $pin] && [sta::is_clock [lindex $pin 0]])} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        give_up "$spef has no parasitics for the clock nets driven by [join [lrange $bare 0 9] {, }]"
    }
}

puts "clock arrival at SS without derates, parasitics $parasitics"
foreach clock $clocks {
    set arrivals [dict get $results $clock]
    lassign [lindex $arrivals 0] earliest_pin earliest
    lassign [lindex $arrivals end] latest_pin latest
    set skew [expr {$latest - $earliest}]
    set sram_arrivals {}
    set register_arrivals {}
    foreach item $arrivals {
        if {[lindex $item 0] in $srams} {
            lappend sram_arrivals $item
        } else {
            lappend register_arrivals $item
        }
    }
    puts [format "%s: %d pins (%d registers, %d SRAMs), %.1f to %.1f ps, skew %.1f ps" $clock [llength $arrivals] \
        [llength $register_arrivals] [llength $sram_arrivals] $earliest $latest $skew]
    # Insertion delay counts from the clock port's loads. The BUFx4 that the
    # constraints put on the port stands for the chip's driver, which the
    # chip's own tree balances, so it is not part of the block's insertion.
    set entry 0.0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set entry [expr {max($entry, [get_property [get_pins [$iterm getName]] arrival_max_rise])}]
        }
    }
    puts [format "  entry    %-60s %7.1f ps" "loads of the $clock port, after its driver" $entry]
    puts [format "  earliest %-60s %7.1f ps" $earliest_pin $earliest]
    puts [format "  latest   %-60s %7.1f ps" $latest_pin $latest]
    if {[llength $register_arrivals]} {
        set first_arrival [lindex $register_arrivals 0 1]
        foreach item [lsort -index 0 $sram_arrivals] {
            lassign $item name arrival
            puts [format "  SRAM %-45s %7.1f ps, %+6.1f ps from the earliest register" $name $arrival [expr {$arrival - $first_arrival}]]
        }
    }

    set insertion [expr {$latest - $entry}]
    set problems {}
    if {$insertion > $insertion_limit} {
        lappend problems [format "%s arrives %.1f ps after the port's loads, over %.0f ps" $latest_pin $insertion $insertion_limit]
    }
    rule ${clock}_insertion $problems [format "(%.1f ps from the port's loads, at most %.0f)" $insertion $insertion_limit]
    set problems {}
    if {$skew > $skew_limit} {
        lappend problems [format "%.1f ps from %s to %s, over %.0f ps" $skew $earliest_pin $latest_pin $skew_limit]
    }
    rule ${clock}_skew $problems [format "(%.1f ps, at most %.0f)" $skew $skew_limit]
}

# PORT REGISTERS
# Port budgets count from the mean clock arrival, so each group of registers
# on port paths is listed against it, at SS and FF. Scan, test and clock ports
# are left out.
lassign [::clock_arrival::measure clk] name latencies means
if {[lsort [dict keys $means]] ne {ff ss}} {
    give_up "no mean arrival of clk at SS and FF ($means)"
}
set arrivals {}
dict for {pin corners} $latencies {
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] $corners
}
set groups {}
foreach bterm [$block getBTerms] {
    set port_name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(scan_|test_mode$|rst_n$)} $port_name] || $port_name in $clocks} {
        continue
    }
    set port [get_ports [string map {[ \[ ] \]} $port_name]]
    if {[$bterm getIoType] eq "INPUT"} {
        set cells [sta::get_fanout -from $port -flat -only_cells -endpoints_only]
    } else {
        set cells [sta::get_fanin -to $port -flat -only_cells -startpoints_only]
    }
    regsub {\[\d+\]$} $port_name {} group
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
        set clock_pin [string map {\\ {}} "[$inst getName]/CLK"]
        if {[dict exists $arrivals $clock_pin]} {
            dict set groups $group $clock_pin [dict get $arrivals $clock_pin]
        }
    }
}
if {![dict size $groups]} {
    give_up "no register on a clk port path found"
}
puts "port registers of clk against the mean arrival (SS [format %.1f [expr {[dict get $means ss] / 1e-12}]] ps, FF [format %.1f [expr {[dict get $means ff] / 1e-12}]] ps)"
foreach group [lsort [dict keys $groups]] {
    set line [format "  %-18s %4d registers" $group [dict size [dict get $groups $group]]]
    foreach corner {ss ff} {
        set offsets [lmap {pin corners} [dict get $groups $group] {expr {([dict get $corners $corner] - [dict get $means $corner]) / 1e-12}}]
        append line [format ", %s %+6.1f to %+6.1f ps" [string toupper $corner] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    puts $line
}

# CLOCK PINS REACHED
# Every SRAM and every register takes exactly one of the two clocks.
# A spare flop (prefix of eco_flow/spare_recipe.tcl) reached by no clock is
# left out: it holds no state and sits on no chain, and its clock pin is tied
# low so that it adds no clock sink.
set problems {}
set spare_pins 0
foreach pin $srams {
    if {![dict exists $clocked $pin]} {
        lappend problems "$pin is reached by no clock"
    }
}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $clocked $name] && [string match $spare_prefix* $name]} {
        incr spare_pins
    } elseif {![dict exists $clocked $name]} {
        lappend problems "$name is reached by no clock"
    } elseif {[llength [dict get $clocked $name]] > 1} {
        lappend problems "$name is reached by [join [dict get $clocked $name] { and }]"
    }
}
if {[llength $problems] > 20} {
    set problems [concat [lrange $problems 0 19] [list "and [expr {[llength $problems] - 20}] more"]]
}
rule clock_pins $problems "([dict size $clocked] pins, [llength $srams] of them SRAMs; $spare_pins spare clock pins left out)"

# RESULT
puts "clock tree check: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
