include = "signoff/vrf_slice.limits.toml"
design = "designs/vrf_slice.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/vrf_slice.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/vrf_slice.sdc"]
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
name = ["read_enable*", "read_row*"]
modes = ["func"]
input_ns = [0.040, 0.655]

[[timing.port]]
name = ["read_enable*", "read_row*"]
modes = ["shift"]
input_ns = [0.040, 4.0]

[[timing.port]]
name = ["operand0*", "operand1*", "operand2*"]
modes = ["func"]
output_ns = [0.0, 0.615]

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

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched after placement, and the RTL ties every scan output low"

[files]
synth = "build/vrf_slice/synth.v"
odb = "build/vrf_slice/eco/final.odb"
gds = "build/vrf_slice/eco/final.gds"
