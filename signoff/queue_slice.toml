# The port budgets are the rebudget set's, in a file that scripts/rebudget.py writes.
include = ["signoff/queue_slice.limits.toml", "signoff/queue_slice.budgets.toml"]
design = "designs/queue_slice.json"

[files]
synth = "build/queue_slice/1_synth.v"
odb = "build/queue_slice/final.odb"
gds = "build/queue_slice/final.gds"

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
