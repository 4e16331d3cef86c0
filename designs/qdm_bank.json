{
 "top": "qdm_bank",
 "files": [
  "rtl/common/qdm_pkg.sv",
  "rtl/common/qdm_clock_gate.sv",
  "rtl/common/qdm_reset_sync.sv",
  "rtl/common/qdm_sync.sv",
  "rtl/bank/qdm_bank_pkg.sv",
  "rtl/bank/qdm_bank.sv",
  "rtl/bank/qdm_bank_correct.sv",
  "rtl/bank/qdm_bank_execute.sv",
  "rtl/bank/qdm_bank_init.sv",
  "rtl/bank/qdm_bank_input.sv",
  "rtl/bank/qdm_bank_notice.sv",
  "rtl/bank/qdm_bank_pending.sv",
  "rtl/bank/qdm_bank_prepare.sv",
  "rtl/bank/qdm_bank_read.sv",
  "rtl/bank/qdm_bank_refill_stage.sv",
  "rtl/bank/qdm_bank_rowmux.sv",
  "rtl/bank/qdm_bank_storage.sv",
  "rtl/bank/qdm_bank_timer.sv",
  "rtl/bank/qdm_credit_add.sv",
  "rtl/bank/qdm_pointer_check_decode.sv",
  "rtl/bank/qdm_pointer_check_encode.sv",
  "rtl/bank/qdm_profile_table.sv",
  "rtl/bank/qdm_refill.sv",
  "rtl/bank/qdm_secded_decode.sv",
  "rtl/bank/qdm_secded_encode.sv",
  "rtl/bank/qdm_sram_2p.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "qdm_tb",
  "files": [
   "rtl/top/qdm_fifo.sv",
   "rtl/top/qdm_lane_merge.sv",
   "rtl/top/qdm_lane_select.sv",
   "rtl/top/qdm_link_return.sv",
   "rtl/top/qdm_port_lane.sv",
   "rtl/top/qdm_reconciler.sv",
   "rtl/top/qdm_response_relay.sv",
   "rtl/top/qdm_steer.sv",
   "rtl/top/qdm_timebase.sv",
   "rtl/top/qdm_top.sv",
   "rtl/top/qdm_west_ports.sv",
   "tb/qdm_buffer_manager.sv",
   "tb/qdm_ref_model.sv",
   "tb/qdm_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_bank0",
  "plusargs": [
   "+test=workload",
   "+test=random",
   "+test=hazards +lrd_latency=1",
   "+test=hazards +lrd_latency=4",
   "+test=scheduler +lrd_latency=4",
   "+test=scheduler +lrd_latency=6",
   "+test=config",
   "+test=ecc",
   "+test=resets",
   "+test=scrub",
   "+test=review +lrd_latency=4",
   "+test=reconcile +lrd_latency=4"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "tb/qdm_ref_model.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bank/config.mk",
  "sdc": [
   "constraints/qdm_bank.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}