// Vertex cache bank
module vcache_bank
  import vcache_pkg::*;
#(
  parameter int PENDING_ENTRIES = 21
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [4:0]               scan_in,
  output logic [4:0]               scan_out,

  // Lookups
  input  logic                     req_valid,
  input  logic [SET_BITS-1:0]      req_set,
  input  logic [SEQ_BITS-1:0]      req_seq,
  input  logic [TAG_BITS-1:0]      req_tag,
  input  logic [DRAW_BITS-1:0]     req_draw,
  output logic                     req_credit,

  // Results
  input  logic [1:0]               res_credit,
  output logic                     res_valid,
  output logic [POSITION_BITS-1:0] res_position,
  output logic [REF_BITS-1:0]      res_ref,

  // Misses
  input  logic                     miss_credit,
  output logic                     miss_valid,
  output logic [ENTRY_BITS-1:0]    miss_entry,
  output logic [SET_BITS-1:0]      miss_set,
  output logic [SEQ_BITS-1:0]      miss_seq,
  output logic [TAG_BITS-1:0]      miss_tag,
  output logic [DRAW_BITS-1:0]     miss_draw,

  // Positions and releases from the writer
  input  logic                     pos_valid,
  input  logic [ENTRY_BITS-1:0]    pos_entry,
  input  logic [POSITION_BITS-1:0] pos_position,
  input  logic                     rel_valid,
  input  logic [ENTRY_BITS-1:0]    rel_entry,
  input  logic [REF_BITS-1:0]      rel_ref,

  // Clear and status
  input  logic                     clear_req,
  output logic                     bank_ready,
  output logic                     bank_idle,

  // Memory BIST
  input  logic                     bist_en,
  input  logic                     bist_valid,
  input  logic                     bist_write,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_background,
  input  logic                     bist_invert,
  input  logic                     bist_clear,
  output logic [1:0]               bist_fail
);

  localparam int REQUEST_BITS = SET_BITS + SEQ_BITS + TAG_BITS + DRAW_BITS;
  localparam int ENTRY_SPACE = 1 << ENTRY_BITS;

  logic reset_n;

  // Register the reset at the port
  // The port leaves too little of the cycle for a tree to every flop, so the bank enters and
  // leaves reset one cycle after rst_n.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic [5:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  // verilator lint_on UNUSEDSIGNAL
  assign scan_out = '0;

  // Request FIFO and replay queue
  logic                    fresh_valid;
  logic [REQUEST_BITS-1:0] fresh_request;
  logic                    fresh_take;
  logic                    replay_valid;
  logic [REQUEST_BITS-1:0] replay_request;
  logic                    replay_occupied;
  logic                    replay_issue;
  logic                    replay_append;
  logic [REQUEST_BITS-1:0] replay_append_request;
  logic                    replay_pop;
  logic                    replay_rewind;
  logic                    lookup_fail;
  logic                    retry_event;

  // Tag pipeline outcome
  logic                    lookup_active;
  logic [SET_BITS-1:0]     read_set;
  logic [SET_BITS-1:0]     lookup_set;
  logic [SEQ_BITS-1:0]     lookup_seq;
  logic [TAG_BITS-1:0]     lookup_tag;
  logic [DRAW_BITS-1:0]    lookup_draw;
  logic [WAYS-1:0]         way_idle;
  logic                    commit;
  logic                    allocate;
  logic                    result_hit;
  logic [WAY_BITS-1:0]     result_way;
  logic [REF_BITS-1:0]     result_value;
  logic                    link;
  logic [ENTRY_BITS-1:0]   link_entry;
  logic                    pipeline_quiet;
  logic                    clear_quiet;

  // Pending-miss entries
  logic                    free_valid;
  logic [ENTRY_BITS-1:0]   free_entry;
  logic                    release_valid;
  logic [ENTRY_BITS-1:0]   release_entry;
  logic [SET_BITS-1:0]     release_set;
  logic [WAY_BITS-1:0]     release_way;
  logic                    release_take;
  logic [ENTRY_BITS-1:0]   release_ref_entry;
  logic [REF_BITS-1:0]     release_ref;
  logic                    release_done;
  logic [ENTRY_BITS-1:0]   release_done_entry;
  logic [ENTRY_SPACE-1:0]  entry_ready_next;
  logic                    entries_in_use;

  // Results and positions
  logic                    result_full;
  logic                    result_empty;
  logic [5:0]              result_tail;
  logic                    send;
  logic [SET_BITS-1:0]     head_set;
  logic [WAY_BITS-1:0]     head_way;
  logic                    head_hit;
  logic [REF_BITS-1:0]     head_value;
  logic [5:0]              head_index;
  logic [REF_BITS-1:0]     entry_ref;
  logic [ENTRY_BITS-1:0]   position_entry;
  logic [SET_BITS-1:0]     position_set;
  logic [WAY_BITS-1:0]     position_way;
  logic                    position_done;
  logic [ENTRY_BITS-1:0]   position_done_entry;
  logic                    data_port_busy;
  logic                    data_active;
  logic                    miss_empty;
  logic                    credits_home;

  // Clear
  logic                    clearing;
  logic                    clear_write;
  logic [SET_BITS-1:0]     clear_set;

  // BIST broadcast register
  logic                    bist_en_q;
  logic                    bist_valid_q;
  logic                    bist_write_q;
  logic [7:0]              bist_addr_q;
  logic                    bist_background_q;
  logic                    bist_invert_q;
  logic                    bist_clear_q;

  // Register the BIST broadcast
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_en_q    <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_q    <= bist_en;
      bist_valid_q <= bist_valid;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_write_q      <= bist_write;
    bist_addr_q       <= bist_addr;
    bist_background_q <= bist_background;
    bist_invert_q     <= bist_invert;
  end

  vcache_bank_request_fifo #(
    .WIDTH(REQUEST_BITS),
    .DEPTH(BANK_REQUEST_DEPTH)
  ) u_request_fifo (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .req_valid(req_valid),
    .req_data({req_set, req_seq, req_tag, req_draw}),
    .req_credit(req_credit),
    .head_valid(fresh_valid),
    .head_data(fresh_request),
    .take(fresh_take)
  );

  // Reissue after a release is written or a result leaves
  assign retry_event = release_done | send;

  vcache_bank_replay_queue #(
    .WIDTH(REQUEST_BITS)
  ) u_replay_queue (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .append(replay_append),
    .append_data(replay_append_request),
    .issue_valid(replay_valid),
    .issue_data(replay_request),
    .issue(replay_issue),
    .pop(replay_pop),
    .rewind(replay_rewind),
    .occupied(replay_occupied),
    .fail(lookup_fail),
    .retry_event(retry_event)
  );

  vcache_bank_tag_pipeline u_tag_pipeline (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .fresh_valid(fresh_valid),
    .fresh_request(fresh_request),
    .fresh_take(fresh_take),
    .replay_valid(replay_valid),
    .replay_request(replay_request),
    .replay_occupied(replay_occupied),
    .replay_issue(replay_issue),
    .replay_append(replay_append),
    .replay_append_request(replay_append_request),
    .replay_pop(replay_pop),
    .replay_rewind(replay_rewind),
    .lookup_fail(lookup_fail),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .release_set(release_set),
    .release_way(release_way),
    .release_take(release_take),
    .release_ref_entry(release_ref_entry),
    .release_ref(release_ref),
    .release_done(release_done),
    .release_done_entry(release_done_entry),
    .clearing(clearing),
    .clear_write(clear_write),
    .clear_set(clear_set),
    .clear_quiet(clear_quiet),
    .quiet(pipeline_quiet),
    .read_set(read_set),
    .lookup_active(lookup_active),
    .lookup_set(lookup_set),
    .lookup_seq(lookup_seq),
    .lookup_tag(lookup_tag),
    .lookup_draw(lookup_draw),
    .way_idle(way_idle),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .result_full(result_full),
    .commit(commit),
    .allocate(allocate),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_value(result_value),
    .link(link),
    .link_entry(link_entry),
    .bist_en(bist_en_q),
    .bist_valid(bist_valid_q),
    .bist_write(bist_write_q),
    .bist_addr(bist_addr_q),
    .bist_background(bist_background_q),
    .bist_invert(bist_invert_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[0])
  );

  vcache_bank_inflight_counts u_inflight_counts (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .read_set(read_set),
    .lookup_active(lookup_active),
    .lookup_set(lookup_set),
    .way_idle(way_idle),
    .increment(commit),
    .increment_way(result_way),
    .decrement(send),
    .decrement_set(head_set),
    .decrement_way(head_way)
  );

  vcache_bank_pending_table #(
    .ENTRIES(PENDING_ENTRIES)
  ) u_pending_table (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .rel_valid(rel_valid),
    .rel_entry(rel_entry),
    .rel_ref(rel_ref),
    .lookup_active(lookup_active),
    .allocate(allocate),
    .allocate_set(lookup_set),
    .allocate_way(result_way),
    .link(link),
    .link_entry(link_entry),
    .link_index(result_tail),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .release_set(release_set),
    .release_way(release_way),
    .release_take(release_take),
    .release_ref_entry(release_ref_entry),
    .release_ref(release_ref),
    .release_done(release_done),
    .release_done_entry(release_done_entry),
    .position_entry(position_entry),
    .position_set(position_set),
    .position_way(position_way),
    .position_done(position_done),
    .position_done_entry(position_done_entry),
    .send_entry_result(send & ~head_hit),
    .send_entry(head_value[ENTRY_BITS-1:0]),
    .send_index(head_index),
    .send_ref(entry_ref),
    .ready_next(entry_ready_next),
    .in_use(entries_in_use)
  );

  vcache_bank_result_queue u_result_queue (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .res_credit(res_credit),
    .slot_write(lookup_active & ~result_full),
    .push(commit),
    .push_set(lookup_set),
    .push_way(result_way),
    .push_hit(result_hit),
    .push_value(result_value),
    .full(result_full),
    .tail_index(result_tail),
    .entry_ready_next(entry_ready_next),
    .hold(data_port_busy | bist_en_q),
    .send(send),
    .head_set(head_set),
    .head_way(head_way),
    .head_hit(head_hit),
    .head_value(head_value),
    .head_index(head_index),
    .empty(result_empty),
    .credits_home(credits_home)
  );

  vcache_bank_miss_queue #(
    .ENTRIES(PENDING_ENTRIES)
  ) u_miss_queue (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .slot_write(lookup_active),
    .push(allocate),
    .push_entry(free_entry),
    .push_set(lookup_set),
    .push_seq(lookup_seq),
    .push_tag(lookup_tag),
    .push_draw(lookup_draw),
    .miss_credit(miss_credit),
    .miss_valid(miss_valid),
    .miss_entry(miss_entry),
    .miss_set(miss_set),
    .miss_seq(miss_seq),
    .miss_tag(miss_tag),
    .miss_draw(miss_draw),
    .empty(miss_empty)
  );

  vcache_bank_data_path u_data_path (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .pos_valid(pos_valid),
    .pos_entry(pos_entry),
    .pos_position(pos_position),
    .position_entry(position_entry),
    .position_set(position_set),
    .position_way(position_way),
    .position_done(position_done),
    .position_done_entry(position_done_entry),
    .port_busy(data_port_busy),
    .send(send),
    .send_set(head_set),
    .send_way(head_way),
    .send_ref(head_hit ? head_value : entry_ref),
    .res_valid(res_valid),
    .res_position(res_position),
    .res_ref(res_ref),
    .bist_en(bist_en_q),
    .bist_valid(bist_valid_q),
    .bist_write(bist_write_q),
    .bist_addr(bist_addr_q),
    .bist_background(bist_background_q),
    .bist_invert(bist_invert_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[1]),
    .active(data_active)
  );

  vcache_bank_clear u_clear (
    .clk(clk),
    .rst_n(reset_n),
    .clear_req(clear_req),
    .hold(bist_en_q),
    .pipeline_quiet(clear_quiet),
    .clearing(clearing),
    .clear_write(clear_write),
    .clear_set(clear_set),
    .bank_ready(bank_ready)
  );

  // Report idle from a flop
  // Idle also waits for every result credit, so that a drained top has an empty return path
  always_ff @(posedge clk) begin
    if (!reset_n) bank_idle <= 1'b0;
    else bank_idle <= ~fresh_valid & ~replay_occupied & pipeline_quiet & result_empty
                      & ~entries_in_use & miss_empty & ~data_active & ~clearing & credits_home;
  end

  // Start the checks after the first reset of two cycles
  // A random start can hold reset_n high over state that no reset has cleared, or pulse it low
  // for a single cycle, which clears the counts but not what was read from them. Each
  // assertion below waits until reset_n has been low on two edges in a row.
  logic reset_held = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= ~reset_n;
    if (!reset_n && reset_held) reset_seen <= 1'b1;
  end

  // Check that clears start on an idle bank and memory tests outside a clear
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !clear_req || bank_idle)
    else $error("clear_req while the bank is busy");
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !bist_en || bist_en_q || bank_ready)
    else $error("bist_en raised during a tag clear");

endmodule
