include = "signoff/glasseye_chn.limits.toml"
design = "$eco1/design.json"

# ECO 3 of release 1.2 (ECO 2): spare cells and their tie cells on free
# sites of release 1.2's routed database, with only the tie nets routed.
# The design file and the synthesised netlist are ECO 1's, so that equiv and
# rtl compare with revision 2.
[vars]
build = "build/glasseye_chn_eco3"
eco1 = "build/glasseye_chn_eco1"
eco2 = "build/glasseye_chn_eco2"

[files]
synth = "$eco1/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[timing]
max_delay_ns = 4.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, sampled for assertion and release by its own two-flop reset_sync in clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "register port reset pin, sampled for assertion and release by its own two-flop reset_sync in cfg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronisers, and the tester drives the reset pins as inputs timed against their clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level"]
reason = "register request level from cfg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.served_level"]
reason = "register acknowledge level from clk back into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "write enable, address and data held in cfg_clk from the request until the clk side has finished, used only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_rdata"]
reason = "read data held in clk under the acknowledge level, read in cfg_clk only after the synchronised acknowledge"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "the descriptor's start time ignores its bits 2:0, and bits 63:57 are reserved"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement, so the RTL has the scan ports with scan_out tied low"

# POWER
[power]
workload = "test=workload"

# BENCH RUNS BEYOND DESIGN.JSON
[[extra_bench]]
top = "glasseye_chn_tb"
files = ["$eco1/src/tb/glasseye_chn_model.sv", "$eco1/src/tb/glasseye_chn_tb.sv"]
inc = ["$eco1/src/tb"]
plusargs = ["+test=dropped", "+test=ready_hold", "+test=jumps", "+test=reset_seed"]

# FROZEN
[frozen]
start = "$eco2/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
# The spare flops' clock pins are tied low, yet clock_tree counts them as
# added sinks, so the spare prefix is excepted: it names the spares and
# their tie cells, the ECO's only new cells, none of which drives anything.
except = ["spare_*"]
reason = "the tie nets are routed on M2 and M3 alone, so every wire, via and power grid shape from V3 up stays as release 1.2's; spare_* are the spares and their tie cells, whose flops count as clock sinks although their clock pins are tied low"

# ECO TARGETS
# Release 1.2 (run 18): leakage_power_mw 1.91890, power_mw 57.2774.
# The spares' own leakage at SS and 100 C is estimated at 0.01802 mW
# (eco_flow/spares.tcl, reports/spare_leakage.txt), and both power goals
# allow twice that.
[[goal]]
figure = "leakage_power_mw"
max = 1.95494

[[goal]]
figure = "power_mw"
max = 57.31344

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.0016

# 44 clusters of 17 spares and 2 tie cells (eco_flow/spare_recipe.tcl).
[[goal]]
figure = "cells_added"
max = 836

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 88 tie nets, two a cluster: a release net routed again fails it.
[[goal]]
figure = "nets_rerouted"
max = 88

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views_eco3/glasseye_chn_*.lib"
built = "$build/views/glasseye_chn_*.lib"

[[rebuilt]]
committed = "views_eco3/glasseye_chn.lef"
built = "$build/views/glasseye_chn.lef"

[[rebuilt]]
committed = "views_eco3/glasseye_chn_*.sdc"
built = "$build/views/glasseye_chn_*.sdc"

[[rebuilt]]
committed = "views_eco3/glasseye_chn_pins.csv"
built = "$build/views/glasseye_chn_pins.csv"

[[rebuilt]]
committed = "views_eco3/readback.txt"
built = "$build/views/readback.txt"

[[rebuilt]]
committed = "views_eco3/glasseye_chn_spares.csv"
built = "$build/views/glasseye_chn_spares.csv"
