# qdm_bank: one bank partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 42000                      # twice the planned 21,000

[limits]
ir_drop_pct = 1.0                  # the bank's share of the 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0  # each SRAM taken at 2 mW

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz at SS
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.035]

# outline at RTL freeze: near square at 54% starting utilisation of the synthesised bank
[[goal]]
figure = "die_area_um2"
min = 11150.0
max = 11450.0
