include = "signoff/vrf_ctrl.limits.toml"
design = "designs/vrf_ctrl.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/vrf_ctrl.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/vrf_ctrl.sdc"]
vars = { TIMING_MODE = "shift" }

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["intake_valid", "intake_kind*", "intake_wave*", "intake_src*", "intake_dst*", "intake_lane_mask*", "intake_opcode*", "intake_segments*"]
modes = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = ["reset"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["read_*"]
modes = ["func"]
output_ns = [0.0, 0.675]

[[timing.port]]
name = ["intake_pop"]
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["dispatch_pop"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.730]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched after placement, and the RTL ties every scan output low"

[files]
synth = "build/vrf_ctrl/synth.v"
odb = "build/vrf_ctrl/eco/final.odb"
gds = "build/vrf_ctrl/eco/final.gds"

# The bench builds the whole block, slices included, to test control where it stands.
[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[allow]]
what = "constant_output"
names = ["read_collector[2]", "read_collector[5]", "read_collector[8]", "read_collector[11]", "select_collector[2]"]
reason = "collector codes are three bits wide for up to six collectors, and with four collectors the top bit of every code is 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "control has no clock gate; the port keeps the test interface of both partitions alike"
