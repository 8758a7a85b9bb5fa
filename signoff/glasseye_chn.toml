include = "signoff/glasseye_chn.limits.toml"
design = "build/source.json"

# Release 2.0 (revision 3). The design file is that of the tree's copy with
# the patches of eco/ applied (make source). The hand-off is the spares'
# build, which follows the stages up to the final database (base) and the
# leakage recovery; its netlist is the base's synthesis.
[vars]
source = "build/source"
build = "build/glasseye_chn_spares"
base = "build/glasseye_chn"

[files]
synth = "$base/synth.v"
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
files = ["$source/tb/glasseye_chn_model.sv", "$source/tb/glasseye_chn_tb.sv"]
inc = ["$source/tb"]
plusargs = ["+test=dropped", "+test=ready_hold", "+test=jumps", "+test=reset_seed", "+test=jump_hold", "+test=jump_symbol"]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/glasseye_chn_*.lib"
built = "$build/views/glasseye_chn_*.lib"

[[rebuilt]]
committed = "views/glasseye_chn.lef"
built = "$build/views/glasseye_chn.lef"

[[rebuilt]]
committed = "views/glasseye_chn_*.sdc"
built = "$build/views/glasseye_chn_*.sdc"

[[rebuilt]]
committed = "views/glasseye_chn_pins.csv"
built = "$build/views/glasseye_chn_pins.csv"

[[rebuilt]]
committed = "views/readback.txt"
built = "$build/views/readback.txt"

[[rebuilt]]
committed = "views/glasseye_chn_spares.csv"
built = "$build/views/glasseye_chn_spares.csv"
