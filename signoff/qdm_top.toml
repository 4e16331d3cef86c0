include = ["signoff/qdm_top.limits.toml", "signoff/qdm_top.power.toml"]
design = "designs/qdm_top.json"

[vars]
views = "build/orfs/top/views"
# the top's flow folder, and in it the routed top after its timing closure, repair and Vt swaps (make top-swap)
top = "build/orfs/top/results/asap7/qdm_top"
layout = "$top/swap"
# the bank's sign-off run, whose power the top's counts
bank_report = "build/signoff/qdm_bank/report.json"

[files]
synth = "$top/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qdm_top.base.func.sdc"]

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
report = "$bank_report"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "qdm_bank/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the seventeen chains stitched by the flow after synthesis, so each bank's scan inputs come from a lockup latch or a top flop in place of the RTL's port or bank; the banks ignore them while scan_en is low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow's scan stitch puts where a chain enters a bank, so that shift holds across the skew between the top's tree and the bank's"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.phase"]
reason = "the timestamp tick, one bit that toggles every 3.2 ns, enters clk through a two-flop synchronizer and an edge detector; a level lasts 2.7 clk cycles, so every tick is seen once"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.first", "u_core_reset.second"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ts_rst_n"]
to = ["u_ts_reset.first", "u_ts_reset.second"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer of ts_clk"
