# DIVIDED CLOCKS IN THE ECO'S TWO-CORNER SESSION
# With both corners loaded, the divided clocks take their early source latency from the fast
# corner and their late one from the slow corner, which puts up to 260 ps of false misses on
# setup between clk and the AXI clocks. The ECO therefore leaves setup between them to
# sign-off, which times one corner at a time.
# Hold from axi_clk into clk is repaired here. It had been left to sign-off too, and flat
# timing at FF of the third rebuild's first top then read -3.0 ps on the clock divider's
# axi_quiet_seen from axi_awready, which no stage repairs. On that database a two-corner session
# read the same path at -8.9 ps in the fast corner (the same clocks, without the 5.9 ps of
# reconvergence credit). The slow corner, which takes the divided clock's early latency from
# the fast one, is far more pessimistic: the next top's ECO read these paths as routed at down
# to -65.9 ps on 15 endpoints, where flat timing of the first top at SS alone had read no hold
# slack below +19.5 ps anywhere, and repaired them (76 cells changed in all). So the repair errs on the safe side,
# at the cost of a few hold buffers on paths whose setup sign-off times. Hold from the
# forwarded axi_aclk (the AXI input ports) into clk stays with sign-off.
# Hold from clk into axi_clk stays too: the mixed latency makes it look harder than it is,
# so its repair (the scan chain's one hop from clk to axi_clk) errs on the safe side.
set_false_path -setup -from [get_clocks clk] -to [get_clocks {axi_clk axi_aclk}]
set_false_path -setup -from [get_clocks {axi_clk axi_aclk}] -to [get_clocks clk]
set_false_path -hold -from [get_clocks axi_aclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks axi_aclk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks axi_aclk]
# The mixed latency also put hold misses of up to 81.5 ps at FF on the AXI read-data registers'
# D inputs from clk, and their repair took 275 hold buffers in the second rebuild's ECO, whose
# route then stalled at 162 violations in the north strip. Flat timing of the same database at
# FF alone, one corner loaded, read the worst hold into axi_clk at +64.7 ps. So hold from clk
# into axi_clk is left to sign-off on the D inputs too, and kept on the scan inputs, where the
# chains cross from clk to axi_clk.
set axi_data_pins {}
foreach pin [all_registers -clock axi_clk -data_pins] {
  if {[string match */D [get_full_name $pin]]} {
    lappend axi_data_pins $pin
  }
}
if {[llength $axi_data_pins] == 0} {
  error "No D input of an axi_clk register was found"
}
set_false_path -hold -from [get_clocks clk] -to $axi_data_pins
puts "ECO: hold from clk left to sign-off on [llength $axi_data_pins] axi_clk D inputs"

# SCAN ENABLE IN THE ECO'S MERGED SESSION
# The flow's merged constraints leave scan_en and test_mode free, so that shift paths get hold
# repair, and time them at the 1 ns period. In func both are held low by case analysis, and in
# shift the period is 10 ns, so no 1 ns setup check on them exists in either mode. The second
# rebuild's ECO spent its setup repair on them (-263.3 ps at scan_en into u_slice_3, 178 cells
# resized without gain). Their setup is left to sign-off, which times both modes; hold stays.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# The top's SDC, read at global level just before this file, uses block as a loop variable
# over the partitions, which overwrites the ECO's database handle of that name.
set block [ord::get_db_block]
