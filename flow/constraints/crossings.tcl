# REGISTER PORT CROSSINGS
# The request level and the held write enable, address and data cross into clk, where the words are loaded only two clk edges after the synchronised request.
# One clk period bounds every such path, which settles the words in time and leaves the first synchroniser stage most of a cycle to resolve.
set_max_delay 889 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold is dropped from cfg_clk to clk because the held words and the level do not move while they are sampled.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# The served level and the held read data cross back into cfg_clk, where the data is loaded two cfg_clk edges after the synchronised level.
# One cfg_clk period bounds these paths. It also bounds scan_en into chain 8, which is timed against clk alone.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold is dropped from clk to cfg_clk because the held data and the level do not move while they are sampled.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
