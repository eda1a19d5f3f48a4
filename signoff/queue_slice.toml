include = "signoff/queue_slice.limits.toml"
design = "designs/queue_slice.json"

[files]
synth = "build/queue_slice/1_synth.v"
odb = "build/queue_slice/final.odb"
gds = "build/queue_slice/final.gds"

# First budget set: every partition port is registered inside, and the top's channel wiring
# gets what the two sides leave of the cycle.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[mode]]
name = "func"
sdc = ["constraints/queue_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/queue_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL declares the ports and ties scan_out low"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]
