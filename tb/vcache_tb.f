rtl/vcache_pkg.sv
rtl/vcache_sync.sv
rtl/vcache_reset_sync.sv
rtl/vcache_clock_gate.sv
rtl/vcache_tap_flop.sv
rtl/vcache_ram_bist_check.sv
rtl/vcache_tag_ram.sv
rtl/vcache_data_ram.sv
rtl/vcache_bank_clear.sv
rtl/vcache_bank_data_path.sv
rtl/vcache_bank_inflight_counts.sv
rtl/vcache_bank_miss_queue.sv
rtl/vcache_bank_pending_table.sv
rtl/vcache_bank_replay_queue.sv
rtl/vcache_bank_request_fifo.sv
rtl/vcache_bank_result_queue.sv
rtl/vcache_bank_tag_pipeline.sv
rtl/vcache_bank.sv
rtl/vcache_ahb_regs.sv
rtl/vcache_cfg_sync.sv
rtl/vcache_status_sync.sv
rtl/vcache_event_counters.sv
rtl/vcache_tap.sv
rtl/vcache_mbist.sv
rtl/vcache_bist_sync.sv
rtl/vcache_control.sv
rtl/vcache_input.sv
rtl/vcache_request_xbar.sv
rtl/vcache_window.sv
rtl/vcache_return_buffer.sv
rtl/vcache_output_stage.sv
rtl/vcache_assembler.sv
rtl/vcache_miss_arbiter.sv
rtl/vcache_writer.sv
rtl/vcache_spine_stage.sv
rtl/vcache_sequencer.sv
rtl/vcache.sv
tb/vcache_tb_faults.sv
tb/models/asap7_cells.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x128.sv
tb/vcache_tb_pkg.sv
tb/vcache_tb.sv
