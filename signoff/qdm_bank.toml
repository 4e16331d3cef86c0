include = "signoff/qdm_bank.limits.toml"
design = "designs/qdm_bank.json"

[files]
synth = "build/orfs/bank/results/asap7/qdm_bank/base/1_2_yosys.v"
odb = "build/orfs/bank/results/asap7/qdm_bank/base/6_final.odb"
gds = "build/orfs/bank/results/asap7/qdm_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qdm_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdm_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by the flow after synthesis"
