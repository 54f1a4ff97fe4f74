{
 "top": "vcache_bank",
 "files": [
  "rtl/vcache_pkg.sv",
  "rtl/vcache_clock_gate.sv",
  "rtl/vcache_ram_bist_check.sv",
  "rtl/vcache_tag_ram.sv",
  "rtl/vcache_data_ram.sv",
  "rtl/vcache_bank_clear.sv",
  "rtl/vcache_bank_data_path.sv",
  "rtl/vcache_bank_inflight_counts.sv",
  "rtl/vcache_bank_miss_queue.sv",
  "rtl/vcache_bank_pending_table.sv",
  "rtl/vcache_bank_replay_queue.sv",
  "rtl/vcache_bank_request_fifo.sv",
  "rtl/vcache_bank_result_queue.sv",
  "rtl/vcache_bank_tag_pipeline.sv",
  "rtl/vcache_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "vcache_tb",
  "files": [
   "rtl/vcache_sync.sv",
   "rtl/vcache_reset_sync.sv",
   "rtl/vcache_tap_flop.sv",
   "rtl/vcache_ahb_regs.sv",
   "rtl/vcache_cfg_sync.sv",
   "rtl/vcache_status_sync.sv",
   "rtl/vcache_event_counters.sv",
   "rtl/vcache_tap.sv",
   "rtl/vcache_mbist.sv",
   "rtl/vcache_bist_sync.sv",
   "rtl/vcache_control.sv",
   "rtl/vcache_input.sv",
   "rtl/vcache_request_xbar.sv",
   "rtl/vcache_window.sv",
   "rtl/vcache_return_buffer.sv",
   "rtl/vcache_output_stage.sv",
   "rtl/vcache_assembler.sv",
   "rtl/vcache_miss_arbiter.sv",
   "rtl/vcache_writer.sv",
   "rtl/vcache_spine_stage.sv",
   "rtl/vcache_sequencer.sv",
   "rtl/vcache.sv",
   "tb/vcache_tb_faults.sv",
   "tb/vcache_tb_pkg.sv",
   "tb/vcache_tb.sv"
  ],
  "inc": [],
  "instance": "dut.u_bank0",
  "data": [
   "tests/cases/workload_triangles.hex",
   "tests/cases/workload_expect.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=eviction",
   "+test=exhaustion",
   "+test=conflicts",
   "+test=backpressure",
   "+test=axi_error",
   "+test=registers",
   "+test=invalidate",
   "+test=draws",
   "+test=resets",
   "+test=bist"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/vcache_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/vcache_bank.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
