# DIVIDED CLOCKS IN THE ECO'S TWO-CORNER SESSION
# With both corners loaded, the divided clocks take their early source latency from the fast
# corner and their late one from the slow corner, which puts up to 260 ps of false misses on
# setup between clk and the AXI clocks, and hides hold misses from axi_clk to clk. The ECO
# therefore leaves setup between them and hold into clk to sign-off, which times one corner at
# a time. Hold from clk into axi_clk stays: the mixed latency makes it look harder than it is,
# so its repair (the scan chain's one hop from clk to axi_clk) errs on the safe side.
set_false_path -setup -from [get_clocks clk] -to [get_clocks {axi_clk axi_aclk}]
set_false_path -setup -from [get_clocks {axi_clk axi_aclk}] -to [get_clocks clk]
set_false_path -hold -from [get_clocks {axi_clk axi_aclk}] -to [get_clocks clk]
set_false_path -hold -from [get_clocks axi_aclk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks axi_aclk]

# The top's SDC, read at global level just before this file, uses block as a loop variable
# over the partitions, which overwrites the ECO's database handle of that name.
set block [ord::get_db_block]
