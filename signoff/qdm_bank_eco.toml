include = "signoff/qdm_bank.limits.toml"
design = "designs/qdm_bank.json"

# The bank needs no change in the ECO revision, so its revision is the base
# bank's database. [frozen] holds it to the base's DEF, because a start that
# equals the final layout is refused.
[vars]
bank = "build/orfs/bank/results/asap7/qdm_bank/base"

[files]
synth = "$bank/1_2_yosys.v"
odb = "$bank/6_final.odb"
gds = "$bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qdm_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdm_bank.shift.sdc"]

[frozen]
start = "$bank/6_final.def"
keep = ["logic", "clock_tree", "placement", "outline", "pins"]
reason = "the bank is unchanged in the ECO revision"

# Every port meets a top register across the spine, which takes 540 ps of wire
# at SS and 160 ps more for the top's repeaters and skew.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.7]
output_ns = [0.0, 0.7]

# every port in scan shift, inputs from the same top registers as in func
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.5, 20]
output_pct = [0, 20]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by the flow after synthesis"

# bank alone on its ports, with its time past 2^22 and fixes held over busy slots
[[extra_bench]]
top = "qdm_bank_tb"
files = ["tests/bank/qdm_bank_tb.sv"]
plusargs = ["+test=bank_time", "+test=bank_fix +link_latency=1"]
timescale = "1ns/1ps"
