include = ["signoff/nidd_vrf.limits.toml", "signoff/nidd_vrf.power.toml"]
design = "design.json"

[vars]
blocks = "build"

[[mode]]
name = "func"
sdc = ["flow/constraints/nidd_vrf.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/nidd_vrf.sdc"]
vars = { TIMING_MODE = "shift" }

# PORTS
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name = "vrf_slice"
lef = "$blocks/vrf_slice/abstract/vrf_slice.lef"
gds = "build/vrf_slice/eco/final.gds"
lib = { slow = "$blocks/vrf_slice/abstract/vrf_slice_slow.lib", typical = "$blocks/vrf_slice/abstract/vrf_slice_typical.lib", fast = "$blocks/vrf_slice/abstract/vrf_slice_fast.lib" }

[[macro]]
name = "vrf_ctrl"
lef = "$blocks/vrf_ctrl/abstract/vrf_ctrl.lef"
gds = "build/vrf_ctrl/eco/final.gds"
lib = { slow = "$blocks/vrf_ctrl/abstract/vrf_ctrl_slow.lib", typical = "$blocks/vrf_ctrl/abstract/vrf_ctrl_typical.lib", fast = "$blocks/vrf_ctrl/abstract/vrf_ctrl_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched after placement, and the RTL ties every scan output low"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register block answers OKAY or SLVERR only, so the low bit of every AXI response is 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the byte offset of an AXI address is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_wdata[1]", "axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the only writable fields are the statistics clear in bit 0 and the decay shift in bits 11 to 8 of the control register, so the other write-data bits and the strobes of bytes 2 and 3 are not stored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously into the preset of each domain's vrf_sync chain and released through it"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_ctrl.scan_in", "u_slice_*.scan_in"]
modes = ["func"]
reason = "scan chain inputs, which the func constraints take as asynchronous (a false path from scan_in): in func scan_en is held low, so each partition's scan_in reaches only the unselected input of its first scan flip-flop and carries nothing; flat timing, which reads the partitions' netlists, finds no path from a scan input to a register under func's case analysis, and shift mode times them as data at its 10 ns period"

[files]
synth = "build/nidd_vrf/synth.v"
odb = "build/nidd_vrf/eco/final.odb"
gds = "build/nidd_vrf/eco/final.gds"
