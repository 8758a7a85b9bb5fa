# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]

# MODE
# Functional operation has test_mode tied low at the chip.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is low in functional operation and is timed in shift instead.
set_case_analysis 0 [get_ports scan_en]

set constraints [file dirname [file normalize [info script]]]
source $constraints/environment.tcl
source $constraints/functional.tcl
source $constraints/crossings.tcl
