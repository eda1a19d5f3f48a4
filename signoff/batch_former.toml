# The port budgets are the rebudget set's, in a file that scripts/rebudget.py writes.
include = ["signoff/batch_former.limits.toml", "signoff/batch_former.budgets.toml"]
design = "designs/batch_former.json"

[files]
synth = "build/batch_former/1_synth.v"
odb = "build/batch_former/final.odb"
gds = "build/batch_former/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/batch_former.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/batch_former.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL declares the ports and ties scan_out low"

# The slices' SRAMs stand in the rest of the RTL that the bench is built from.
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]
