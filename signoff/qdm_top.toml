include = ["signoff/qdm_top.limits.toml", "signoff/qdm_top.power.toml"]
design = "designs/qdm_top.json"

[vars]
views = "build/orfs/top/views"

[files]
synth = "build/orfs/top/results/asap7/qdm_top/base/1_2_yosys.v"
odb = "build/orfs/top/results/asap7/qdm_top/base/6_final.odb"
gds = "build/orfs/top/results/asap7/qdm_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qdm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdm_top.shift.sdc"]

# Scan data pins are idle in func, so they keep the share of the period that
# they have in scan shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "qdm_bank"
lef = "$views/qdm_bank.lef"
gds = "build/orfs/bank/results/asap7/qdm_bank/base/6_final.gds"
lib = { slow = "$views/qdm_bank_SS.lib", typical = "$views/qdm_bank_TT.lib", fast = "$views/qdm_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the seventeen chains stitched by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow's scan stitch puts where a chain enters a bank, so that shift holds across the skew between the top's tree and the bank's"
