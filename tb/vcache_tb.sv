// Kantele-VCache top-level testbench
`timescale 1ns / 1ps

module vcache_tb;
  import vcache_tb_pkg::*;

  // Clocks
  real clk_period_ns = 0.909;
  localparam real HCLK_HALF_NS = 0.938;
  localparam real TCK_HALF_NS = 10.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b0;

  bit clk_running = 1'b1;

  // Core clock, which a run may stop while it is low
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.909;
    forever begin
      #(clk_period_ns / 2.0);
      if (clk_running || clk) clk = ~clk;
      else wait (clk_running);
    end
  end

  bit hclk_running = 1'b1;

  // Fabric clock, which a run may stop while it is low
  initial begin
    forever begin
      #(HCLK_HALF_NS);
      if (hclk_running || hclk) hclk = ~hclk;
      else wait (hclk_running);
    end
  end

  initial begin
    forever begin
      #(TCK_HALF_NS);
      if (tck_running) tck = ~tck;
      else tck = 1'b0;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  logic tri_in_valid = 1'b0;
  logic tri_in_ready;
  logic tri_in_first = 1'b0;
  logic [31:0] tri_in_index0 = '0;
  logic [31:0] tri_in_index1 = '0;
  logic [31:0] tri_in_index2 = '0;
  logic [7:0] tri_in_draw = '0;

  logic tri_out_valid;
  logic tri_out_ready = 1'b0;
  logic [127:0] tri_out_position0;
  logic [127:0] tri_out_position1;
  logic [127:0] tri_out_position2;
  logic [23:0] tri_out_ref0;
  logic [23:0] tri_out_ref1;
  logic [23:0] tri_out_ref2;

  logic dispatch_valid;
  logic dispatch_ready = 1'b0;
  logic [31:0] dispatch_index;
  logic [7:0] dispatch_draw;
  logic [7:0] dispatch_tag;

  logic shaded_valid = 1'b0;
  logic shaded_ready;
  logic [7:0] shaded_tag = '0;
  logic [127:0] shaded_position = '0;

  logic m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  logic [3:0] m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;
  logic [3:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  // Single AHB slave, so its HREADYOUT is the bus HREADY
  assign ahb_hready = ahb_hreadyout;

  vcache dut (
    .clk(clk),
    .hclk(hclk),
    .tck(tck),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .trst_n(trst_n),
    .tri_in_valid(tri_in_valid),
    .tri_in_ready(tri_in_ready),
    .tri_in_first(tri_in_first),
    .tri_in_index0(tri_in_index0),
    .tri_in_index1(tri_in_index1),
    .tri_in_index2(tri_in_index2),
    .tri_in_draw(tri_in_draw),
    .tri_out_valid(tri_out_valid),
    .tri_out_ready(tri_out_ready),
    .tri_out_position0(tri_out_position0),
    .tri_out_position1(tri_out_position1),
    .tri_out_position2(tri_out_position2),
    .tri_out_ref0(tri_out_ref0),
    .tri_out_ref1(tri_out_ref1),
    .tri_out_ref2(tri_out_ref2),
    .dispatch_valid(dispatch_valid),
    .dispatch_ready(dispatch_ready),
    .dispatch_index(dispatch_index),
    .dispatch_draw(dispatch_draw),
    .dispatch_tag(dispatch_tag),
    .shaded_valid(shaded_valid),
    .shaded_ready(shaded_ready),
    .shaded_tag(shaded_tag),
    .shaded_position(shaded_position),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awcache(m_axi_awcache),
    .m_axi_awprot(m_axi_awprot),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state and reporting

  string test_name = "workload";
  int seed = 0;
  longint cycle = 0;
  longint hcycle = 0;
  int errors = 0;
  longint max_cycles = 300000;
  longint watchdog_cycles = 4000;
  longint last_progress_cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40) $display("ERROR further errors are counted only");
  endtask

  task automatic note(input string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endtask

  // Seed the calling process from +seed, where a run gives one
  // Every process that draws numbers seeds itself, so the runs repeat in a simulator that keeps one
  // generator a process as in one that keeps one for all.
  function automatic bit seed_process();
    if (!$value$plusargs("seed=%d", seed)) return 1'b0;
    void'($urandom(seed));
    return 1'b1;
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      note($sformatf("done after %0d cycles", cycle));
      $display("BENCH PASS");
    end else begin
      note($sformatf("%0d errors after %0d cycles", errors, cycle));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Agent settings, changed by the runs

  int in_gap_percent = 0;
  int out_ready_percent = 100;
  bit out_hold_low = 1'b0;
  int dispatch_ready_percent = 100;
  bit dispatch_hold_low = 1'b0;
  int shader_latency = 40;
  int shader_jitter = 0;
  bit shader_shuffle = 1'b0;
  bit shader_hold_index[logic [31:0]];
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int b_delay_min = 20;
  int b_delay_max = 30;
  bit b_hold = 1'b0;
  int error_every = 0;
  bit core_reset_request = 1'b1;
  bit fabric_reset_request = 1'b1;

  // ---------------------------------------------------------------------------
  // Scoreboard state

  typedef struct packed {
    triangle_t triangle;
    int instance_number;
    int seq;
    longint accept_cycle;
    longint min_ref_cycle;
    int number;
    int epoch;
  } window_t;

  typedef struct packed {
    logic [7:0] tag;
    logic [31:0] index;
    logic [7:0] draw;
    longint ready_cycle;
  } shader_job_t;

  typedef struct packed {
    logic [7:0] tag;
    longint key;
    logic [127:0] position;
  } shaded_t;

  typedef struct packed {
    logic [31:0] address;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] id;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
  } aw_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] strb;
    logic last;
  } w_t;

  typedef struct packed {
    int ref_number;
    logic [7:0] tag;
    longint key;
    logic [1:0] resp;
    longint ready_cycle;
  } b_t;

  // Input driver
  triangle_t in_queue[$];
  triangle_t in_current;
  bit in_presented = 1'b0;
  bit in_accepted = 1'b0;

  // Draw sequence as the specification defines it
  int seq_model = 0;
  int instance_counter = 0;
  bit last_draw_valid = 1'b0;
  logic [7:0] last_draw = '0;
  longint epoch_cycle = 0;
  bit invalidate_watch = 1'b0;
  longint last_accept_cycle = 0;
  longint invalidate_drain_cycle = -1;
  longint miss_quiet_since = 0;
  bit miss_quiet = 1'b1;
  int in_stall_run = 0;
  int accepted_count = 0;
  int output_count = 0;
  int discarded_count = 0;
  window_t window_q[$];
  int max_outstanding = 0;
  int instance_draw[int];
  int instance_seq[int];
  int instance_outstanding[int];
  int live_key_count[longint];

  // Tag epochs, each ended by an invalidate pause
  int epoch = 0;
  bit old_contents_check = 1'b0;
  longint epoch_last_delivery = -1;
  longint last_drain_margin = 0;
  longint clear_latest[int];
  int epoch_ref[int][longint];
  int epoch_misses[int][longint];
  longint drain_last_cycle = -1;
  string drain_last_port = "";

  // Shader model
  shader_job_t shader_q[$];
  shader_job_t shaded_current;
  bit shaded_presented = 1'b0;
  bit shaded_accepted = 1'b0;
  bit dispatch_accepted = 1'b0;

  // Keys, tags and references
  bit key_pending[longint];
  longint tag_key[int];
  bit tag_busy[int];
  int bank_busy[8];
  shaded_t writer_q[$];
  longint ref_key[int];
  longint ref_write_cycle[int];
  longint ref_dispatch_cycle[int];
  longint ref_release_cycle[int];
  logic [31:0] ref_address[int];
  bit ref_retired[int];
  int key_last_ref[longint];
  logic [127:0] axi_memory[logic [31:0]];
  int dispatch_count = 0;
  longint dispatch_cycle_of_tag[int];
  longint round_trip_sum = 0;
  longint latency_sum = 0;
  int dispatch_per_bank[8];
  int dispatched_index[logic [31:0]];
  int lookup_count = 0;

  // Reference allocation order
  bit ref_expect_valid = 1'b0;
  int ref_expect = 0;
  bit ref_jump_valid = 1'b0;
  int ref_jump_value = 0;
  bit ref_jump_seen = 1'b0;

  // Configuration the core may be using
  logic [31:0] allowed_base[$];
  logic [3:0] allowed_cache[$];
  logic [2:0] allowed_prot[$];

  // AXI slave
  aw_t aw_q[$];
  w_t w_q[$];
  b_t b_q[$];
  b_t b_current;
  bit b_presented = 1'b0;
  bit b_accepted = 1'b0;
  int write_count = 0;
  int response_count = 0;
  int error_response_count = 0;
  bit axi_error_expected = 1'b0;
  logic [1:0] axi_error_resp_expected = '0;
  int axi_error_ref_expected = 0;
  longint last_b_cycle = -10;
  int b_run = 0;
  int b_run_max = 0;

  // Output monitor
  bit out_waiting = 1'b0;
  longint out_first_valid_cycle = 0;
  bit measure_latency = 1'b0;
  int worst_latency = 0;
  int latency_samples = 0;
  longint output_cycles[$];
  bit compare_expect = 1'b0;
  logic [383:0] expect_positions[0:4095];

  // Stability of the block's outputs while stalled
  bit prev_out_stall = 1'b0;
  logic [455:0] prev_out_data;
  bit prev_dispatch_stall = 1'b0;
  logic [47:0] prev_dispatch_data;
  bit prev_aw_stall = 1'b0;
  aw_t prev_aw_data;
  bit prev_w_stall = 1'b0;
  w_t prev_w_data;
  int cycles_in_reset = 0;
  longint core_release_cycle = -1;
  bit out_valid_at_reset = 1'b0;
  bit dispatch_valid_at_reset = 1'b0;
  int stale_outputs = 0;
  int stale_dispatches = 0;

  // Triangles and misses in flight when the last core reset came
  bit stale_triangle[logic [383:0]];
  bit stale_miss[logic [39:0]];
  longint first_accept_after_reset = -1;

  // Event counts since the last core reset
  int events_tri_in = 0;
  int events_tri_out = 0;
  int events_lookups = 0;
  int events_misses = 0;

  // ---------------------------------------------------------------------------
  // Core-clock partners act at the falling edge: first drive for the next rising edge, then sample. The
  // block has no path from an input to an output, so its outputs are stable there. Nothing is driven or
  // sampled at the rising edge, where the order against the block's flops differs between simulators.

  task automatic clear_core_state();
    discarded_count += window_q.size();
    in_presented = 1'b0;
    in_accepted = 1'b0;
    seq_model = 0;
    last_draw_valid = 1'b0;
    window_q.delete();
    instance_draw.delete();
    instance_seq.delete();
    instance_outstanding.delete();
    live_key_count.delete();
    shader_q.delete();
    shaded_presented = 1'b0;
    shaded_accepted = 1'b0;
    dispatch_accepted = 1'b0;
    key_pending.delete();
    tag_key.delete();
    tag_busy.delete();
    for (int b = 0; b < 8; b++) bank_busy[b] = 0;
    writer_q.delete();
    ref_key.delete();
    ref_write_cycle.delete();
    ref_dispatch_cycle.delete();
    ref_release_cycle.delete();
    ref_address.delete();
    ref_retired.delete();
    key_last_ref.delete();
    ref_expect_valid = 1'b1;
    ref_expect = 0;
    ref_jump_valid = 1'b0;
    aw_q.delete();
    w_q.delete();
    b_q.delete();
    b_presented = 1'b0;
    b_accepted = 1'b0;
    out_waiting = 1'b0;
    prev_out_stall = 1'b0;
    prev_dispatch_stall = 1'b0;
    prev_aw_stall = 1'b0;
    prev_w_stall = 1'b0;
    invalidate_watch = 1'b0;
    epoch_ref.delete();
    epoch_misses.delete();
    epoch_last_delivery = -1;
    drain_last_cycle = -1;
    events_tri_in = 0;
    events_tri_out = 0;
    events_lookups = 0;
    events_misses = 0;
  endtask

  function automatic int outstanding();
    return window_q.size();
  endfunction

  function automatic bit allowed_config(input logic [31:0] base_check, input logic [3:0] cache, input logic [2:0] prot);
    bit base_ok = 1'b0;
    bit cache_ok = 1'b0;
    bit prot_ok = 1'b0;
    foreach (allowed_base[i]) if (allowed_base[i] == base_check) base_ok = 1'b1;
    foreach (allowed_cache[i]) if (allowed_cache[i] == cache) cache_ok = 1'b1;
    foreach (allowed_prot[i]) if (allowed_prot[i] == prot) prot_ok = 1'b1;
    return base_ok && cache_ok && prot_ok;
  endfunction

  // Check that every vertex looked up in an epoch missed exactly once in it
  // With no eviction, a vertex without a miss hit contents from before the clear that opened the epoch,
  // and a second miss is a lookup that found the clear of the next one.
  task automatic check_epoch_misses(input int number);
    if (!epoch_ref.exists(number)) return;
    foreach (epoch_ref[number][key]) begin
      int misses;
      misses = epoch_misses.exists(number) && epoch_misses[number].exists(key) ? epoch_misses[number][key] : 0;
      if (misses != 1)
        fail($sformatf("vertex %08x missed %0d times in epoch %0d, expected once", key[31:0], misses, number));
    end
  endtask

  // Record the last handshake of the old contents while an invalidate drains
  task automatic record_drain_activity();
    string port;
    port = "";
    if (tri_out_valid && tri_out_ready) port = "a triangle out";
    if (dispatch_valid && dispatch_ready) port = "a dispatch";
    if (shaded_valid && shaded_ready) port = "a shaded result";
    if ((m_axi_awvalid && m_axi_awready) || (m_axi_wvalid && m_axi_wready)) port = "a write";
    if (m_axi_bvalid && m_axi_bready) port = "a write response";
    if (port == "") return;
    drain_last_cycle = cycle;
    drain_last_port = port;
  endtask

  // End the epoch where tri_in_ready rises after an invalidate. Every triangle of the epoch was accepted
  // before it fell and must be out before the tag clear. The clear writes one set a cycle and ends before
  // the hub opens, which tri_in_ready follows after READY_LAG cycles, so it began by clear_latest. It
  // starts only once the block has drained, so it lies after the last handshake of the old contents on
  // the output and the miss path, and that handshake must come by clear_latest too.
  task automatic close_epoch();
    clear_latest[epoch] = cycle - READY_LAG - SETS;
    if (outstanding() != 0)
      fail($sformatf("%0d triangles accepted before tri_in_ready fell for the invalidate are still in flight when it rises, the oldest is triangle %0d",
                     outstanding(), window_q[0].number));
    if (epoch_last_delivery > clear_latest[epoch])
      fail($sformatf("a triangle accepted before tri_in_ready fell for the invalidate left %0d cycles before it rose, inside the %0d-cycle tag clear",
                     cycle - epoch_last_delivery, SETS));
    if (drain_last_cycle > clear_latest[epoch])
      fail($sformatf("%s of the old contents came %0d cycles before tri_in_ready rose, so the block had not drained before the %0d-cycle tag clear",
                     drain_last_port, cycle - drain_last_cycle, SETS));
    last_drain_margin = clear_latest[epoch] - drain_last_cycle;
    if (old_contents_check) check_epoch_misses(epoch);
    epoch++;
    epoch_last_delivery = -1;
    drain_last_cycle = -1;
  endtask

  // Accepted triangle
  task automatic monitor_input();
    window_t entry;
    bit new_draw;
    int lookups;
    if (tri_in_valid && !tri_in_ready) in_stall_run++;
    if (!(tri_in_valid && tri_in_ready)) return;
    in_accepted = 1'b1;
    new_draw = in_current.first || !last_draw_valid || in_current.draw != last_draw;
    if (new_draw) begin
      instance_counter++;
      seq_model = (seq_model + 1) % SEQ_MODULUS;
      instance_draw[instance_counter] = in_current.draw;
      instance_seq[instance_counter] = seq_model;
      if (seq_model == 0) begin
        if (outstanding() != 0)
          fail($sformatf("sequence wrap: triangle accepted with %0d triangles still in flight", outstanding()));
        epoch_cycle = cycle;
        note("draw sequence wrapped");
      end
    end
    last_draw_valid = 1'b1;
    last_draw = in_current.draw;

    // Triangles taken after an invalidate has held the input through the tag clear, one cycle a set, are
    // looked up after the clear. The clear lies in the last stretch with no miss outstanding before this
    // triangle, provided that no miss issued after the clear is answered before it.
    if (invalidate_watch && in_stall_run >= SETS) begin
      invalidate_watch = 1'b0;
      invalidate_drain_cycle = cycle;
      epoch_cycle = miss_quiet_since;
      close_epoch();
    end
    last_accept_cycle = cycle;
    entry.triangle = in_current;
    entry.instance_number = instance_counter;
    entry.seq = seq_model;
    entry.accept_cycle = cycle;
    entry.min_ref_cycle = epoch_cycle;
    entry.number = accepted_count;
    entry.epoch = epoch;
    window_q.push_back(entry);
    accepted_count++;
    events_tri_in++;
    if (first_accept_after_reset < 0) first_accept_after_reset = cycle;
    lookups = 1;
    if (in_current.index1 != in_current.index0) lookups++;
    if (in_current.index2 != in_current.index0 && in_current.index2 != in_current.index1) lookups++;
    events_lookups += lookups;
    lookup_count += lookups;
    if (!instance_outstanding.exists(instance_counter)) instance_outstanding[instance_counter] = 0;
    instance_outstanding[instance_counter]++;
    for (int v = 0; v < 3; v++) begin
      logic [31:0] index;
      longint key;
      index = v == 0 ? in_current.index0 : (v == 1 ? in_current.index1 : in_current.index2);
      key = vertex_key(instance_counter, index);
      if (!live_key_count.exists(key)) live_key_count[key] = 0;
      live_key_count[key]++;
    end
    if (outstanding() > max_outstanding) max_outstanding = outstanding();
    last_progress_cycle = cycle;
  endtask

  // Dispatch to the shader: attribute it to a vertex in flight
  task automatic monitor_dispatch();
    int bank;
    int entry;
    int tag;
    longint key;
    bit found;
    bit found_pending;
    shader_job_t job;
    if (prev_dispatch_stall && (!dispatch_valid || {dispatch_index, dispatch_draw, dispatch_tag} != prev_dispatch_data))
      fail("dispatch changed while stalled");
    prev_dispatch_stall = dispatch_valid && !dispatch_ready;
    prev_dispatch_data = {dispatch_index, dispatch_draw, dispatch_tag};
    if (!(dispatch_valid && dispatch_ready)) return;
    dispatch_accepted = 1'b1;
    tag = int'(dispatch_tag);
    bank = int'(dispatch_tag[7:5]);
    entry = int'(dispatch_tag[4:0]);
    dispatch_count++;
    events_misses++;
    if (stale_miss.exists({dispatch_index, dispatch_draw})) begin
      stale_dispatches++;
      fail($sformatf("dispatch of index %08x draw %02x tag %02x, a miss from before the core reset, came out after it",
                     dispatch_index, dispatch_draw, dispatch_tag));
      return;
    end
    dispatch_per_bank[bank]++;
    dispatched_index[dispatch_index] = dispatched_index.exists(dispatch_index) ? dispatched_index[dispatch_index] + 1 : 1;
    if (entry >= PENDING_ENTRIES) fail($sformatf("dispatch tag %02x names pending entry %0d", dispatch_tag, entry));
    if (tag_busy.exists(tag)) fail($sformatf("dispatch tag %02x reused before its write response", dispatch_tag));
    found = 1'b0;
    found_pending = 1'b0;
    foreach (instance_outstanding[inst]) begin
      longint candidate;
      if (found) continue;
      candidate = vertex_key(inst, dispatch_index);
      if (instance_draw[inst] != int'(dispatch_draw)) continue;
      if (!live_key_count.exists(candidate)) continue;
      if (bank_of(dispatch_index, instance_seq[inst]) != bank) continue;
      if (key_pending.exists(candidate)) begin
        found_pending = 1'b1;
        continue;
      end
      found = 1'b1;
      key = candidate;
    end
    if (!found) begin
      if (found_pending)
        fail($sformatf("index %08x draw %02x dispatched again while its miss is pending", dispatch_index, dispatch_draw));
      else
        fail($sformatf("dispatch of index %08x draw %02x tag %02x matches no vertex in flight", dispatch_index, dispatch_draw, dispatch_tag));
      key = -1;
    end
    if (found) key_pending[key] = 1'b1;
    if (found && old_contents_check) begin
      epoch_misses[epoch][key] = epoch_misses[epoch].exists(key) ? epoch_misses[epoch][key] + 1 : 1;
      if (epoch_misses[epoch][key] > 1)
        fail($sformatf("index %08x missed again in epoch %0d, so a lookup of the old contents found the clear", dispatch_index, epoch));
    end
    tag_busy[tag] = 1'b1;
    tag_key[tag] = key;
    bank_busy[bank]++;
    dispatch_cycle_of_tag[tag] = cycle;
    if (bank_busy[bank] > PENDING_ENTRIES) fail($sformatf("bank %0d has %0d misses pending", bank, bank_busy[bank]));
    job.tag = dispatch_tag;
    job.index = dispatch_index;
    job.draw = dispatch_draw;
    job.ready_cycle = cycle + shader_latency + (shader_jitter > 0 ? $urandom_range(shader_jitter) : 0);
    shader_q.push_back(job);
  endtask

  // Shaded result taken by the block
  task automatic monitor_shaded();
    shaded_t item;
    if (!(shaded_valid && shaded_ready)) return;
    shaded_accepted = 1'b1;
    item.tag = shaded_current.tag;
    item.key = tag_key.exists(int'(shaded_current.tag)) ? tag_key[int'(shaded_current.tag)] : -1;
    item.position = shaded_position;
    writer_q.push_back(item);
  endtask

  // Pair AW and W in order and record the parameter-buffer write
  task automatic pair_writes();
    aw_t aw;
    w_t w;
    shaded_t item;
    b_t response;
    int ref_number;
    bit matched;
    logic [31:0] offset;
    while (aw_q.size() > 0 && w_q.size() > 0) begin
      aw = aw_q.pop_front();
      w = w_q.pop_front();
      write_count++;
      if (aw.id != 0 || aw.len != 0 || aw.size != 3'b100 || aw.burst != 2'b01)
        fail($sformatf("write %0d: AW id %0d len %0d size %0d burst %0d", write_count, aw.id, aw.len, aw.size, aw.burst));
      if (w.strb != 16'hFFFF || !w.last) fail($sformatf("write %0d: WSTRB %04x WLAST %0d", write_count, w.strb, w.last));
      if (writer_q.size() == 0) begin
        fail($sformatf("write to %08x without a shaded result", aw.address));
        continue;
      end
      item = writer_q.pop_front();
      if (w.data !== item.position)
        fail($sformatf("write %0d carries %032x, shaded result was %032x", write_count, w.data, item.position));
      axi_memory[aw.address] = w.data;

      // Reference from the address, in allocation order
      matched = 1'b0;
      ref_number = -1;
      foreach (allowed_base[i]) begin
        offset = aw.address - allowed_base[i];
        if (matched || offset[3:0] != 0 || offset[31:28] != 0) continue;
        if (ref_expect_valid && int'(offset[27:4]) == ref_expect) begin
          matched = 1'b1;
          ref_number = ref_expect;
        end else if (ref_jump_valid && int'(offset[27:4]) == ref_jump_value) begin
          matched = 1'b1;
          ref_number = ref_jump_value;
          ref_jump_valid = 1'b0;
          ref_jump_seen = 1'b1;
        end else if (!ref_expect_valid) begin
          matched = 1'b1;
          ref_number = int'(offset[27:4]);
        end
      end
      if (!matched) begin
        fail($sformatf("write %0d: address %08x is not PB_BASE + 16 * the next reference %06x", write_count, aw.address, ref_expect));
        offset = aw.address - allowed_base[allowed_base.size() - 1];
        ref_number = int'(offset[27:4]);
      end
      if (!allowed_config(aw.address - 32'(ref_number) * 16, aw.cache, aw.prot))
        fail($sformatf("write %0d: AWCACHE %h AWPROT %h not as programmed", write_count, aw.cache, aw.prot));
      ref_expect = (ref_number + 1) & 32'hFFFFFF;
      ref_expect_valid = 1'b1;
      if (ref_key.exists(ref_number)) fail($sformatf("reference %06x allocated twice", ref_number));
      ref_key[ref_number] = item.key;
      ref_write_cycle[ref_number] = cycle;
      ref_dispatch_cycle[ref_number] = dispatch_cycle_of_tag.exists(int'(item.tag)) ? dispatch_cycle_of_tag[int'(item.tag)] : -1;
      ref_release_cycle[ref_number] = -1;
      ref_address[ref_number] = aw.address;

      // Response after the programmed delay, with errors injected on request
      response.ref_number = ref_number;
      response.tag = item.tag;
      response.key = item.key;
      response.resp = RESP_OKAY;
      if (error_every > 0 && write_count % error_every == 0)
        response.resp = (write_count / error_every) % 2 ? RESP_SLVERR : RESP_DECERR;
      response.ready_cycle = cycle + (b_delay_max > b_delay_min ? $urandom_range(b_delay_max, b_delay_min) : b_delay_min);
      b_q.push_back(response);
    end
  endtask

  task automatic monitor_axi();
    aw_t aw;
    w_t w;
    aw = '{m_axi_awaddr, m_axi_awcache, m_axi_awprot, m_axi_awid, m_axi_awlen, m_axi_awsize, m_axi_awburst};
    w = '{m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    if (prev_aw_stall && (!m_axi_awvalid || aw != prev_aw_data)) fail("AW changed while stalled");
    if (prev_w_stall && (!m_axi_wvalid || w != prev_w_data)) fail("W changed while stalled");
    prev_aw_stall = m_axi_awvalid && !m_axi_awready;
    prev_aw_data = aw;
    prev_w_stall = m_axi_wvalid && !m_axi_wready;
    prev_w_data = w;
    if (m_axi_awvalid && m_axi_awready) aw_q.push_back(aw);
    if (m_axi_wvalid && m_axi_wready) w_q.push_back(w);
    pair_writes();

    // Write response taken
    if (m_axi_bvalid && m_axi_bready) begin
      b_t response;
      b_accepted = 1'b1;
      response = b_current;
      response_count++;
      b_run = last_b_cycle == cycle - 1 ? b_run + 1 : 1;
      if (b_run > b_run_max) b_run_max = b_run;
      last_b_cycle = cycle;
      ref_release_cycle[response.ref_number] = cycle;
      if (response.key >= 0) key_pending.delete(response.key);
      round_trip_sum += cycle - dispatch_cycle_of_tag[int'(response.tag)];
      tag_busy.delete(int'(response.tag));
      tag_key.delete(int'(response.tag));
      bank_busy[response.tag[7:5]]--;
      if (response.resp != RESP_OKAY) begin
        error_response_count++;
        if (!axi_error_expected) begin
          axi_error_expected = 1'b1;
          axi_error_resp_expected = response.resp;
          axi_error_ref_expected = response.ref_number;
        end
      end
    end
  endtask

  // Triangle to the binner: positions, references and their write responses
  task automatic check_output();
    window_t entry;
    logic [31:0] indices[3];
    logic [127:0] positions[3];
    logic [23:0] refs[3];
    if (window_q.size() == 0) begin
      fail("triangle out with no triangle accepted");
      return;
    end
    entry = window_q.pop_front();
    indices[0] = entry.triangle.index0;
    indices[1] = entry.triangle.index1;
    indices[2] = entry.triangle.index2;
    positions[0] = tri_out_position0;
    positions[1] = tri_out_position1;
    positions[2] = tri_out_position2;
    refs[0] = tri_out_ref0;
    refs[1] = tri_out_ref1;
    refs[2] = tri_out_ref2;
    if (compare_expect && entry.number < 4096) begin
      if ({positions[2], positions[1], positions[0]} !== expect_positions[entry.number + 1])
        fail($sformatf("triangle %0d differs from the reference model's positions", entry.number));
    end
    for (int v = 0; v < 3; v++) begin
      longint key;
      int ref_number;
      key = vertex_key(entry.instance_number, indices[v]);
      ref_number = int'(refs[v]);
      if (positions[v] !== shade(indices[v], entry.triangle.draw))
        fail($sformatf("triangle %0d vertex %0d index %08x: position %032x, expected %032x", entry.number, v,
                       indices[v], positions[v], shade(indices[v], entry.triangle.draw)));
      if (!ref_key.exists(ref_number)) begin
        fail($sformatf("triangle %0d vertex %0d: reference %06x was never written", entry.number, v, ref_number));
        continue;
      end
      if (ref_key[ref_number] != key)
        fail($sformatf("triangle %0d vertex %0d index %08x: reference %06x belongs to another vertex", entry.number, v,
                       indices[v], ref_number));
      if (ref_release_cycle[ref_number] < 0 || ref_release_cycle[ref_number] + 1 >= out_first_valid_cycle)
        fail($sformatf("triangle %0d vertex %0d: reference %06x out before its write response", entry.number, v, ref_number));
      if (ref_dispatch_cycle[ref_number] < entry.min_ref_cycle)
        fail($sformatf("triangle %0d vertex %0d: reference %06x comes from a miss dispatched before the last clear", entry.number, v,
                       ref_number));

      // Old contents: one reference a vertex in each epoch, from a miss dispatched before the epoch's clear
      if (clear_latest.exists(entry.epoch) && ref_dispatch_cycle[ref_number] > clear_latest[entry.epoch])
        fail($sformatf("triangle %0d vertex %0d: reference %06x comes from a miss dispatched after the clear that ended its epoch",
                       entry.number, v, ref_number));
      if (old_contents_check) begin
        if (!epoch_ref.exists(entry.epoch) || !epoch_ref[entry.epoch].exists(key)) begin
          epoch_ref[entry.epoch][key] = ref_number;
          if (ref_dispatch_cycle[ref_number] <= entry.accept_cycle)
            fail($sformatf("triangle %0d vertex %0d index %08x: first lookup in its epoch took reference %06x, dispatched %0d cycles before the triangle was accepted",
                           entry.number, v, indices[v], ref_number, entry.accept_cycle - ref_dispatch_cycle[ref_number]));
        end else if (epoch_ref[entry.epoch][key] != ref_number)
          fail($sformatf("triangle %0d vertex %0d index %08x: reference %06x replaces %06x within one epoch, so it was looked up after a clear",
                         entry.number, v, indices[v], ref_number, epoch_ref[entry.epoch][key]));
      end
      if (ref_retired.exists(ref_number))
        fail($sformatf("triangle %0d vertex %0d: reference %06x of an evicted vertex used again", entry.number, v, ref_number));
      if (axi_memory[ref_address[ref_number]] !== positions[v])
        fail($sformatf("triangle %0d vertex %0d: parameter buffer at %08x differs", entry.number, v, ref_address[ref_number]));
      if (key_last_ref.exists(key) && key_last_ref[key] != ref_number) ref_retired[key_last_ref[key]] = 1'b1;
      key_last_ref[key] = ref_number;
    end
    for (int a = 0; a < 3; a++)
      for (int b = a + 1; b < 3; b++)
        if (indices[a] == indices[b] && refs[a] != refs[b])
          fail($sformatf("triangle %0d: equal indices with references %06x and %06x", entry.number, refs[a], refs[b]));
    for (int v = 0; v < 3; v++) begin
      longint key;
      key = vertex_key(entry.instance_number, indices[v]);
      live_key_count[key]--;
      if (live_key_count[key] == 0) live_key_count.delete(key);
    end
    instance_outstanding[entry.instance_number]--;
    if (instance_outstanding[entry.instance_number] == 0) instance_outstanding.delete(entry.instance_number);
    if (entry.epoch == epoch) epoch_last_delivery = cycle;
    output_count++;
    latency_sum += out_first_valid_cycle - entry.accept_cycle;
    events_tri_out++;
    output_cycles.push_back(cycle);
    last_progress_cycle = cycle;
  endtask

  task automatic monitor_output();
    logic [455:0] data;
    data = {tri_out_position2, tri_out_position1, tri_out_position0, tri_out_ref2, tri_out_ref1, tri_out_ref0};
    if (prev_out_stall && (!tri_out_valid || data != prev_out_data)) fail("triangle output changed while stalled");
    prev_out_stall = tri_out_valid && !tri_out_ready;
    prev_out_data = data;
    if (tri_out_valid && !out_waiting) begin
      out_waiting = 1'b1;
      out_first_valid_cycle = cycle;
      if (measure_latency && window_q.size() > 0) begin
        int latency;
        latency = int'(cycle - (window_q[0].accept_cycle + 1));
        latency_samples++;
        if (latency > worst_latency) worst_latency = latency;
      end
    end
    if (tri_out_valid && tri_out_ready) begin
      out_waiting = 1'b0;
      if (stale_triangle.exists({tri_out_position2, tri_out_position1, tri_out_position0})) begin
        stale_outputs++;
        fail($sformatf("triangle of indices %08x %08x %08x, accepted before the core reset, reached the binner after it",
                       tri_out_position0[31:0], tri_out_position1[31:0], tri_out_position2[31:0]));
        return;
      end
      check_output();
    end
  endtask

  // Record what was in flight as rst_n falls, by position and by vertex, so that none of it can leave later
  task automatic record_stale();
    stale_triangle.delete();
    stale_miss.delete();
    out_valid_at_reset = tri_out_valid;
    dispatch_valid_at_reset = dispatch_valid;
    foreach (window_q[i]) begin
      triangle_t t;
      t = window_q[i].triangle;
      stale_triangle[{shade(t.index2, t.draw), shade(t.index1, t.draw), shade(t.index0, t.draw)}] = 1'b1;
      stale_miss[{t.index0, t.draw}] = 1'b1;
      stale_miss[{t.index1, t.draw}] = 1'b1;
      stale_miss[{t.index2, t.draw}] = 1'b1;
    end
  endtask

  // Check the handshake outputs from the first edge after rst_n falls until the units leave reset, two
  // edges after rst_n rises
  task automatic check_reset_outputs(input string when);
    if (tri_in_ready) fail({"tri_in_ready high ", when});
    if (shaded_ready) fail({"shaded_ready high ", when});
    if (m_axi_bready) fail({"m_axi_bready high ", when});
    if (tri_out_valid) fail({"tri_out_valid high ", when});
    if (dispatch_valid) fail({"dispatch_valid high ", when});
    if (m_axi_awvalid) fail({"m_axi_awvalid high ", when});
    if (m_axi_wvalid) fail({"m_axi_wvalid high ", when});
  endtask

  task automatic monitor_core();
    if (!rst_n) begin
      cycles_in_reset++;
      if (cycles_in_reset == 1) record_stale();
      else check_reset_outputs($sformatf("%0d clk edges after rst_n fell", cycles_in_reset - 1));
      clear_core_state();
      return;
    end
    cycles_in_reset = 0;
    if (core_release_cycle >= 0 && cycle - core_release_cycle <= 2)
      check_reset_outputs($sformatf("%0d clk edges after rst_n rose, with the units still in reset", cycle - core_release_cycle));
    monitor_input();
    monitor_dispatch();
    monitor_shaded();
    monitor_axi();
    monitor_output();
    if (invalidate_watch) record_drain_activity();
    if (tri_in_valid && tri_in_ready) in_stall_run = 0;
    if (tag_busy.num() != 0) miss_quiet = 1'b0;
    else if (!miss_quiet) begin
      miss_quiet = 1'b1;
      miss_quiet_since = cycle;
    end

    // Watchdog
    if ((window_q.size() > 0 || in_presented) && cycle - last_progress_cycle > watchdog_cycles) begin
      fail($sformatf("no progress for %0d cycles: %0d triangles in flight, %0d waiting, %0d jobs in the shader, %0d responses due",
                     watchdog_cycles, window_q.size(), in_queue.size(), shader_q.size(), b_q.size()));
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  endtask

  task automatic drive_core();
    rst_n = !core_reset_request;
    if (core_reset_request) begin
      tri_in_valid = 1'b0;
      tri_out_ready = 1'b0;
      dispatch_ready = 1'b0;
      shaded_valid = 1'b0;
      m_axi_awready = 1'b0;
      m_axi_wready = 1'b0;
      m_axi_bvalid = 1'b0;
      in_presented = 1'b0;
      shaded_presented = 1'b0;
      b_presented = 1'b0;
      return;
    end

    // Assembler
    if (in_accepted) begin
      in_presented = 1'b0;
      in_accepted = 1'b0;
    end
    if (!in_presented && in_queue.size() > 0 && (in_gap_percent == 0 || $urandom_range(99) >= in_gap_percent)) begin
      in_current = in_queue.pop_front();
      in_presented = 1'b1;
    end
    tri_in_valid = in_presented;
    tri_in_first = in_presented ? in_current.first : 1'b0;
    tri_in_draw = in_current.draw;
    tri_in_index0 = in_current.index0;
    tri_in_index1 = in_current.index1;
    tri_in_index2 = in_current.index2;

    // Binner
    tri_out_ready = !out_hold_low && (out_ready_percent >= 100 || $urandom_range(99) < out_ready_percent);

    // Position shader
    dispatch_ready = !dispatch_hold_low && (dispatch_ready_percent >= 100 || $urandom_range(99) < dispatch_ready_percent);
    if (shaded_accepted) begin
      shaded_presented = 1'b0;
      shaded_accepted = 1'b0;
    end
    if (!shaded_presented) begin
      int ready_jobs[$];
      foreach (shader_q[i])
        if (shader_q[i].ready_cycle <= cycle && !shader_hold_index.exists(shader_q[i].index)) ready_jobs.push_back(i);
      if (ready_jobs.size() > 0) begin
        int pick;
        pick = shader_shuffle ? ready_jobs[$urandom_range(ready_jobs.size() - 1)] : ready_jobs[0];
        shaded_current = shader_q[pick];
        shader_q.delete(pick);
        shaded_presented = 1'b1;
      end
    end
    shaded_valid = shaded_presented;
    shaded_tag = shaded_current.tag;
    shaded_position = shaded_presented ? shade(shaded_current.index, shaded_current.draw) : '0;

    // AXI slave
    m_axi_awready = aw_ready_percent >= 100 || $urandom_range(99) < aw_ready_percent;
    m_axi_wready = w_ready_percent >= 100 || $urandom_range(99) < w_ready_percent;
    if (b_accepted) begin
      b_presented = 1'b0;
      b_accepted = 1'b0;
    end
    if (!b_presented && !b_hold && b_q.size() > 0 && b_q[0].ready_cycle <= cycle) begin
      b_current = b_q.pop_front();
      b_presented = 1'b1;
    end
    m_axi_bvalid = b_presented;
    m_axi_bresp = b_presented ? b_current.resp : RESP_OKAY;
    m_axi_bid = '0;
  endtask

  initial begin : core_partners
    void'(seed_process());
    forever begin
      @(negedge clk);
      cycle++;
      if (!core_reset_request && !rst_n) begin
        core_release_cycle = cycle;
        first_accept_after_reset = -1;
      end
      drive_core();
      monitor_core();
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master on hclk, pipelined, driven and sampled at the falling edge as the core-clock partners

  typedef struct packed {
    logic write;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] wdata;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  ahb_request_t ahb_address_request;
  ahb_request_t ahb_data_request;
  bit ahb_address_valid = 1'b0;
  bit ahb_data_valid = 1'b0;
  bit ahb_address_taken = 1'b0;
  bit ahb_data_done = 1'b0;
  bit ahb_error_first = 1'b0;
  bit ahb_cancel = 1'b0;
  logic [32:0] ahb_results[$];
  int ahb_issued = 0;
  int hcycles_in_reset = 0;

  initial begin : ahb_master
    forever begin
      @(negedge hclk);
      hcycle++;

      // Drive for the next edge; a release and a new address phase can go out together
      hresetn = !fabric_reset_request;
      if (fabric_reset_request) begin
        ahb_address_valid = 1'b0;
        ahb_data_valid = 1'b0;
      end else begin
        if (ahb_data_done) ahb_data_valid = 1'b0;
        if (ahb_address_taken) begin
          ahb_data_request = ahb_address_request;
          ahb_data_valid = 1'b1;
          ahb_address_valid = 1'b0;
        end
        if (ahb_cancel && ahb_address_valid) begin
          ahb_queue.push_front(ahb_address_request);
          ahb_address_valid = 1'b0;
        end
        if (!ahb_address_valid && !ahb_cancel && ahb_queue.size() > 0) begin
          ahb_address_request = ahb_queue.pop_front();
          ahb_address_valid = 1'b1;
        end
      end
      ahb_hsel = ahb_address_valid;
      ahb_htrans = ahb_address_valid ? 2'b10 : 2'b00;
      ahb_haddr = ahb_address_request.address;
      ahb_hwrite = ahb_address_request.write;
      ahb_hsize = ahb_address_request.size;
      ahb_hwdata = ahb_data_valid ? ahb_data_request.wdata : 32'h0;

      // Sample what the next edge completes, after ahb_hreadyout has followed hresetn
      #(HCLK_HALF_NS / 4.0);
      ahb_address_taken = 1'b0;
      ahb_data_done = 1'b0;
      ahb_cancel = 1'b0;
      if (!hresetn) begin
        hcycles_in_reset++;
        if (hcycles_in_reset >= 2 && (!ahb_hreadyout || ahb_hresp)) fail("AHB slave not idle and OKAY in fabric reset");
        ahb_error_first = 1'b0;
      end else begin
        hcycles_in_reset = 0;
        if (ahb_data_valid) begin
          if (ahb_hreadyout) begin
            if (ahb_hresp && !ahb_error_first) fail("AHB ERROR response without its first cycle");
            if (!ahb_hresp && ahb_error_first) fail("AHB ERROR response dropped in its second cycle");
            ahb_results.push_back({ahb_hresp, ahb_hrdata});
            ahb_data_done = 1'b1;
            ahb_error_first = 1'b0;
          end else if (ahb_hresp) begin
            ahb_error_first = 1'b1;
            ahb_cancel = 1'b1;
          end
        end else if (ahb_hresp) begin
          fail("ahb_hresp high with no transfer in its data phase");
        end
        ahb_address_taken = ahb_address_valid && ahb_hreadyout;
      end
    end
  end

  // Issue one transfer and wait for its data phase
  task automatic ahb_transfer(input logic write, input logic [2:0] size, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic resp);
    int number;
    number = ahb_issued;
    ahb_issued++;
    ahb_queue.push_back('{write, size, address, wdata});
    for (int wait_count = 0; ahb_results.size() <= number; wait_count++) begin
      if (wait_count == 2000) begin
        fail($sformatf("AHB transfer to %03x did not complete", address));
        finish_run();
      end
      @(posedge hclk);
    end
    {resp, rdata} = ahb_results[number];
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic resp;
    ahb_transfer(1'b1, 3'b010, address, data, rdata, resp);
    if (resp) fail($sformatf("AHB write to %03x got ERROR", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic resp;
    ahb_transfer(1'b0, 3'b010, address, 32'h0, data, resp);
    if (resp) fail($sformatf("AHB read of %03x got ERROR", address));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, data, expected));
  endtask

  // Poll a register until (value & mask) == expected
  task automatic ahb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input int attempts, input string what);
    logic [31:0] data;
    for (int i = 0; i < attempts; i++) begin
      ahb_read(address, data);
      if ((data & mask) == expected) return;
      repeat (8) @(posedge hclk);
    end
    fail($sformatf("%s: register %03x reads %08x, waited for %08x under mask %08x", what, address, data, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // JTAG TAP driver: TMS and TDI change after the falling edge, TDO is sampled while TCK is high

  task automatic tap_cycle(input bit tms_value, input bit tdi_value, output bit tdo_value);
    if (!tck_running) fail("TAP access with TCK stopped");
    @(negedge tck);
    #1;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    #5;
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    for (int i = 0; i < 6; i++) tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle, shift an instruction and return to Run-Test/Idle
  task automatic tap_shift_ir(input logic [TAP_IR_LENGTH-1:0] code, output logic [TAP_IR_LENGTH-1:0] captured);
    bit out_bit;
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    for (int i = 0; i < TAP_IR_LENGTH; i++) begin
      tap_cycle(i == TAP_IR_LENGTH - 1, code[i], out_bit);
      captured[i] = out_bit;
    end
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
  endtask

  // From Run-Test/Idle, shift length bits of a data register and return to Run-Test/Idle
  task automatic tap_shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    bit out_bit;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
  endtask

  // As tap_shift_dr, with a stop in Pause-DR after the first bits
  task automatic tap_shift_dr_paused(input logic [63:0] data_in, input int length, input int first_bits,
                                     output logic [63:0] data_out);
    bit out_bit;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    for (int i = 0; i < first_bits; i++) begin
      tap_cycle(i == first_bits - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_cycle(1'b0, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    for (int i = first_bits; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
  endtask

  // From Run-Test/Idle, shift an instruction with a stop in Pause-IR after the first bits, and leave
  // Exit2-IR either for Shift-IR or straight for Update-IR
  task automatic tap_shift_ir_paused(input logic [TAP_IR_LENGTH-1:0] code, input int first_bits);
    bit out_bit;
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    for (int i = 0; i < first_bits; i++) tap_cycle(i == first_bits - 1, code[i], out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    tap_cycle(1'b1, 1'b0, out_bit);
    if (first_bits < TAP_IR_LENGTH) begin
      tap_cycle(1'b0, 1'b0, out_bit);
      for (int i = first_bits; i < TAP_IR_LENGTH; i++) tap_cycle(i == TAP_IR_LENGTH - 1, code[i], out_bit);
    end
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
  endtask

  // From Run-Test/Idle, pass Capture-IR and Capture-DR straight to their Exit1 states and update both
  task automatic tap_skip_shifts();
    bit out_bit;
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
  endtask

  task automatic tap_instruction(input logic [TAP_IR_LENGTH-1:0] code);
    logic [TAP_IR_LENGTH-1:0] captured;
    tap_shift_ir(code, captured);
    if (captured[1:0] != 2'b01) fail($sformatf("Capture-IR loaded %b, expected 01 in its low bits", captured));
  endtask

  task automatic tap_check_idcode(input string what);
    logic [63:0] data;
    tap_shift_dr(64'h0, 32, data);
    if (data[0] != 1'b1 || data[31:0] != TAP_IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %08x, expected %08x", what, data[31:0], TAP_IDCODE_VALUE));
  endtask

  task automatic tap_bist_status(output logic [63:0] status);
    tap_instruction(TAP_MBIST_STATUS);
    tap_shift_dr(64'h0, MBIST_STATUS_LENGTH, status);
  endtask

  task automatic tap_bist_start(input bit solid_only = 1'b0);
    logic [63:0] unused;
    tap_instruction(TAP_MBIST_CTRL);
    tap_shift_dr((64'(1) << MBIST_CTRL_START) | (64'(solid_only) << MBIST_CTRL_SKIP_CHECKERBOARD), MBIST_CTRL_LENGTH, unused);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus helpers

  logic [31:0] pb_base = 32'h4000_0000;
  logic [31:0] ctrl_value = 32'h0000_0271;

  function automatic triangle_t make_triangle(input logic [31:0] i0, input logic [31:0] i1, input logic [31:0] i2,
                                              input logic [7:0] draw, input bit first);
    triangle_t t;
    t.first = first;
    t.draw = draw;
    t.index0 = i0;
    t.index1 = i1;
    t.index2 = i2;
    return t;
  endfunction

  task automatic send(input logic [31:0] i0, input logic [31:0] i1, input logic [31:0] i2, input logic [7:0] draw,
                      input bit first = 1'b0);
    in_queue.push_back(make_triangle(i0, i1, i2, draw, first));
  endtask

  // Draw sequence that the next new draw takes, once every queued triangle is accepted
  function automatic int next_seq();
    return (seq_model + 1) % SEQ_MODULUS;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit core_quiet();
    return in_queue.size() == 0 && !in_presented && window_q.size() == 0 && shader_q.size() == 0 && !shaded_presented
           && writer_q.size() == 0 && b_q.size() == 0 && !b_presented && aw_q.size() == 0 && w_q.size() == 0;
  endfunction

  task automatic wait_quiet(input string what);
    longint start;
    start = cycle;
    while (!core_quiet()) begin
      @(negedge clk);
      if (cycle - start > 100000) begin
        fail($sformatf("%s: traffic did not drain", what));
        finish_run();
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_input_sent();
    while (in_queue.size() > 0 || in_presented) @(negedge clk);
  endtask

  // Program the configuration and wait until the core has it
  task automatic configure(input logic [31:0] base_value, input logic [31:0] ctrl);
    pb_base = base_value;
    ctrl_value = ctrl;
    allowed_base.push_back(base_value);
    allowed_cache.push_back(ctrl[7:4]);
    allowed_prot.push_back(ctrl[10:8]);
    ahb_write(REG_PB_BASE, base_value);
    ahb_write(REG_CTRL, ctrl);
    settle_configuration();
  endtask

  // Wait for a configuration transfer, then allow only the programmed values
  task automatic settle_configuration();
    ahb_poll(REG_STATUS, 32'h1 << STATUS_CFG_VALID, 32'h1 << STATUS_CFG_VALID, 100, "configuration landed");
    repeat (60) @(posedge hclk);
    allowed_base.delete();
    allowed_cache.delete();
    allowed_prot.delete();
    allowed_base.push_back(pb_base);
    allowed_cache.push_back(ctrl_value[7:4]);
    allowed_prot.push_back(ctrl_value[10:8]);
  endtask

  // Reset every domain with TCK stopped, then program the block
  task automatic start_block();
    tck_running = 1'b0;
    core_reset_request = 1'b1;
    fabric_reset_request = 1'b1;
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    #20;
    fabric_reset_request = 1'b0;
    core_reset_request = 1'b0;
    repeat (4) @(posedge hclk);
    ahb_expect(REG_ID, ID_VALUE, "ID after reset");
    configure(32'h4000_0000, 32'h0000_0271);
  endtask

  task automatic check_counters(input string what);
    ahb_poll(REG_EVT_TRI_IN, 32'hFFFF_FFFF, events_tri_in, 60, {what, ": EVT_TRI_IN"});
    ahb_poll(REG_EVT_TRI_OUT, 32'hFFFF_FFFF, events_tri_out, 60, {what, ": EVT_TRI_OUT"});
    ahb_poll(REG_EVT_LOOKUPS, 32'hFFFF_FFFF, events_lookups, 60, {what, ": EVT_LOOKUPS"});
    ahb_poll(REG_EVT_MISSES, 32'hFFFF_FFFF, events_misses, 60, {what, ": EVT_MISSES"});

    // Read them again over later status transfers: a quiet block's counters hold their values
    repeat (2) begin
      repeat (16) @(posedge hclk);
      ahb_expect(REG_EVT_TRI_IN, events_tri_in, {what, ": EVT_TRI_IN held"});
      ahb_expect(REG_EVT_TRI_OUT, events_tri_out, {what, ": EVT_TRI_OUT held"});
      ahb_expect(REG_EVT_LOOKUPS, events_lookups, {what, ": EVT_LOOKUPS held"});
      ahb_expect(REG_EVT_MISSES, events_misses, {what, ": EVT_MISSES held"});
    end
  endtask

  // Random triangles from a pool of indices, with equal indices in any position
  task automatic send_random(input logic [31:0] pool[$], input int count, input logic [7:0] draw, input int equal_percent);
    for (int n = 0; n < count; n++) begin
      logic [31:0] i0, i1, i2;
      i0 = pool[$urandom_range(pool.size() - 1)];
      i1 = pool[$urandom_range(pool.size() - 1)];
      i2 = pool[$urandom_range(pool.size() - 1)];
      if ($urandom_range(99) < equal_percent) begin
        case ($urandom_range(3))
          0: i1 = i0;
          1: i2 = i0;
          2: i2 = i1;
          default: begin
            i1 = i0;
            i2 = i0;
          end
        endcase
      end
      send(i0, i1, i2, draw);
    end
  endtask

  // Indices of one draw that land in the given bank, one per set from first_set
  function automatic void bank_pool(ref logic [31:0] pool[$], input int bank, input int first_set, input int count,
                                    input int tag, input int seq);
    for (int s = 0; s < count; s++) pool.push_back(index_for(bank, (first_set + s) % SETS, 23'(tag), seq));
  endfunction

  // Lookups of each bank in order, sent as triangles that take three banks in turn
  logic [31:0] lanes[BANKS][$];

  task automatic send_lanes(input logic [7:0] draw, input bit first);
    logic [31:0] order[$];
    int longest;
    longest = 0;
    for (int b = 0; b < BANKS; b++) if (lanes[b].size() > longest) longest = lanes[b].size();
    for (int i = 0; i < longest; i++)
      for (int b = 0; b < BANKS; b++)
        if (i < lanes[b].size()) order.push_back(lanes[b][i]);

    // Pad the last triangle with an equal index, which adds no lookup
    for (int n = 0; n < order.size(); n += 3) begin
      logic [31:0] i1, i2;
      i1 = n + 1 < order.size() ? order[n + 1] : order[n];
      i2 = n + 2 < order.size() ? order[n + 2] : i1;
      send(order[n], i1, i2, draw, first && n == 0);
    end
    for (int b = 0; b < BANKS; b++) lanes[b].delete();
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Run workload: two draws of a grid mesh indexed from 0, 40-cycle shader, AXI responses after 20 to 30
  // cycles. Prints FIGURE triangles_per_cycle over the steady window (limit 0.85) and checks every output
  // against the reference model's case files. Covers R13 with the multi-draw runs.
  task automatic run_workload();
    logic [127:0] triangles[0:4095];
    logic [383:0] summary;
    int count;
    int fewest;
    int most;
    int window_first;
    real rate;
    longint start_cycle;
    for (int i = 0; i < 4096; i++) triangles[i] = '0;
    $readmemh("tests/cases/workload_triangles.hex", triangles);
    $readmemh("tests/cases/workload_expect.hex", expect_positions);
    summary = expect_positions[0];
    count = int'(summary[127:96]);
    fewest = int'(summary[95:64]);
    most = int'(summary[63:32]);
    if (count <= 0 || count > 4095 || triangles[count][119:112] != 8'h80) begin
      fail("workload case files missing or inconsistent");
      return;
    end
    note($sformatf("%0d triangles, %0d distinct vertices", count, fewest));
    if (shade(32'd900, 8'd7) !== 128'hf8f8fb7c_2d7b9590_075a5a59_00000384) fail("shader function differs from the reference model");
    compare_expect = 1'b1;
    start_block();
    shader_latency = 40;
    b_delay_min = 20;
    b_delay_max = 30;
    start_cycle = cycle;
    for (int i = 0; i < count; i++)
      in_queue.push_back(make_triangle(triangles[i][31:0], triangles[i][63:32], triangles[i][95:64], triangles[i][111:104],
                                       triangles[i][112]));
    begin
      int next_report;
      next_report = 600;
      while (output_count < count) begin
        @(negedge clk);
        if (output_count >= next_report) begin
          note($sformatf("%0d triangles out", output_count));
          next_report += 600;
        end
      end
    end
    window_first = 300;
    rate = real'(count - 1 - window_first) / real'(output_cycles[count - 1] - output_cycles[window_first]);
    $display("FIGURE triangles_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", output_cycles[count - 1] - start_cycle);
    $display("FIGURE steady_start_ns %0.1f", real'(output_cycles[window_first]) * clk_period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(output_cycles[count - 1]) * clk_period_ns);
    $display("FIGURE dispatches %0d", dispatch_count);
    note($sformatf("mean triangle latency %0.1f cycles, mean miss from dispatch to write response %0.1f cycles",
                   real'(latency_sum) / count, real'(round_trip_sum) / (dispatch_count > 0 ? dispatch_count : 1)));
    if (rate < 0.85) fail($sformatf("sustained rate %0.3f triangles per cycle, below 0.85", rate));
    if (dispatch_count < fewest || dispatch_count > most)
      fail($sformatf("%0d dispatches, the reference model allows %0d to %0d", dispatch_count, fewest, most));
    wait_quiet("workload");
    check_counters("workload");
  endtask

  // Send one triangle and wait until it has left
  task automatic send_alone(input logic [31:0] i0, input logic [31:0] i1, input logic [31:0] i2);
    int target;
    target = output_count + 1;
    send(i0, i1, i2, 8'h31);
    while (output_count < target) @(negedge clk);
    @(negedge clk);
  endtask

  // Run latency: worst all-hit latency from the acceptance edge to tri_out_valid over all 512 bank
  // patterns, equal indices in every position and three indices in one set, one triangle in flight at a
  // time. Prints FIGURE hit_latency_cycles (limit 13). Covers R4, and R12 because every hit reads its data.
  task automatic run_latency();
    logic [31:0] idx[8][5];
    int seq;
    int patterns;
    start_block();
    shader_latency = 8;
    b_delay_min = 2;
    b_delay_max = 2;
    seq = 1;

    // Warm five indices in each bank: sets 0, 1, 2 with tag 1 and set 0 with tags 2 and 3
    for (int b = 0; b < 8; b++) begin
      idx[b][0] = index_for(b, 0, 23'd1, seq);
      idx[b][1] = index_for(b, 1, 23'd1, seq);
      idx[b][2] = index_for(b, 2, 23'd1, seq);
      idx[b][3] = index_for(b, 0, 23'd2, seq);
      idx[b][4] = index_for(b, 0, 23'd3, seq);
    end
    send(idx[0][0], idx[0][1], idx[0][2], 8'h31, 1'b1);
    for (int b = 0; b < 8; b++) begin
      send(idx[b][0], idx[b][1], idx[b][2], 8'h31);
      send(idx[b][3], idx[b][4], idx[b][0], 8'h31);
    end
    wait_quiet("warm-up");
    note($sformatf("warm-up done, %0d dispatches", dispatch_count));

    // Each bank pattern alone, with no other triangle in flight
    measure_latency = 1'b1;
    patterns = 0;
    begin
      int dispatches_before;
      dispatches_before = dispatch_count;
      for (int b0 = 0; b0 < 8; b0++)
        for (int b1 = 0; b1 < 8; b1++)
          for (int b2 = 0; b2 < 8; b2++) begin
            send_alone(idx[b0][0], idx[b1][1], idx[b2][2]);
            patterns++;
          end
      note($sformatf("%0d bank patterns, worst %0d cycles", patterns, worst_latency));
      for (int b = 0; b < 8; b++) begin
        int c;
        c = (b + 1) % 8;
        send_alone(idx[b][0], idx[b][3], idx[b][4]);
        send_alone(idx[b][0], idx[b][0], idx[b][0]);
        send_alone(idx[b][0], idx[b][0], idx[b][1]);
        send_alone(idx[b][0], idx[b][1], idx[b][0]);
        send_alone(idx[b][1], idx[b][0], idx[b][0]);
        send_alone(idx[b][0], idx[b][0], idx[c][1]);
        send_alone(idx[b][0], idx[c][1], idx[b][0]);
        send_alone(idx[c][1], idx[b][0], idx[b][0]);
        send_alone(idx[b][0], idx[b][1], idx[b][1]);
        patterns += 9;
      end
      if (dispatch_count != dispatches_before) fail($sformatf("%0d dispatches for triangles that should all hit", dispatch_count - dispatches_before));
    end
    measure_latency = 1'b0;
    note($sformatf("%0d patterns measured", latency_samples));
    $display("FIGURE hit_latency_cycles %0d", worst_latency);
    if (worst_latency > 13) fail($sformatf("all-hit latency %0d cycles, above 13", worst_latency));
    if (latency_samples != patterns) fail($sformatf("%0d latencies for %0d patterns", latency_samples, patterns));

    // Back-to-back hits in three banks, for the hit path's throughput
    begin
      longint start;
      int first_out;
      first_out = output_count;
      for (int n = 0; n < 200; n++) send(idx[n % 8][0], idx[(n + 3) % 8][1], idx[(n + 5) % 8][2], 8'h31);
      while (output_count < first_out + 20) @(negedge clk);
      start = cycle;
      while (output_count < first_out + 200) @(negedge clk);
      $display("FIGURE hit_triangles_per_cycle %0.3f", 180.0 / real'(cycle - start));
    end
  endtask

  // Run eviction: twelve vertices of one set and sixteen of two sets under a stalling binner and a
  // shuffling shader, so that victims are chosen while other ways are held by triangles in flight, then a
  // sweep of the in-flight counts of every set and way. Covers R14 by function, with no way overwritten
  // while in use and every way evicted once its count is back at zero.
  task automatic run_eviction();
    logic [31:0] one_set[$];
    logic [31:0] two_sets[$];
    start_block();
    shader_latency = 40;
    shader_jitter = 20;
    shader_shuffle = 1'b1;
    b_delay_min = 5;
    b_delay_max = 40;

    // Twelve vertices of one set: at most four cached, every other lookup evicts
    for (int t = 1; t <= 12; t++) one_set.push_back(index_for(3, 17, 23'(t), 1));
    send(one_set[0], one_set[1], one_set[2], 8'h51, 1'b1);
    out_ready_percent = 40;
    send_random(one_set, 50, 8'h51, 20);
    wait_input_sent();
    note($sformatf("one set: %0d triangles out, %0d dispatches", output_count, dispatch_count));

    // Binner stalls while the window holds cached ways
    out_hold_low = 1'b1;
    send_random(one_set, 40, 8'h51, 10);
    wait_cycles(400);
    out_hold_low = 1'b0;
    wait_input_sent();
    note($sformatf("binner stall: %0d in flight at most", max_outstanding));

    // Two sets in two banks and a wide pool, shader results shuffled
    for (int t = 1; t <= 8; t++) two_sets.push_back(index_for(5, 40, 23'(t + 100), 1));
    for (int t = 1; t <= 8; t++) two_sets.push_back(index_for(6, 40, 23'(t + 100), 1));
    out_ready_percent = 70;
    send_random(two_sets, 100, 8'h51, 15);
    wait_quiet("eviction");
    out_ready_percent = 100;
    note($sformatf("%0d triangles, %0d dispatches, %0d lookups", output_count, dispatch_count, lookup_count));
    if (dispatch_count <= 12) fail("no eviction happened");
    count_sweep();
  endtask

  // Count sweep of every set and way of every bank
  localparam int DEEP_LOOKUPS = 7;
  localparam int SHALLOW_LOOKUPS = 3;
  localparam int HELD_SETS = SETS / BANKS;
  localparam int BINNER_FILLERS = 10;
  localparam int BINNER_FIRST = 2 * WAYS + 1;

  int sweep_seq;
  int blocker_count = 0;

  // Bank b takes its deep counts and its held sets in the sets b, b + 8, ..., b + 56, so each set and
  // way of the bank's logic gets them in one of the eight instances
  function automatic int held_set(input int bank, input int k);
    return bank + BANKS * k;
  endfunction

  function automatic logic [31:0] sweep_vertex(input int bank, input int set, input int number);
    return index_for(bank, set, 23'(32'h0C_0000 + number), sweep_seq);
  endfunction

  // New vertex in a set outside the bank's held sets, whose miss holds back the bank's later results
  function automatic logic [31:0] blocker(input int bank);
    blocker_count++;
    return index_for(bank, (bank + 1) % BANKS, 23'(32'h0D_0000 + blocker_count), sweep_seq);
  endfunction

  // Let a number of write responses through, then hold the rest again
  task automatic release_responses(input int count);
    int target;
    target = response_count + count;
    b_hold = 1'b0;
    wait (response_count >= target);
    b_hold = 1'b1;
  endtask

  // Hold all four ways of set k in every bank behind a held binner while a new vertex waits
  // Lookups of a vertex in another set first take the output stage and the return buffers, so the
  // results of four new vertices of set k stay in the bank's result queue once their misses are
  // answered. The fifth vertex finds every way pending or in use, and it retries after each release
  // of the four, by which time its own failed compare has passed over the counts of the set.
  task automatic hold_set_behind_binner(input int k, input logic [31:0] fillers[BANKS]);
    int dispatches_before;
    int responses_before;
    longint start;
    logic [31:0] newcomers[BANKS];
    dispatches_before = dispatch_count;
    responses_before = response_count;
    dispatched_index.delete();
    out_hold_low = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < BINNER_FILLERS; n++) lanes[b].push_back(fillers[b]);
      for (int v = 0; v < WAYS; v++) lanes[b].push_back(sweep_vertex(b, k, BINNER_FIRST + v));
      newcomers[b] = sweep_vertex(b, k, BINNER_FIRST + WAYS);
      lanes[b].push_back(newcomers[b]);
    end
    send_lanes(8'h52, 1'b0);
    wait_input_sent();
    start = cycle;
    wait_dispatches(dispatches_before + WAYS * BANKS, 400);
    while (response_count < responses_before + WAYS * BANKS && cycle - start < 400) @(negedge clk);
    wait_cycles(8);
    for (int b = 0; b < BANKS; b++)
      if (dispatched_index.exists(newcomers[b]))
        fail($sformatf("count sweep: bank %0d set %0d evicted a way with a result held behind the binner", b, k));
    if (dispatch_count - dispatches_before != WAYS * BANKS)
      fail($sformatf("count sweep: %0d dispatches with the binner held in set %0d, expected %0d", dispatch_count - dispatches_before,
                     k, WAYS * BANKS));
    out_hold_low = 1'b0;
    wait_quiet("count sweep behind the binner");
    if (dispatch_count - dispatches_before != (WAYS + 1) * BANKS)
      fail($sformatf("count sweep: %0d dispatches in set %0d, expected %0d", dispatch_count - dispatches_before, k, (WAYS + 1) * BANKS));
  endtask

  task automatic wait_dispatches(input int target, input int limit);
    longint start;
    start = cycle;
    while (dispatch_count < target && cycle - start < limit) @(negedge clk);
  endtask

  // Send four vertices to every set of every bank, each looked up several times behind its own miss
  // and interleaved with the other three, and check that each misses exactly once
  task automatic sweep_fill(input int first_number, input int deep_lookups, input string what);
    int dispatches_before;
    dispatches_before = dispatch_count;
    dispatched_index.delete();
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SETS; s++)
        for (int rep = 0; rep < (s % BANKS == b ? deep_lookups : SHALLOW_LOOKUPS); rep++)
          for (int v = 0; v < WAYS; v++) lanes[b].push_back(sweep_vertex(b, s, first_number + v));
    send_lanes(8'h52, first_number == 0);
    wait_quiet({"count sweep ", what});
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SETS; s++)
        for (int v = 0; v < WAYS; v++) begin
          logic [31:0] index;
          int misses;
          index = sweep_vertex(b, s, first_number + v);
          misses = dispatched_index.exists(index) ? dispatched_index[index] : 0;
          if (misses != 1) fail($sformatf("count sweep %s: vertex %0d of bank %0d set %0d missed %0d times, expected once", what, v, b, s, misses));
        end
    note($sformatf("count sweep %s: %0d vertices, %0d dispatches", what, BANKS * SETS * WAYS, dispatch_count - dispatches_before));
  endtask

  task automatic count_sweep();
    int dispatches_before;
    logic [31:0] first_blockers[BANKS];
    logic [31:0] second_blockers[BANKS];
    logic [31:0] retry_misses[BANKS];
    logic [31:0] newcomers[BANKS];
    logic [31:0] binner_fillers[BANKS];
    wait_quiet("before the count sweep");
    sweep_seq = next_seq();
    shader_jitter = 0;
    shader_shuffle = 1'b0;
    shader_latency = 60;
    b_delay_min = 20;
    b_delay_max = 30;

    // Fill every way, with seven lookups of each vertex in flight in the held sets and three elsewhere
    sweep_fill(0, DEEP_LOOKUPS, "fill");

    // Replace all four residents of every set
    // The new vertices must take every way, so a count that did not return to zero leaves one of them
    // without a victim until another new vertex is evicted, which then misses again on its next lookup.
    shader_latency = 4;
    b_delay_min = 1;
    b_delay_max = 2;
    sweep_fill(WAYS, SHALLOW_LOOKUPS, "replacement");

    // Hold all four ways of one set in each bank while a new vertex waits
    // Each way first has one result behind a first blocking miss and more behind a second. The shader
    // returns the first miss only once every lookup has reached its bank, so each count steps down from
    // two or more. A third miss, returned later, makes the new vertex retry once the counts have settled.
    // Once the second miss returns, the way with one held result drains first and the new vertex
    // replaces it.
    for (int k = 0; k < HELD_SETS; k++) begin
      dispatches_before = dispatch_count;
      dispatched_index.delete();
      for (int b = 0; b < BANKS; b++) begin
        logic [31:0] held[WAYS];
        for (int v = 0; v < WAYS; v++) held[v] = sweep_vertex(b, held_set(b, k), WAYS + v);
        first_blockers[b] = blocker(b);
        second_blockers[b] = blocker(b);
        retry_misses[b] = blocker(b);
        newcomers[b] = sweep_vertex(b, held_set(b, k), 2 * WAYS);
        shader_hold_index[first_blockers[b]] = 1'b1;
        shader_hold_index[second_blockers[b]] = 1'b1;
        shader_hold_index[retry_misses[b]] = 1'b1;
        lanes[b].push_back(first_blockers[b]);
        for (int v = 0; v < WAYS; v++) lanes[b].push_back(held[v]);
        lanes[b].push_back(second_blockers[b]);
        for (int v = 0; v < WAYS; v++) lanes[b].push_back(held[v]);
        for (int rep = 0; rep < 2; rep++)
          for (int v = 1; v < WAYS; v++) lanes[b].push_back(held[v]);
        lanes[b].push_back(retry_misses[b]);
        lanes[b].push_back(newcomers[b]);
      end
      send_lanes(8'h52, 1'b0);
      wait_input_sent();
      wait_dispatches(dispatches_before + 3 * BANKS, 400);
      wait_cycles(30);
      for (int b = 0; b < BANKS; b++) shader_hold_index.delete(first_blockers[b]);
      wait_cycles(40);
      for (int b = 0; b < BANKS; b++) shader_hold_index.delete(retry_misses[b]);
      wait_cycles(60);
      for (int b = 0; b < BANKS; b++)
        if (dispatched_index.exists(newcomers[b]))
          fail($sformatf("count sweep: bank %0d set %0d evicted a way whose results were still in flight", b, held_set(b, k)));
      if (dispatch_count - dispatches_before != 3 * BANKS)
        fail($sformatf("count sweep: %0d dispatches with every way of a set held, expected %0d", dispatch_count - dispatches_before, 3 * BANKS));
      for (int b = 0; b < BANKS; b++) shader_hold_index.delete(second_blockers[b]);
      wait_quiet("count sweep with every way held");
      note($sformatf("count sweep: sets %0d to %0d held full while a new vertex waited", held_set(0, k), held_set(BANKS - 1, k)));
    end

    // Hold every set of every bank behind the binner in turn
    // The first round takes its fillers from the new vertex of a held set, and each later round from
    // the new vertex of the round before, which is the last vertex to have entered its set.
    for (int b = 0; b < BANKS; b++) binner_fillers[b] = sweep_vertex(b, held_set(b, 1), 2 * WAYS);
    for (int k = 0; k < SETS; k++) begin
      hold_set_behind_binner(k, binner_fillers);
      for (int b = 0; b < BANKS; b++) binner_fillers[b] = sweep_vertex(b, k, BINNER_FIRST + WAYS);
      if (k % 16 == 15) note($sformatf("count sweep: sets %0d to %0d held behind the binner in every bank", k - 15, k));
    end
  endtask

  // Run exhaustion: five draws on index 0, five misses into one set with four pending ways, every pending
  // entry of every bank taken on a stream without reuse while responses are held, and a full result queue
  // behind a waiting miss. Covers R1. Two cases hang a bank that reissues a waiting lookup only after a release:
  // a result queue filled by hits alone behind a held binner, released with no miss outstanding in that
  // bank, and every pending entry of one bank taken behind a held binner with one more miss waiting while
  // all of their releases are done. In both only a result leaving can restart the waiting lookup.
  task automatic run_exhaustion();
    logic [31:0] same_set[$];
    logic [31:0] behind[2];
    int dispatches_before;
    int held;
    logic [31:0] pool[$];
    logic [31:0] hits[$];
    logic [31:0] resident[$];
    logic [31:0] fresh[$];
    start_block();
    shader_latency = 40;
    b_delay_min = 5;
    b_delay_max = 10;

    // Five draws that all use index 0
    for (int d = 0; d < 5; d++) send(0, 0, 0, 8'(8'h60 + d), 1'b1);
    wait_quiet("five draws on index 0");
    if (dispatch_count != 5) fail($sformatf("five draws on index 0 made %0d dispatches", dispatch_count));

    // Five draws whose index lands in one set: the fifth miss finds four pending ways, and two misses in
    // other sets of its triangle follow it into the replay queue
    b_hold = 1'b1;
    dispatches_before = dispatch_per_bank[2];
    for (int d = 0; d < 5; d++) begin
      int seq;
      seq = next_seq() + d;
      same_set.push_back(index_for(2, 9, 23'd5, seq));
      if (d < 4) begin
        send(same_set[d], same_set[d], same_set[d], 8'(8'h70 + d), 1'b1);
      end else begin
        behind[0] = index_for(2, 40, 23'd6, seq);
        behind[1] = index_for(2, 41, 23'd6, seq);
        send(same_set[d], behind[0], behind[1], 8'(8'h70 + d), 1'b1);
      end
    end
    wait_cycles(400);
    held = dispatch_per_bank[2] - dispatches_before;
    note($sformatf("with responses held, %0d of five misses into one set dispatched", held));
    if (held != 4) fail($sformatf("%0d misses dispatched into one set of four pending ways", held));

    // Answer the first write alone: once its way is free the fifth miss takes it, and the queue must
    // reissue both misses behind it at once rather than wait for another release or result
    release_responses(1);
    begin
      longint start;
      longint fifth_cycle;
      start = cycle;
      while (!dispatched_index.exists(same_set[4]) && cycle - start < 400) @(negedge clk);
      fifth_cycle = cycle;
      while (!dispatched_index.exists(behind[1]) && cycle - fifth_cycle < 3 * REPLAY_REISSUE_CYCLES) @(negedge clk);
      note($sformatf("one write answered: fifth miss dispatched after %0d cycles, the last miss behind it %0d cycles later",
                     fifth_cycle - start, cycle - fifth_cycle));
      if (!dispatched_index.exists(same_set[4])) fail("fifth miss into the full set was not dispatched after its way was freed");
      else if (!dispatched_index.exists(behind[0]) || !dispatched_index.exists(behind[1]) || cycle - fifth_cycle > REPLAY_REISSUE_CYCLES)
        fail($sformatf("the misses behind the fifth waited %0d cycles in the replay queue with no release waiting", cycle - fifth_cycle));
    end
    b_hold = 1'b0;
    wait_quiet("five misses into one set");
    if (dispatch_per_bank[2] - dispatches_before != 7) fail("fifth miss into the full set was not dispatched after the releases");

    // Stream without reuse: pending entries run out in every bank while responses are held
    b_hold = 1'b1;
    for (int n = 0; n < 240; n++) send(32'h0010_0000 + 3 * n, 32'h0010_0001 + 3 * n, 32'h0010_0002 + 3 * n, 8'h7A, n == 0);
    wait_cycles(500);
    note($sformatf("responses held: %0d dispatches, %0d triangles in flight", dispatch_count, window_q.size()));
    begin
      string counts;
      counts = "";
      for (int b = 0; b < BANKS; b++) counts = {counts, $sformatf(" %0d", bank_busy[b])};
      note($sformatf("pending misses in banks 0 to 7:%s", counts));
      for (int b = 0; b < BANKS; b++)
        if (bank_busy[b] != PENDING_ENTRIES)
          fail($sformatf("bank %0d has %0d of its %0d pending entries taken with responses held", b, bank_busy[b], PENDING_ENTRIES));
    end
    b_hold = 1'b0;
    wait_quiet("stream without reuse");
    begin
      longint start;
      int first_out;
      start = cycle;
      first_out = output_count;
      for (int n = 0; n < 600; n++)
        send(32'h0020_0000 + 3 * n, 32'h0020_0001 + 3 * n, 32'h0020_0002 + 3 * n, 8'h7B, n == 0);
      wait_quiet("stream without reuse");
      $display("FIGURE no_reuse_triangles_per_cycle %0.3f", real'(output_count - first_out) / real'(cycle - start));
    end

    // Full result queue behind a waiting miss
    bank_pool(hits, 1, 0, 40, 9, next_seq());
    send(hits[0], hits[1], hits[2], 8'h7C, 1'b1);
    for (int n = 3; n < 40; n += 3) send(hits[n], hits[(n + 1) % 40], hits[(n + 2) % 40], 8'h7C);
    wait_quiet("result queue warm-up");
    b_hold = 1'b1;
    send(index_for(1, 50, 23'd77, seq_model), hits[0], hits[1], 8'h7C);
    for (int n = 0; n < 40; n++) send(hits[n], hits[(n + 7) % 40], hits[(n + 13) % 40], 8'h7C);
    wait_cycles(400);
    if (output_count != accepted_count - window_q.size()) fail("window bookkeeping");
    b_hold = 1'b0;
    wait_quiet("full result queue");

    // Full result queue with hits only: triangles of three resident vertices in bank 6 are taken until the
    // bank stops taking lookups. Those beyond the output stage, the return buffer and the result queue wait
    // in the replay queue, the bank's FIFO and the hub's request queue.
    resident.delete();
    bank_pool(resident, 6, 8, 3, 61, next_seq());
    send(resident[0], resident[1], resident[2], 8'h7D, 1'b1);
    wait_quiet("resident vertices in bank 6");
    dispatches_before = dispatch_per_bank[6];
    held = output_count;
    out_hold_low = 1'b1;
    for (int n = 0; n < 40; n++) send(resident[n % 3], resident[(n + 1) % 3], resident[(n + 2) % 3], 8'h7D);
    wait_cycles(300);
    begin
      int issued;
      int places;
      issued = 3 * (outstanding() - INPUT_QUEUE_TRIANGLES);
      places = 3 * OUTPUT_STAGE_TRIANGLES + RETURN_BUFFER_DEPTH + RESULT_QUEUE_DEPTH;
      note($sformatf("hits only: %0d triangles taken, at least %0d lookups issued to bank 6 against %0d places up to the result queue",
                     outstanding(), issued, places));
      if (issued <= places) fail("hits only: too few lookups issued to fill the result queue");
    end
    if (output_count != held) fail("hits only: triangle out with the binner held off");
    if (dispatch_per_bank[6] != dispatches_before || bank_busy[6] != 0) fail("hits only: a miss in bank 6");
    out_hold_low = 1'b0;
    wait_quiet("full result queue with hits only");
    if (dispatch_per_bank[6] != dispatches_before) fail("hits only: a miss in bank 6");

    // Every pending entry of bank 5 taken behind a held binner, and one more miss waiting. Eight hit
    // triangles first fill the output stage and the return buffer, so that no later result can leave.
    shader_latency = 2;
    b_delay_min = 0;
    b_delay_max = 1;
    begin
      int seq;
      seq = next_seq();
      resident.delete();
      fresh.delete();
      bank_pool(resident, 5, 0, 3, 71, seq);
      bank_pool(fresh, 5, 3, PENDING_ENTRIES + 1, 72, seq);
    end
    send(resident[0], resident[1], resident[2], 8'h7E, 1'b1);
    wait_quiet("resident vertices in bank 5");
    dispatches_before = dispatch_per_bank[5];
    out_hold_low = 1'b1;
    for (int n = 0; n < 8; n++) send(resident[0], resident[1], resident[2], 8'h7E);
    for (int n = 0; n < PENDING_ENTRIES; n += 3)
      send(fresh[n], fresh[(n + 1) % PENDING_ENTRIES], fresh[(n + 2) % PENDING_ENTRIES], 8'h7E);
    send(fresh[PENDING_ENTRIES], fresh[PENDING_ENTRIES], fresh[PENDING_ENTRIES], 8'h7E);
    wait_input_sent();
    begin
      longint start;
      start = cycle;
      while ((dispatch_per_bank[5] - dispatches_before < PENDING_ENTRIES || bank_busy[5] != 0 || b_presented ||
              b_q.size() != 0) && cycle - start < 1000)
        @(negedge clk);
    end
    wait_cycles(200);
    held = dispatch_per_bank[5] - dispatches_before;
    note($sformatf("entries exhausted: %0d misses of bank 5 dispatched and answered, %0d outstanding, %0d triangles held",
                   held, bank_busy[5], accepted_count - output_count));
    if (held != PENDING_ENTRIES || bank_busy[5] != 0)
      fail($sformatf("entries exhausted: %0d misses dispatched and %0d outstanding in bank 5, expected %0d and none",
                     held, bank_busy[5], PENDING_ENTRIES));
    out_hold_low = 1'b0;
    wait_quiet("pending entries exhausted");
    if (dispatch_per_bank[5] - dispatches_before != PENDING_ENTRIES + 1)
      fail($sformatf("entries exhausted: %0d misses of bank 5 dispatched in all, expected %0d",
                     dispatch_per_bank[5] - dispatches_before, PENDING_ENTRIES + 1));
    note($sformatf("%0d triangles, %0d dispatches", output_count, dispatch_count));
  endtask

  // Run conflicts: triangles with two or three vertices in one bank and equal indices in every position,
  // with a shuffling shader and a stalling binner. Covers R2.
  task automatic run_conflicts();
    logic [31:0] two_banks[$];
    logic [31:0] wide[$];
    start_block();
    shader_latency = 40;
    shader_shuffle = 1'b1;
    b_delay_min = 10;
    b_delay_max = 30;

    // Every vertex in two banks: most triangles have two or three lookups in one bank
    bank_pool(two_banks, 3, 0, 12, 21, 1);
    bank_pool(two_banks, 6, 30, 12, 22, 1);
    send(two_banks[0], two_banks[1], two_banks[2], 8'h81, 1'b1);
    send_random(two_banks, 700, 8'h81, 30);
    wait_input_sent();
    note($sformatf("two banks: %0d triangles out", output_count));

    // Wide pool with the binner stalling at random
    for (int i = 0; i < 160; i++) wide.push_back(32'h0003_0000 + 32'(i * 7));
    out_ready_percent = 60;
    send_random(wide, 600, 8'h81, 25);
    wait_quiet("conflicts");
    note($sformatf("%0d triangles, %0d lookups, %0d dispatches", output_count, lookup_count, dispatch_count));
  endtask

  // Run backpressure: every port stalled at random, the binner held off until the block holds exactly the
  // specification's bound of accepted triangles (R5), a dispatch port held off, write responses in the cycle
  // after the write with hits contending for the data SRAM (R6), and a release storm of sixteen responses in
  // consecutive cycles for misses of one bank.
  task automatic run_backpressure();
    logic [31:0] pool[$];
    logic [31:0] storm[$];
    int limit;
    start_block();

    // Every port stalls at random
    in_gap_percent = 30;
    out_ready_percent = 50;
    dispatch_ready_percent = 40;
    aw_ready_percent = 50;
    w_ready_percent = 40;
    shader_latency = 30;
    shader_jitter = 30;
    shader_shuffle = 1'b1;
    b_delay_min = 0;
    b_delay_max = 50;
    for (int i = 0; i < 96; i++) pool.push_back(32'h0005_0000 + 32'(i * 13));
    send(pool[0], pool[1], pool[2], 8'h91, 1'b1);
    send_random(pool, 500, 8'h91, 15);
    wait_quiet("random stalls");
    note($sformatf("random stalls: %0d triangles", output_count));

    // Binner held off until the block is full
    in_gap_percent = 0;
    dispatch_ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    out_hold_low = 1'b1;
    max_outstanding = 0;
    send_random(pool, 300, 8'h91, 10);
    wait_cycles(800);
    note($sformatf("binner held off: %0d triangles in flight, %0d still offered", max_outstanding, in_queue.size() + in_presented));
    limit = WINDOW_TRIANGLES + INPUT_QUEUE_TRIANGLES + OUTPUT_STAGE_TRIANGLES;
    if (max_outstanding > limit)
      fail($sformatf("%0d triangles accepted and not yet delivered, above the bound of %0d: %0d in the triangle window, %0d in the hub's input queue or on their way to it, and %0d in the output stage",
                     max_outstanding, limit, WINDOW_TRIANGLES, INPUT_QUEUE_TRIANGLES, OUTPUT_STAGE_TRIANGLES));
    if (outstanding() != limit)
      fail($sformatf("%0d triangles accepted and not yet delivered with the binner held off, the bound of %0d is not reached",
                     outstanding(), limit));
    if (tri_in_ready) fail("tri_in_ready high with the block full");
    out_hold_low = 1'b0;
    out_ready_percent = 100;
    wait_quiet("block full");

    // Dispatch port held off
    dispatch_hold_low = 1'b1;
    send_random(pool, 100, 8'h92, 10);
    wait_cycles(300);
    dispatch_hold_low = 1'b0;
    wait_quiet("dispatch held off");

    // Write response in the cycle after the write, short shader, hits sharing one bank
    shader_latency = 1;
    shader_jitter = 0;
    b_delay_min = 0;
    b_delay_max = 0;
    pool.delete();
    bank_pool(pool, 4, 0, 24, 31, next_seq());
    send(pool[0], pool[1], pool[2], 8'h93, 1'b1);
    for (int n = 0; n < 400; n++) begin
      if (n % 4 == 0) send(32'h0006_0000 + 32'(n), pool[n % 24], pool[(n + 5) % 24], 8'h93);
      else send(pool[n % 24], pool[(n + 9) % 24], pool[(n + 17) % 24], 8'h93);
    end
    wait_quiet("fast write response");
    note($sformatf("fast response: %0d triangles", output_count));

    // Release storm: sixteen misses of one bank answered in consecutive cycles
    shader_latency = 40;
    b_hold = 1'b1;
    b_run_max = 0;
    bank_pool(storm, 7, 0, 16, 41, next_seq());
    send(storm[0], storm[1], storm[2], 8'h94, 1'b1);
    for (int n = 3; n < 16; n += 3) send(storm[n], storm[(n + 1) % 16], storm[(n + 2) % 16], 8'h94);
    for (int n = 0; n < 30; n++) send(storm[n % 16], storm[(n + 3) % 16], storm[(n + 6) % 16], 8'h94);
    begin
      longint start;
      start = cycle;
      while (b_q.size() < 16 && cycle - start < 1000) @(negedge clk);
    end
    note($sformatf("release storm: %0d responses held", b_q.size()));
    if (b_q.size() < 16) fail($sformatf("only %0d writes outstanding for sixteen misses of one bank", b_q.size()));
    b_hold = 1'b0;
    wait_quiet("release storm");
    note($sformatf("release storm: %0d responses in consecutive cycles", b_run_max));
    if (b_run_max < 16) fail($sformatf("longest run of write responses %0d, expected 16", b_run_max));
  endtask

  // Run axi_error: SLVERR and DECERR responses. Triangles still leave, AXI_ERR keeps the first error until
  // it is cleared by writing 1, and a later error is captured again.
  task automatic run_axi_error();
    logic [31:0] pool[$];
    logic [31:0] data;
    int first_ref;
    logic [1:0] first_resp;
    start_block();
    shader_latency = 20;
    b_delay_min = 3;
    b_delay_max = 12;
    ahb_expect(REG_AXI_ERR, 32'h0, "AXI_ERR after reset");
    error_every = 7;
    for (int i = 0; i < 64; i++) pool.push_back(32'h0007_0000 + 32'(i * 5));
    send(pool[0], pool[1], pool[2], 8'hA1, 1'b1);
    send_random(pool, 200, 8'hA1, 10);
    wait_quiet("error responses");
    error_every = 0;
    note($sformatf("%0d error responses in %0d writes", error_response_count, response_count));
    if (error_response_count == 0) fail("no error response was given");
    first_ref = axi_error_ref_expected;
    first_resp = axi_error_resp_expected;
    ahb_poll(REG_STATUS, 32'h1 << STATUS_AXI_ERROR, 32'h1 << STATUS_AXI_ERROR, 60, "STATUS AXI error");
    ahb_expect(REG_AXI_ERR, {8'(first_ref >> 16), 16'(first_ref), 5'b0, first_resp, 1'b1}, "AXI_ERR first error");

    // Writing 0 keeps the capture, writing 1 clears it
    ahb_write(REG_AXI_ERR, 32'h0);
    ahb_expect(REG_AXI_ERR, {8'(first_ref >> 16), 16'(first_ref), 5'b0, first_resp, 1'b1}, "AXI_ERR after writing 0");
    ahb_write(REG_AXI_ERR, 32'h1);
    ahb_poll(REG_AXI_ERR, 32'h1, 32'h0, 60, "AXI_ERR clear");
    ahb_poll(REG_STATUS, 32'h1 << STATUS_AXI_ERROR, 32'h0, 60, "STATUS AXI error clear");

    // A later error is captured anew
    axi_error_expected = 1'b0;
    error_every = 3;
    send_random(pool, 40, 8'hA2, 10);
    wait_quiet("second error");
    error_every = 0;
    ahb_poll(REG_AXI_ERR, 32'h1, 32'h1, 60, "AXI_ERR second error");
    ahb_read(REG_AXI_ERR, data);
    if (data[31:8] != 24'(axi_error_ref_expected) || data[2:1] != axi_error_resp_expected)
      fail($sformatf("AXI_ERR %08x after a second error, expected reference %06x response %0d", data,
                     axi_error_ref_expected, axi_error_resp_expected));
    check_counters("after AXI errors");

    // A fabric reset alone clears the capture, with an error held in it
    allowed_base.push_back(32'h0);
    allowed_cache.push_back(CTRL_RESET[7:4]);
    allowed_prot.push_back(3'b000);
    fabric_reset_request = 1'b1;
    repeat (20) @(posedge hclk);
    fabric_reset_request = 1'b0;
    axi_error_expected = 1'b0;
    repeat (8) @(posedge hclk);
    ahb_expect(REG_AXI_ERR, 32'h0, "AXI_ERR after a fabric reset over a held error");
    ahb_read(REG_STATUS, data);
    if (data[STATUS_AXI_ERROR] !== 1'b0)
      fail($sformatf("STATUS %08x after a fabric reset over a held error, expected the AXI error bit clear", data));
    ahb_write(REG_PB_BASE, pb_base);
    ahb_write(REG_CTRL, ctrl_value);
    settle_configuration();
    send_random(pool, 40, 8'hA3, 10);
    wait_quiet("after the fabric reset");
    ahb_expect(REG_AXI_ERR, 32'h0, "AXI_ERR after traffic with no error, after the fabric reset");
  endtask

  // Run registers: every register and its reset value, ERROR for byte, halfword and doubleword
  // transfers, unmapped offsets, a read right after a write, NEXT_REF loaded idle and written while the
  // core allocates, and a fabric reset alone in traffic (configuration holding registers, review case 3).
  task automatic run_registers();
    logic [31:0] data;
    logic resp;
    logic [31:0] pool[$];
    start_block();

    // Reset values and masks
    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_write(REG_ID, 32'hFFFF_FFFF);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    ahb_expect(REG_CMD, 32'h0, "CMD");
    ahb_write(REG_CTRL, 32'hFFFF_FFFF);
    ahb_expect(REG_CTRL, CTRL_MASK, "CTRL writable bits");
    ahb_write(REG_PB_BASE, 32'hFFFF_FFFF);
    ahb_expect(REG_PB_BASE, 32'hFFFF_FFF0, "PB_BASE writable bits");
    ahb_write(REG_PB_BASE, pb_base);
    ahb_write(REG_CTRL, ctrl_value);
    ahb_expect(REG_CTRL, ctrl_value, "CTRL");
    ahb_expect(REG_PB_BASE, pb_base, "PB_BASE");
    ahb_read(REG_STATUS, data);
    if (data[STATUS_CFG_VALID] != 1'b1 || data[STATUS_IDLE] != 1'b1 || data[STATUS_BIST] != 1'b0 || data[31:5] != 0)
      fail($sformatf("STATUS %08x when idle and configured", data));
    ahb_expect(REG_AXI_ERR, 32'h0, "AXI_ERR");
    for (int a = 12'h030; a <= 12'h040; a += 4) ahb_expect(12'(a), 32'h0, "unmapped offset");
    ahb_write(12'h01C, 32'hFFFF_FFFF);
    ahb_expect(12'h01C, 32'h0, "unmapped offset after a write");
    ahb_expect(12'hFFC, 32'h0, "last offset");

    // Byte and halfword transfers get ERROR and change nothing
    ahb_transfer(1'b1, 3'b000, REG_PB_BASE, 32'h1234_5670, data, resp);
    if (!resp) fail("byte write did not get ERROR");
    ahb_transfer(1'b1, 3'b001, REG_CTRL, 32'h0, data, resp);
    if (!resp) fail("halfword write did not get ERROR");
    ahb_transfer(1'b0, 3'b000, REG_ID, 32'h0, data, resp);
    if (!resp) fail("byte read did not get ERROR");
    ahb_transfer(1'b0, 3'b011, REG_ID, 32'h0, data, resp);
    if (!resp) fail("doubleword read did not get ERROR");
    ahb_expect(REG_PB_BASE, pb_base, "PB_BASE after a byte write");
    ahb_expect(REG_CTRL, ctrl_value, "CTRL after a halfword write");

    // Back-to-back pipelined transfers: write then read of one register
    begin
      logic [31:0] rdata;
      logic rresp;
      ahb_queue.push_back('{1'b1, 3'b010, REG_PB_BASE, 32'h5000_0000});
      ahb_issued++;
      ahb_transfer(1'b0, 3'b010, REG_PB_BASE, 32'h0, rdata, rresp);
      if (rdata != 32'h5000_0000) fail($sformatf("read right after a write returns %08x", rdata));
      ahb_write(REG_PB_BASE, pb_base);
    end

    // Base with ones in every low block, so that each address takes carries across the adder's blocks
    configure(32'h4FFF_FFF0, ctrl_value);

    // NEXT_REF load in an idle block, then allocation from it
    ahb_write(REG_NEXT_REF, 32'h0012_3400);
    ahb_poll(REG_NEXT_REF, 32'hFFFF_FFFF, 32'h0012_3400, 60, "NEXT_REF load");
    ref_expect = 32'h12_3400;
    ref_expect_valid = 1'b1;
    for (int i = 0; i < 48; i++) pool.push_back(32'h0008_0000 + 32'(i * 3));
    send(pool[0], pool[1], pool[2], 8'hB1, 1'b1);
    send_random(pool, 60, 8'hB1, 10);
    wait_quiet("NEXT_REF");
    ahb_poll(REG_NEXT_REF, 32'hFFFF_FFFF, 32'(ref_expect), 60, "NEXT_REF after traffic");

    // NEXT_REF written while the core allocates
    shader_latency = 10;
    b_delay_min = 2;
    b_delay_max = 4;
    for (int n = 0; n < 600; n++) send(32'h0009_0000 + 3 * n, 32'h0009_0001 + 3 * n, 32'h0009_0002 + 3 * n, 8'hB2, n == 0);
    wait_cycles(300);
    ref_jump_value = 32'h0080_0000;
    ref_jump_valid = 1'b1;
    ref_jump_seen = 1'b0;
    ahb_write(REG_NEXT_REF, 32'h0080_0000);
    wait_quiet("NEXT_REF race");
    if (!ref_jump_seen) fail("NEXT_REF written in traffic never took effect");
    ahb_poll(REG_NEXT_REF, 32'hFFFF_FFFF, 32'(ref_expect), 60, "NEXT_REF after the race");

    // Counters and STATUS
    check_counters("registers");

    // Fabric reset alone in traffic: the core keeps running, the registers return to their defaults
    begin
      int out_before;
      for (int n = 0; n < 400; n++) send(32'h000A_0000 + 3 * n, 32'h000A_0001 + 3 * n, pool[n % 48], 8'hB3, n == 0);
      wait_cycles(150);
      out_before = output_count;
      allowed_base.push_back(32'h0);
      allowed_cache.push_back(CTRL_RESET[7:4]);
      allowed_prot.push_back(3'b000);
      fabric_reset_request = 1'b1;
      repeat (30) @(posedge hclk);
      if (output_count == out_before) fail("core stopped during a fabric reset");
      fabric_reset_request = 1'b0;
      repeat (8) @(posedge hclk);
      ahb_expect(REG_CTRL, CTRL_RESET, "CTRL after fabric reset");
      ahb_expect(REG_PB_BASE, 32'h0, "PB_BASE after fabric reset");
      ahb_write(REG_PB_BASE, pb_base);
      ahb_write(REG_CTRL, ctrl_value);
      wait_quiet("fabric reset");
      settle_configuration();
      send_random(pool, 100, 8'hB4, 10);
      wait_quiet("after fabric reset");
      ahb_expect(REG_CTRL, ctrl_value, "CTRL reprogrammed");
    end
  endtask

  // Run invalidate: three invalidate commands under traffic. Every triangle accepted before tri_in_ready
  // falls for the clear, including those in the lag after the command, must be out before the clear and
  // take only references of the old contents. Every triangle accepted after the pause must take only
  // references from misses dispatched after the clear, and the first lookup of each vertex must miss. The
  // pool holds at most WAYS vertices a set, so no vertex is evicted, and each vertex must miss exactly once
  // between two clears. In the last round the binner holds the final two triangles of the drain for
  // longer than the clear.
  task automatic run_invalidate();
    logic [31:0] pool[$];
    int set_load[int];
    longint command_cycle;
    longint hold_end;
    start_block();
    shader_latency = 20;
    b_delay_min = 5;
    b_delay_max = 10;
    for (int i = 0; i < 40; i++) pool.push_back(32'h000B_0000 + 32'(i * 11));

    // Check that the pool fits the ways of every set
    foreach (pool[i]) begin
      int slot;
      slot = bank_of(pool[i], next_seq()) * SETS + set_of(pool[i], next_seq());
      set_load[slot] = set_load.exists(slot) ? set_load[slot] + 1 : 1;
      if (set_load[slot] > WAYS) fail($sformatf("pool index %08x overfills its set, so old contents cannot be checked", pool[i]));
    end
    old_contents_check = 1'b1;

    send(pool[0], pool[1], pool[2], 8'hC1, 1'b1);
    send_random(pool, 150, 8'hC1, 10);
    wait_input_sent();

    for (int round = 0; round < 3; round++) begin
      int dispatches_before;
      bit binner_held;
      send_random(pool, 500, 8'hC1, 10);
      wait_cycles(150);
      invalidate_watch = 1'b1;
      command_cycle = cycle;
      dispatches_before = dispatch_count;
      binner_held = 1'b0;
      ahb_write(REG_CMD, 32'h1);
      while (invalidate_watch && cycle - command_cycle < 3000) begin
        @(negedge clk);

        // Stall the binner on the tail of the drain
        if (round == 2 && !binner_held && in_stall_run > 0 && window_q.size() > 0 && window_q.size() <= 2) begin
          binner_held = 1'b1;
          out_hold_low = 1'b1;
          hold_end = cycle + 2 * SETS;
          note($sformatf("invalidate %0d: binner held for %0d cycles with %0d triangles left", round, 2 * SETS, window_q.size()));
        end
        if (out_hold_low && cycle >= hold_end) out_hold_low = 1'b0;
      end
      out_hold_low = 1'b0;
      if (round == 2 && !binner_held) fail("invalidate: the drain never came down to two triangles, so the binner was not held");
      if (invalidate_watch) begin
        fail("invalidate did not pause the triangle input for the tag clear");
        invalidate_watch = 1'b0;
      end
      note($sformatf("invalidate %0d: input open again %0d cycles after the command, clear placed in the %0d cycles from the end of the drain to its latest start",
                     round, invalidate_drain_cycle - command_cycle, last_drain_margin));
      wait_quiet("invalidate");
      ahb_poll(REG_STATUS, 32'h3, 32'h1, 60, "STATUS after invalidate");
      ahb_expect(REG_CMD, 32'h0, "CMD after invalidate");
      if (dispatch_count - dispatches_before < 40) fail($sformatf("only %0d misses after an invalidate of 40 cached vertices", dispatch_count - dispatches_before));
    end
    check_epoch_misses(epoch);
    old_contents_check = 1'b0;
    check_counters("invalidate");
  endtask

  // Run draws: one draw a triangle through the draw sequence's wrap. Draw IDs repeat every 256 draws and
  // keys repeat in one set every 512; the vertices of draws 1 to 4 stay cached until the wrap and must miss
  // after it (R3). Pairs of successive draws with one ID are told apart by tri_in_first alone (review case 1).
  task automatic run_draws();
    int reserved[$];
    logic [31:0] early[4];
    int seq;
    start_block();
    shader_latency = 4;
    b_delay_min = 1;
    b_delay_max = 3;
    max_cycles = 400000;

    // Draws 1 to 4 keep their vertices in sets that the other draws avoid
    for (int k = 0; k < 4; k++) begin
      early[k] = 32'h0100_0000 * (k + 1) + 32'h25;
      reserved.push_back(int'(fold(early[k], k + 1)));
      send(early[k], early[k] + 1, early[k], 8'(k), 1'b1);
      reserved.push_back(int'(fold(early[k] + 1, k + 1)));
    end

    // Stop the fabric clock, which the core does not need once it holds the configuration, to cut the
    // simulator's work per core cycle over the long stream
    hclk_running = 1'b0;

    // One triangle a draw up to the sequence's wrap and beyond, IDs counting modulo 256
    for (int instance_number = 5; instance_number <= SEQ_MODULUS + 8; instance_number++) begin
      logic [31:0] index;
      bit clash;
      seq = instance_number % SEQ_MODULUS;
      if (instance_number >= SEQ_MODULUS + 1 && instance_number <= SEQ_MODULUS + 4) begin
        int k;
        k = instance_number - SEQ_MODULUS - 1;
        send(early[k], early[k] + 1, early[k], 8'(instance_number), 1'b1);
        continue;
      end
      index = 32'd900;
      do begin
        clash = 1'b0;
        foreach (reserved[i]) if (int'(fold(index, seq)) == reserved[i]) clash = 1'b1;
        if (clash) index++;
      end while (clash);
      send(index, index, index, 8'(instance_number), 1'b1);
      if (instance_number % 4096 == 0) begin
        // Two successive draws with one ID, told apart by tri_in_first alone
        send(index + 1, index + 2, index, 8'(instance_number), 1'b0);
        send(index, index + 1, index + 2, 8'(instance_number), 1'b1);
        instance_number++;
      end
      while (in_queue.size() > 64) @(negedge clk);
      if (instance_number % 8192 == 0) note($sformatf("draw %0d, %0d triangles out", instance_number, output_count));
    end
    wait_quiet("draws");
    note($sformatf("%0d draws, %0d triangles, %0d dispatches", instance_counter, output_count, dispatch_count));
    if (instance_counter < SEQ_MODULUS + 8) fail("sequence did not wrap");

    // Start the fabric clock again and read the counters of the whole stream
    hclk_running = 1'b1;
    check_counters("draws");
  endtask

  // Run resets: each reset alone in traffic, with an access in the first cycle after it. The core reset
  // comes with misses in the shader and writes awaiting responses, resets every core-clock partner (R8),
  // and must keep the configuration (review case 2). The first triangle after it waits for the tag clear (R7).
  // A second core reset comes with the binner and the dispatch port held off, so that triangles wait in the
  // output stage and misses wait on dispatch. No triangle or miss from before a core reset may leave after it.
  task automatic run_resets();
    logic [31:0] pool[$];
    logic [63:0] unused;
    start_block();
    shader_latency = 40;
    b_delay_min = 20;
    b_delay_max = 40;
    for (int i = 0; i < 64; i++) pool.push_back(32'h000C_0000 + 32'(i * 17));

    // Core reset alone, with misses in the shader and writes waiting for responses
    send(pool[0], pool[1], pool[2], 8'hD1, 1'b1);
    send_random(pool, 300, 8'hD1, 10);
    while (!(shader_q.size() > 0 && b_q.size() > 0 && window_q.size() > 10)) @(negedge clk);
    note($sformatf("core reset with %0d triangles in flight, %0d shader jobs, %0d responses due", window_q.size(),
                   shader_q.size(), b_q.size()));
    core_reset_request = 1'b1;
    in_queue.delete();
    wait_cycles(20);
    send(pool[5], pool[6], pool[7], 8'hD2, 1'b1);
    send_random(pool, 200, 8'hD2, 10);
    core_reset_request = 1'b0;
    repeat (2) @(negedge clk);
    if (!tri_in_valid || cycle - core_release_cycle > 1) fail("no triangle offered in the first cycle after the core reset");
    while (first_accept_after_reset < 0) @(negedge clk);
    note($sformatf("first triangle accepted %0d cycles after the core reset", first_accept_after_reset - core_release_cycle));
    if (first_accept_after_reset - core_release_cycle < SETS)
      fail("triangle accepted before the tag SRAM can have been cleared");
    wait_quiet("after core reset");
    ahb_expect(REG_CTRL, ctrl_value, "CTRL after core reset");
    ahb_expect(REG_PB_BASE, pb_base, "PB_BASE after core reset");
    check_counters("after core reset");

    // Core reset with triangles waiting on the output and misses waiting on dispatch, both held off
    begin
      logic [31:0] done_pool[$];
      logic [31:0] miss_pool[$];
      longint start;
      for (int i = 0; i < 24; i++) done_pool.push_back(32'h000D_0000 + 32'(i * 19));
      for (int i = 0; i < 24; i++) miss_pool.push_back(32'h000E_0000 + 32'(i * 23));

      // Fill the output stage with complete triangles
      out_hold_low = 1'b1;
      send(done_pool[0], done_pool[1], done_pool[2], 8'hD5, 1'b1);
      send_random(done_pool, 30, 8'hD5, 10);
      start = cycle;
      while (!(in_queue.size() == 0 && !in_presented && shader_q.size() == 0 && !shaded_presented && b_q.size() == 0
               && tag_busy.num() == 0) && cycle - start < 2000) @(negedge clk);
      wait_cycles(40);
      if (!tri_out_valid) fail("no triangle waiting on the output with the binner held off");

      // Queue misses behind a held dispatch port
      dispatch_hold_low = 1'b1;
      send_random(miss_pool, 20, 8'hD6, 0);
      start = cycle;
      while (!(in_queue.size() == 0 && !in_presented) && cycle - start < 2000) @(negedge clk);
      wait_cycles(100);
      note($sformatf("core reset with the binner and the dispatch port held off, %0d triangles in flight", window_q.size()));
      core_reset_request = 1'b1;
      in_queue.delete();
      wait_cycles(20);
      if (!out_valid_at_reset) fail("tri_out_valid low when rst_n fell, so no triangle was waiting on the output");
      if (!dispatch_valid_at_reset) fail("dispatch_valid low when rst_n fell, so no miss was waiting on dispatch");
      send(pool[8], pool[9], pool[10], 8'hD7, 1'b1);
      send_random(pool, 100, 8'hD7, 10);
      send_random(miss_pool, 20, 8'hD7, 0);
      stale_outputs = 0;
      stale_dispatches = 0;
      core_reset_request = 1'b0;

      // Keep both ports held off past the units' release, so that an entry the reset missed shows its valid
      wait_cycles(10);
      out_hold_low = 1'b0;
      dispatch_hold_low = 1'b0;
      wait_quiet("after core reset with the output held off");
      note($sformatf("after it: %0d stale triangles and %0d stale dispatches came out", stale_outputs, stale_dispatches));
    end

    // Core resets of a single cycle while every bank sends results
    // The units and the banks then stay in reset for the fewest edges, so a result that a bank sent
    // just before its reset must not reach a return buffer that has already left reset.
    for (int pulse = 0; pulse < 3; pulse++) begin
      int out_before;
      out_before = output_count;
      send(pool[0], pool[1], pool[2], 8'(8'hD8 + pulse), 1'b1);
      send_random(pool, 200, 8'(8'hD8 + pulse), 10);
      while (output_count < out_before + 100) @(negedge clk);
      wait_cycles(pulse);
      note($sformatf("core reset of one cycle with %0d triangles in flight", window_q.size()));
      core_reset_request = 1'b1;
      in_queue.delete();
      wait (!rst_n);
      core_reset_request = 1'b0;
    end
    send(pool[11], pool[12], pool[13], 8'hDB, 1'b1);
    send_random(pool, 200, 8'hDB, 10);
    wait_quiet("after core resets of one cycle");
    note($sformatf("after them: %0d stale triangles and %0d stale dispatches came out", stale_outputs, stale_dispatches));

    // Fabric reset alone, with an access in the first cycle after it
    send_random(pool, 300, 8'hD3, 10);
    wait_cycles(100);
    allowed_base.push_back(32'h0);
    allowed_cache.push_back(CTRL_RESET[7:4]);
    allowed_prot.push_back(3'b000);
    begin
      int out_before;
      int first_number;
      out_before = output_count;
      fabric_reset_request = 1'b1;
      repeat (20) @(posedge hclk);
      if (output_count == out_before) fail("core stopped during a fabric reset");
      first_number = ahb_issued;
      ahb_queue.push_back('{1'b1, 3'b010, REG_PB_BASE, pb_base});
      ahb_issued++;
      fabric_reset_request = 1'b0;
      ahb_write(REG_CTRL, ctrl_value);
      if (ahb_results[first_number][32]) fail("first transfer after fabric reset got ERROR");
      ahb_expect(REG_PB_BASE, pb_base, "PB_BASE written in the first cycle after fabric reset");
      ahb_expect(REG_CTRL, ctrl_value, "CTRL after fabric reset");
    end
    wait_quiet("after fabric reset");
    settle_configuration();

    // TAP reset alone, with TCK running and IDCODE read right after it
    tck_running = 1'b1;
    send_random(pool, 300, 8'hD4, 10);
    wait_cycles(50);
    tap_reset();
    tap_instruction(TAP_BYPASS);
    @(negedge tck);
    #1;
    tms = 1'b1;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    #1;
    trst_n = 1'b1;
    #2;
    tms = 1'b0;
    tap_check_idcode("IDCODE from the first TCK edge after TAP reset");
    wait_quiet("after TAP reset");
    check_counters("after all resets");
  endtask

  // Run March C- and check its fail bits. STATUS shows the end of the run within a few fabric cycles, so
  // it is polled over AHB, and the TAP is read once while the March runs and once after it.
  task automatic bist_run(input string what, input logic [15:0] expected_fail, input bit solid_only);
    logic [63:0] status;
    logic [31:0] data;
    bit seen_running;
    longint start;
    int accepted_before;
    ahb_write(REG_CTRL, ctrl_value & ~32'h1);
    ahb_poll(REG_STATUS, 32'h1, 32'h1, 60, {what, ": idle before BIST"});
    repeat (60) @(posedge hclk);
    send(32'h000F_0000, 32'h000F_0001, 32'h000F_0002, 8'hE9, 1'b1);
    accepted_before = accepted_count;
    start = cycle;
    watchdog_cycles = 100000;
    tap_bist_start(solid_only);

    // Running as seen by the TAP
    tap_bist_status(status);
    if (!status[MBIST_STATUS_DONE + 1] || status[MBIST_STATUS_DONE])
      fail($sformatf("%s: status %05x while the March runs", what, status[MBIST_STATUS_LENGTH-1:0]));

    // Stop the fabric clock for most of the March, ten operations an address for each background, then
    // wait for STATUS to show the end of the run
    seen_running = 1'b0;
    ahb_read(REG_STATUS, data);
    if (data[STATUS_BIST]) seen_running = 1'b1;
    hclk_running = 1'b0;
    while (cycle - start < (solid_only ? 1 : 2) * 10 * 256 - 200) @(negedge clk);
    hclk_running = 1'b1;
    while (cycle - start < 20000) begin
      ahb_read(REG_STATUS, data);
      if (data[STATUS_BIST]) seen_running = 1'b1;
      else if (seen_running) break;
      repeat (4) @(posedge hclk);
    end
    for (int poll = 0; poll < 4; poll++) begin
      tap_bist_status(status);
      if (status[MBIST_STATUS_DONE]) break;
    end
    note($sformatf("%s: status %05x after %0d cycles", what, status[MBIST_STATUS_LENGTH-1:0], cycle - start));
    if (accepted_count != accepted_before) fail({what, ": triangle accepted during BIST"});
    if (!status[MBIST_STATUS_DONE]) fail({what, ": BIST did not finish"});
    if (status[MBIST_STATUS_DONE + 1]) fail({what, ": BIST still running when done"});
    if (!seen_running) fail({what, ": STATUS never showed BIST running"});
    if (status[15:0] != expected_fail) fail($sformatf("%s: fail bits %04x, expected %04x", what, status[15:0], expected_fail));
    vcache_tb_faults::faulty_bank = -1;
    watchdog_cycles = 4000;
    last_progress_cycle = cycle;
    epoch_cycle = cycle;
    ahb_write(REG_CTRL, ctrl_value);
    repeat (40) @(posedge hclk);
    ahb_read(REG_STATUS, data);
    note($sformatf("%s: STATUS %08x after the run", what, data));
    wait_quiet({what, ": triangle held during BIST"});
  endtask

  // Touch every set of every bank twice: a tag left by BIST shows as a hang or a wrong reference
  task automatic sweep_all_sets(input logic [7:0] draw, input int seq);
    logic [31:0] all_sets[$];
    int dispatches_before;
    for (int b = 0; b < BANKS; b++) bank_pool(all_sets, b, 0, SETS, 23'h1234 + 23'(draw), seq);
    dispatches_before = dispatch_count;
    send(all_sets[0], all_sets[1], all_sets[2], draw, 1'b1);
    for (int pass = 0; pass < 2; pass++)
      for (int n = (pass == 0 ? 3 : 0); n < BANKS * SETS; n += 3)
        send(all_sets[n], all_sets[(n + 1) % (BANKS * SETS)], all_sets[(n + 2) % (BANKS * SETS)], draw);
    wait_quiet("sweep of every set");
    if (dispatch_count - dispatches_before != BANKS * SETS)
      fail($sformatf("sweep of every set made %0d dispatches, expected %0d", dispatch_count - dispatches_before, BANKS * SETS));
  endtask

  // Stop clk and hclk low
  task automatic stop_core_clocks();
    clk_running = 1'b0;
    hclk_running = 1'b0;
    #(clk_period_ns + 2.0 * HCLK_HALF_NS);
  endtask

  task automatic start_core_clocks();
    clk_running = 1'b1;
    hclk_running = 1'b1;
  endtask

  // Falling TCK edge of Update-DR within tap_bist_start
  localparam int UPDATE_EDGE = TAP_IR_LENGTH + MBIST_CTRL_LENGTH + 11;

  // Start the core clocks half a TCK period before the Update-DR edge of a TAP start, and return at that edge
  task automatic start_core_clocks_at_update();
    repeat (UPDATE_EDGE - 1) @(negedge tck);
    @(posedge tck);
    start_core_clocks();
    @(negedge tck);
  endtask

  // Hold rst_n low over the given number of rising clk edges
  // With test_mode high the reset synchronizers pass rst_n straight through, so rst_n is then changed
  // only while clk and hclk are stopped.
  task automatic core_reset_cycles(input int length);
    if (test_mode) begin
      stop_core_clocks();
      core_reset_request = 1'b1;
      rst_n = 1'b0;
      start_core_clocks();
      repeat (length) @(posedge clk);
      stop_core_clocks();
      core_reset_request = 1'b0;
      rst_n = 1'b1;
      start_core_clocks();
    end else begin
      core_reset_request = 1'b1;
      wait (!rst_n);
      repeat (length) @(posedge clk);
      core_reset_request = 1'b0;
      wait (rst_n);
    end
  endtask

  // BIST start dropped by a short core reset
  // The reset falls offset rising clk edges after the falling TCK edge that updates MBIST_CTRL, and must
  // rise before the TAP can see the acknowledge through its two flops, 1.5 TCK periods after the update.
  task automatic bist_start_cut_by_reset(input int offset, input int length, input int settle, input bit solid_only);
    string label;
    logic [31:0] data;
    logic [63:0] status;
    realtime update_time;
    realtime release_time;
    label = $sformatf("test_mode %0d, reset of %0d cycles from %0d cycles after the update", test_mode, length, offset);
    ahb_poll(REG_STATUS, 32'h1 << STATUS_IDLE | 32'h1 << STATUS_BIST, 32'h1 << STATUS_IDLE, 60, {label, ": idle before the start"});

    // Start, with the core clocks stopped until half a TCK period before the update
    stop_core_clocks();
    fork
      tap_bist_start(solid_only);
      begin
        start_core_clocks_at_update();
        update_time = $realtime;
        repeat (offset) @(posedge clk);
        core_reset_cycles(length);
        release_time = $realtime;
      end
    join
    if (release_time - update_time >= 3.0 * TCK_HALF_NS)
      fail($sformatf("%s: reset ended %0.1f ns after the update, too late to meet the pending start", label,
                     release_time - update_time));

    // Settle, without the fabric clock over a long wait
    if (settle > 1000) begin
      hclk_running = 1'b0;
      wait_cycles(settle - 150);
      hclk_running = 1'b1;
      wait_cycles(150);
    end else begin
      wait_cycles(settle);
    end

    // Read both status registers
    // The core clock is stopped first. STATUS then keeps the copy of the last status transfer, which
    // is well after the reset.
    clk_running = 1'b0;
    ahb_read(REG_STATUS, data);
    stop_core_clocks();
    tap_bist_status(status);
    start_core_clocks();
    note($sformatf("%s: reset ended %0.1f ns after the update, MBIST_STATUS %05x and STATUS %08x after %0d cycles",
                   label, release_time - update_time, status[MBIST_STATUS_LENGTH-1:0], data, settle));
    if (status[MBIST_STATUS_LENGTH-1:0] != '0 || data[STATUS_BIST]) begin
      fail($sformatf("%s: MBIST_STATUS %05x and STATUS[2] %0d, expected 00000 and 0", label,
                     status[MBIST_STATUS_LENGTH-1:0], data[STATUS_BIST]));

      // Cut the unwanted run, so that the next case starts idle
      core_reset_cycles(20);
      wait_cycles(150);
    end
  endtask

  // Shift MBIST_CTRL with the start bit and stop in Pause-DR, short of Update-DR
  task automatic tap_bist_start_paused(input bit solid_only);
    bit unused;
    tap_instruction(TAP_MBIST_CTRL);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < MBIST_CTRL_LENGTH; i++)
      tap_cycle(i == MBIST_CTRL_LENGTH - 1, i == MBIST_CTRL_START || (solid_only && i == MBIST_CTRL_SKIP_CHECKERBOARD), unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  // Test-mode start during a tag clear
  // The clear follows a core reset of the given length, or an invalidate for length 0, and the start
  // leaves Pause-DR as it begins. With CTRL.enable set, tri_in_ready is low from the reset or the
  // invalidate until the hub opens after the clear, which places the update from the pins. Only the
  // bank's assertion sees bist_en reach a bank that is still clearing.
  task automatic bist_start_in_clear(input int length, input bit full_run);
    string label;
    string cause;
    string marker;
    logic [31:0] data;
    logic [63:0] status;
    longint begin_cycle;
    longint update_cycle;
    longint closed_cycle;
    bit reopened;
    bit seen_running;
    if (length > 0) begin
      cause = $sformatf("a core reset of %0d cycles", length);
      marker = "the release";
    end else begin
      cause = "an invalidate";
      marker = "the CMD write";
    end
    label = {"test-mode start in the clear after ", cause};

    // Stop in Pause-DR, then reset or invalidate
    ahb_poll(REG_STATUS, 32'h1 << STATUS_IDLE | 32'h1 << STATUS_BIST, 32'h1 << STATUS_IDLE, 60, {label, ": idle before the start"});
    stop_core_clocks();
    tap_bist_start_paused(full_run);
    start_core_clocks();
    if (length > 0) core_reset_cycles(length);
    else ahb_write(REG_CMD, 32'h1);

    // Update at the third falling TCK edge, watching tri_in_ready
    begin_cycle = cycle;
    update_cycle = -1;
    closed_cycle = -1;
    reopened = 1'b0;
    fork
      begin
        bit unused;
        tap_cycle(1'b1, 1'b0, unused);
        tap_cycle(1'b1, 1'b0, unused);
        tap_cycle(1'b0, 1'b0, unused);
      end
      begin
        repeat (3) @(negedge tck);
        update_cycle = cycle;
      end
      while (update_cycle < 0) begin
        @(negedge clk);
        if (!tri_in_ready && closed_cycle < 0) closed_cycle = cycle;
        if (tri_in_ready && closed_cycle >= 0) reopened = 1'b1;
      end
    join
    note($sformatf("%s: update landed %0d cycles after %s and %0d after tri_in_ready fell", label,
                   update_cycle - begin_cycle, marker, update_cycle - closed_cycle));
    if (closed_cycle < 0 || reopened)
      fail($sformatf("%s: update landed %s, not in the clear", label, closed_cycle < 0 ? "before tri_in_ready fell"
                                                                                      : "after tri_in_ready rose again"));

    // Check that the start was taken, then cut the run
    if (!full_run) begin
      wait_cycles(150);
      clk_running = 1'b0;
      ahb_read(REG_STATUS, data);
      stop_core_clocks();
      tap_bist_status(status);
      start_core_clocks();
      note($sformatf("%s: MBIST_STATUS %05x and STATUS %08x", label, status[MBIST_STATUS_LENGTH-1:0], data));
      if (status[MBIST_STATUS_LENGTH-1:0] != 19'h20000 || !data[STATUS_BIST])
        fail($sformatf("%s: MBIST_STATUS %05x and STATUS[2] %0d 150 cycles after the update, expected 20000 and 1",
                       label, status[MBIST_STATUS_LENGTH-1:0], data[STATUS_BIST]));
      core_reset_cycles(20);
      wait_cycles(150);
      return;
    end

    // Wait for the end of the run
    // This run skips the checkerboard to halve its length, and hclk is stopped for most of it.
    hclk_running = 1'b0;
    while (cycle - update_cycle < 10 * 256 - 200) @(negedge clk);
    hclk_running = 1'b1;
    seen_running = 1'b0;
    while (cycle - update_cycle < 4000) begin
      ahb_read(REG_STATUS, data);
      if (data[STATUS_BIST]) seen_running = 1'b1;
      else if (seen_running) break;
      repeat (4) @(posedge hclk);
    end
    stop_core_clocks();
    tap_bist_status(status);
    start_core_clocks();
    note($sformatf("%s: MBIST_STATUS %05x after %0d cycles", label, status[MBIST_STATUS_LENGTH-1:0], cycle - update_cycle));
    if (!seen_running) fail({label, ": STATUS never showed BIST running"});
    if (status[MBIST_STATUS_LENGTH-1:0] != 19'h10000)
      fail($sformatf("%s: MBIST_STATUS %05x after the run, expected 10000", label, status[MBIST_STATUS_LENGTH-1:0]));
  endtask

  // Read MBIST_STATUS and give the core cycle of its capture
  task automatic tap_bist_status_timed(output logic [63:0] status, output longint capture_cycle);
    // Falling TCK edge before the rising edge in Capture-DR within tap_bist_status
    localparam int CAPTURE_EDGE = TAP_IR_LENGTH + 9;
    fork
      tap_bist_status(status);
      begin
        repeat (CAPTURE_EDGE) @(negedge tck);
        @(posedge tck);
        capture_cycle = cycle;
      end
    join
  endtask

  int held_work_case = 0;

  // Test-mode start over work that the partners hold
  // One triangle of three new indices misses in three places. Its results are held in the shader, or its
  // writes are taken and their responses held, and an invalidate can wait behind them for the drain. None
  // of this can complete once test_mode rises, yet the start must be taken and run to its end. MBIST_STATUS
  // is polled every POLL_PERIOD cycles, placed so that one capture falls just before the longest run plus
  // 1,100 cycles. The block is then returned to service by a core reset with test_mode low.
  task automatic bist_start_over_held_work(input bit hold_responses, input bit invalidate, input bit solid_only);
    localparam int POLL_PERIOD = 1000;
    localparam int GIVE_UP = 13000;
    string label;
    logic [31:0] indices[3];
    logic [7:0] draw;
    logic [63:0] status;
    int hold_wait;
    int start_wait;
    int limit;
    int poll_lead;
    int first_poll;
    int saved_latency;
    int saved_delay_min;
    int saved_delay_max;
    int dispatches_before;
    int writes_before;
    int discarded_before;
    longint sent_cycle;
    longint update_cycle;
    longint capture_cycle;
    longint polled;
    longint running_seen;
    longint done_seen;
    bit late;

    for (int v = 0; v < 3; v++) indices[v] = 32'h0011_0000 + 32'(held_work_case * 16 + v * 5);
    draw = 8'hF0 + 8'(held_work_case);
    held_work_case++;
    hold_wait = $urandom_range(200, 20);
    start_wait = $urandom_range(300, 50);
    limit = (solid_only ? 2584 : 5144) + 1100;
    if (hold_responses) label = "test-mode start over writes awaiting responses";
    else label = "test-mode start over misses in the shader";
    if (invalidate) label = {label, " and an invalidate"};
    if (solid_only) label = {label, ", one background"};
    else label = {label, ", both backgrounds"};
    watchdog_cycles = 100000;

    // Hold the shader's results or the write responses
    saved_latency = shader_latency;
    saved_delay_min = b_delay_min;
    saved_delay_max = b_delay_max;
    shader_latency = 1;
    b_delay_min = 1;
    b_delay_max = 3;
    if (hold_responses) b_hold = 1'b1;
    else foreach (indices[v]) shader_hold_index[indices[v]] = 1'b1;

    // Send the triangle and wait for its misses to be held
    dispatches_before = dispatch_count;
    writes_before = write_count;
    send(indices[0], indices[1], indices[2], draw, 1'b1);
    sent_cycle = cycle;
    while (!(dispatch_count - dispatches_before >= 3 && (!hold_responses || write_count - writes_before >= 3))
           && cycle - sent_cycle < 1000) @(negedge clk);
    if (dispatch_count - dispatches_before != 3 || (hold_responses && write_count - writes_before != 3))
      fail($sformatf("%s: %0d dispatches and %0d writes after the triangle, expected 3 and %0d", label,
                     dispatch_count - dispatches_before, write_count - writes_before, hold_responses ? 3 : 0));

    // Invalidate behind the held work
    if (invalidate) ahb_write(REG_CMD, 32'h1);
    ahb_poll(REG_STATUS, 32'h3, invalidate ? 32'h1 << STATUS_INVALIDATE : 32'h0, 60, {label, ": STATUS with the work held"});

    // Raise test_mode
    wait_cycles(hold_wait);
    stop_core_clocks();
    test_mode = 1'b1;
    start_core_clocks();
    wait_cycles(start_wait);

    // Start through the TAP, with the core clocks stopped until half a TCK period before the update
    stop_core_clocks();
    fork
      tap_bist_start(solid_only);
      begin
        start_core_clocks_at_update();
        update_cycle = cycle;
      end
    join

    // Poll MBIST_STATUS without the fabric clock
    // A poll captures at most 13.5 TCK periods after it is called, so each is called that much ahead of its
    // target. After the limit the polls go on only to show how the run ends.
    hclk_running = 1'b0;
    poll_lead = int'($ceil((2 * (TAP_IR_LENGTH + 9) + 1) * TCK_HALF_NS / clk_period_ns));
    first_poll = limit % POLL_PERIOD;
    if (first_poll < poll_lead) first_poll += POLL_PERIOD;
    running_seen = -1;
    done_seen = -1;
    late = 1'b0;
    for (int target = first_poll; target <= GIVE_UP; target += POLL_PERIOD) begin
      while (cycle - update_cycle < target - poll_lead) @(negedge clk);
      tap_bist_status_timed(status, capture_cycle);
      polled = capture_cycle - update_cycle;
      if (target == first_poll && status[MBIST_STATUS_LENGTH-1:0] != 19'h20000)
        fail($sformatf("%s: MBIST_STATUS %05x at the first poll, %0d cycles after the update, expected 20000", label,
                       status[MBIST_STATUS_LENGTH-1:0], polled));
      if (status[MBIST_STATUS_DONE]) begin
        done_seen = polled;
        break;
      end
      if (!status[MBIST_STATUS_DONE + 1]) begin
        fail($sformatf("%s: MBIST_STATUS %05x %0d cycles after the update, neither running nor done", label,
                       status[MBIST_STATUS_LENGTH-1:0], polled));
        break;
      end
      running_seen = polled;
      if (target >= limit && !late) begin
        late = 1'b1;
        fail($sformatf("%s: MBIST_STATUS %05x %0d cycles after the update, not done within %0d", label,
                       status[MBIST_STATUS_LENGTH-1:0], polled, limit));
      end
    end
    hclk_running = 1'b1;
    if (done_seen >= 0) begin
      note($sformatf("%s: %0d cycles held, %0d in test mode, MBIST_STATUS %05x %0d cycles after the update, running at %0d",
                     label, hold_wait, start_wait, status[MBIST_STATUS_LENGTH-1:0], done_seen, running_seen));
      if (status[MBIST_STATUS_LENGTH-1:0] != 19'h10000)
        fail($sformatf("%s: MBIST_STATUS %05x at done, expected 10000", label, status[MBIST_STATUS_LENGTH-1:0]));
    end else begin
      note($sformatf("%s: %0d cycles held, %0d in test mode, MBIST_STATUS %05x %0d cycles after the update", label,
                     hold_wait, start_wait, status[MBIST_STATUS_LENGTH-1:0], polled));
    end

    // Leave test mode and reset the core, which drops the held triangle
    discarded_before = discarded_count;
    stop_core_clocks();
    test_mode = 1'b0;
    start_core_clocks();
    core_reset_cycles(20);
    if (discarded_count - discarded_before != 1)
      fail($sformatf("%s: core reset dropped %0d triangles, expected the held one", label, discarded_count - discarded_before));
    shader_hold_index.delete();
    b_hold = 1'b0;
    shader_latency = saved_latency;
    b_delay_min = saved_delay_min;
    b_delay_max = saved_delay_max;
    wait_cycles(150);

    // Check that the reset cleared MBIST_STATUS
    stop_core_clocks();
    tap_bist_status(status);
    start_core_clocks();
    if (status[MBIST_STATUS_LENGTH-1:0] != '0)
      fail($sformatf("%s: MBIST_STATUS %05x after the core reset, expected 00000", label, status[MBIST_STATUS_LENGTH-1:0]));
    watchdog_cycles = 4000;
    last_progress_cycle = cycle;
    epoch_cycle = cycle;
  endtask

  // Run bist: TAP reset with TCK stopped leaves BIST off, a start during traffic is ignored (R9), then a
  // passing run of both backgrounds followed by a sweep of every set that hangs or fails on any tag left
  // behind, and a run of the solid background alone with one faulty data SRAM. Then, in both modes, a
  // start that a short core reset follows must be dropped, and in test mode a start during a tag clear
  // must be taken and pass. Last, in test mode a start over misses or write responses that the partners
  // hold, or over an invalidate waiting for them, must run to its end, and traffic must pass after the
  // core reset that follows.
  task automatic run_bist();
    logic [31:0] pool[$];
    logic [31:0] data;
    logic [63:0] status;
    logic [63:0] bypass_out;
    int draws_before;
    start_block();
    shader_latency = 10;
    b_delay_min = 2;
    b_delay_max = 6;

    // TAP reset with TCK stopped leaves BIST off
    for (int i = 0; i < 48; i++) pool.push_back(32'h000E_0000 + 32'(i * 9));
    send(pool[0], pool[1], pool[2], 8'hE1, 1'b1);
    send_random(pool, 40, 8'hE1, 10);
    wait_quiet("traffic with TCK stopped");
    ahb_read(REG_STATUS, data);
    if (data[STATUS_BIST]) fail("BIST running after TAP reset with TCK stopped");
    note($sformatf("TCK stopped: %0d triangles, STATUS %08x", output_count, data));

    // IDCODE and BYPASS
    // The core is idle until the refused start, so its clock is stopped to cut the simulator's work
    clk_running = 1'b0;
    tck_running = 1'b1;
    tap_reset();
    tap_check_idcode("IDCODE after Test-Logic-Reset");
    tap_instruction(TAP_IDCODE);
    begin
      logic [63:0] data;
      tap_shift_dr_paused(64'h0, 32, 13, data);
      if (data[31:0] != TAP_IDCODE_VALUE)
        fail($sformatf("IDCODE instruction, shifted through Pause-DR: %08x, expected %08x", data[31:0], TAP_IDCODE_VALUE));
    end
    tap_instruction(TAP_BYPASS);
    tap_shift_dr(64'hA5, 9, bypass_out);
    if (bypass_out[8:1] != 8'hA5 || bypass_out[0] != 1'b0) fail($sformatf("BYPASS shifted %03x", bypass_out[8:0]));
    note("IDCODE and BYPASS read");

    // Instructions loaded through Pause-IR, and Capture-IR and Capture-DR left without a shift
    tap_shift_ir_paused(TAP_IDCODE, 1);
    tap_check_idcode("IDCODE loaded through Pause-IR and back to Shift-IR");
    tap_shift_ir_paused(TAP_BYPASS, TAP_IR_LENGTH);
    tap_shift_dr(64'h5A, 9, bypass_out);
    if (bypass_out[8:1] != 8'h5A || bypass_out[0] != 1'b0)
      fail($sformatf("BYPASS loaded through Pause-IR and straight to Update-IR shifted %03x", bypass_out[8:0]));
    tap_skip_shifts();
    tap_shift_dr(64'h5A, 9, bypass_out);
    if (bypass_out[8:1] != 8'h5A || bypass_out[0] != 1'b0)
      fail($sformatf("BYPASS after the captured instruction was updated shifted %03x", bypass_out[8:0]));
    note("Pause-IR walks and skipped shifts done");
    clk_running = 1'b1;

    // Start refused while the cache is enabled and busy
    send_random(pool, 250, 8'hE1, 10);
    wait_cycles(50);
    tap_bist_start();
    for (int poll = 0; poll < 10; poll++) begin
      ahb_read(REG_STATUS, data);
      if (data[STATUS_BIST]) fail("BIST started while the cache was enabled and busy");
    end
    wait_quiet("traffic after a refused start");
    ahb_write(REG_CTRL, ctrl_value & ~32'h1);
    wait_cycles(300);
    ahb_read(REG_STATUS, data);
    if (data[STATUS_BIST]) fail("refused BIST start ran later");
    tap_bist_status(status);
    if (status[MBIST_STATUS_DONE]) fail("refused BIST start reported done");
    ahb_write(REG_CTRL, ctrl_value);
    note("start during traffic ignored");

    // Passing run, then every tag cleared
    bist_run("BIST of all macros", 16'h0000, 1'b0);
    sweep_all_sets(8'hE2, next_seq());

    // One faulty data SRAM in bank 5, found by the solid background. That run ends with every tag word at
    // zero, which reads as invalid, so a sweep after it would show nothing that the first one did not.
    vcache_tb_faults::faulty_bank = 5;
    vcache_tb_faults::faulty_macro = 1;
    bist_run("BIST with a faulty data SRAM in bank 5", 16'h0800, 1'b1);

    // Starts dropped by short core resets
    // Each mode takes every offset from 0 to 8 and every length from 3 to 10, paired. The last case asks
    // for the solid background alone and waits past the end of such a run.
    ahb_write(REG_CTRL, ctrl_value & ~32'h1);
    for (int offset = 0; offset <= 8; offset++) bist_start_cut_by_reset(offset, 3 + offset % 8, 150, 1'b0);
    note("starts cut by core resets with test_mode low done");

    // Raise test_mode, then reset the core in it
    stop_core_clocks();
    test_mode = 1'b1;
    start_core_clocks();
    core_reset_cycles(20);
    wait_cycles(150);

    // Same cases in test mode
    for (int offset = 0; offset < 8; offset++) bist_start_cut_by_reset(offset, 10 - offset, 150, 1'b0);
    bist_start_cut_by_reset(8, 10, 10 * 256 + 300, 1'b1);
    note("starts cut by core resets with test_mode high done");

    // Test-mode starts during the tag clear after an invalidate and after core resets
    ahb_write(REG_CTRL, ctrl_value);
    bist_start_in_clear(0, 1'b0);
    bist_start_in_clear(10, 1'b0);
    bist_start_in_clear(20, 1'b0);
    bist_start_in_clear(60, 1'b1);

    // Leave test mode, then reset the core in functional mode
    stop_core_clocks();
    test_mode = 1'b0;
    start_core_clocks();
    core_reset_cycles(20);
    wait_cycles(150);

    // Test-mode starts over held misses, held write responses and a waiting invalidate
    bist_start_over_held_work(1'b0, 1'b0, 1'b0);
    bist_start_over_held_work(1'b0, 1'b0, 1'b1);
    bist_start_over_held_work(1'b1, 1'b0, 1'b0);
    bist_start_over_held_work(1'b1, 1'b0, 1'b1);
    bist_start_over_held_work(1'b0, 1'b1, 1'b1);

    // Traffic after the last core reset
    send(pool[0], pool[1], pool[2], 8'hEA, 1'b1);
    send_random(pool, 20, 8'hEA, 10);
    wait_quiet("traffic after the starts over held work");
    note($sformatf("traffic after the starts over held work: %0d triangles out", output_count));
    check_counters("after the starts over held work");
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    if (seed_process()) note($sformatf("seed %0d", seed));
    note($sformatf("core clock %0.3f ns, fabric clock %0.3f ns, TCK %0.1f ns", clk_period_ns, 2.0 * HCLK_HALF_NS, 2.0 * TCK_HALF_NS));
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "eviction": run_eviction();
      "exhaustion": run_exhaustion();
      "conflicts": run_conflicts();
      "backpressure": run_backpressure();
      "axi_error": run_axi_error();
      "registers": run_registers();
      "invalidate": run_invalidate();
      "draws": run_draws();
      "resets": run_resets();
      "bist": run_bist();
      default: fail({"unknown run ", test_name});
    endcase
    wait_quiet("end of run");
    note($sformatf("%0d triangles in, %0d out, %0d dispatches, %0d writes, %0d most in flight", accepted_count, output_count,
                   dispatch_count, write_count, max_outstanding));
    if (accepted_count != output_count + discarded_count)
      fail($sformatf("%0d triangles lost", accepted_count - output_count - discarded_count));
    finish_run();
  end

endmodule
