# qdm_top: the top level with eight qdm_bank partitions
kind = "block"
kit = "asap7"
cells = 30000                      # twice the planned 15,000 of the top's own

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz at SS
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ts_clk"
modes = ["func"]
period_ns = 3.2                    # 312.5 MHz timestamp clock
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.035]

# west commands and their ready outputs
[[timing.port]]
name = ["enq_*", "deq_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# link-read responses from the buffer manager
[[timing.port]]
name = "lrd_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.530]

# east outputs toward the buffer manager
[[timing.port]]
name = ["rsp_*", "lwr_*", "lrd_req_*", "cadj_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained rate and the dequeue bound, from the workload run
[[goal]]
figure = "bench_enq_per_cycle"
min = 4.0

[[goal]]
figure = "bench_deq_per_cycle"
min = 4.0

[[goal]]
figure = "bench_deq_latency_cycles"
max = 11

# outline at RTL freeze: two rows of four banks, 12 um channels, 2:1
[[goal]]
figure = "die_area_um2"
min = 126000.0
max = 127000.0
