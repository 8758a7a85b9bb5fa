# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]

# test_mode and scan_en have no case analysis here. The flow then times the scan enable tree, the clock gates' test enables and the reset bypass, and repairs their hold.
# The flow reads a copy of this file from its results folder, so the shared files are looked up beside SDC_FILE when the copy has none.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/functional.tcl] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}
source $constraints/environment.tcl
source $constraints/functional.tcl
source $constraints/crossings.tcl

# TEST PINS
# The reset pins get a zero delay so that check_setup counts their synchronisers' first stages as timed. Their set_max_delay above still sets the bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

set_input_delay -clock clk 0 [get_ports test_mode]
# test_mode is set before the clocks start and never moves while they run, so no path from it is timed.
set_false_path -from [get_ports test_mode]
