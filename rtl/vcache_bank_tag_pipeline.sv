// Bank tag pipeline
module vcache_bank_tag_pipeline
  import vcache_pkg::*;
#(
  localparam int REQUEST_BITS = SET_BITS + SEQ_BITS + TAG_BITS + DRAW_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // New lookups from the request FIFO
  input  logic                    fresh_valid,
  input  logic [REQUEST_BITS-1:0] fresh_request,
  output logic                    fresh_take,

  // Replay queue
  input  logic                    replay_valid,
  input  logic [REQUEST_BITS-1:0] replay_request,
  input  logic                    replay_occupied,
  output logic                    replay_issue,
  output logic                    replay_append,
  output logic [REQUEST_BITS-1:0] replay_append_request,
  output logic                    replay_pop,
  output logic                    replay_rewind,
  output logic                    lookup_fail,

  // Release updates
  input  logic                    release_valid,
  input  logic [ENTRY_BITS-1:0]   release_entry,
  input  logic [SET_BITS-1:0]     release_set,
  input  logic [WAY_BITS-1:0]     release_way,
  output logic                    release_take,
  output logic [ENTRY_BITS-1:0]   release_ref_entry,
  input  logic [REF_BITS-1:0]     release_ref,
  output logic                    release_done,
  output logic [ENTRY_BITS-1:0]   release_done_entry,

  // Tag clear
  input  logic                    clearing,
  input  logic                    clear_write,
  input  logic [SET_BITS-1:0]     clear_set,
  output logic                    clear_quiet,
  output logic                    quiet,

  // Set in the read stage, for the in-flight counts
  output logic [SET_BITS-1:0]     read_set,

  // Lookup at the compare stage
  output logic                    lookup_active,
  output logic [SET_BITS-1:0]     lookup_set,
  output logic [SEQ_BITS-1:0]     lookup_seq,
  output logic [TAG_BITS-1:0]     lookup_tag,
  output logic [DRAW_BITS-1:0]    lookup_draw,
  input  logic [WAYS-1:0]         way_idle,

  // Outcome
  input  logic                    free_valid,
  input  logic [ENTRY_BITS-1:0]   free_entry,
  input  logic                    result_full,
  output logic                    commit,
  output logic                    allocate,
  output logic                    result_hit,
  output logic [WAY_BITS-1:0]     result_way,
  output logic [REF_BITS-1:0]     result_value,
  output logic                    link,
  output logic [ENTRY_BITS-1:0]   link_entry,

  // BIST
  input  logic                    bist_en,
  input  logic                    bist_valid,
  input  logic                    bist_write,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_background,
  input  logic                    bist_invert,
  input  logic                    bist_clear,
  output logic                    bist_fail
);

  localparam int SET_WORD_BITS = WAYS * WAY_WORD_BITS;
  localparam int KEY_BITS = SEQ_BITS + TAG_BITS;

  // Issue stage
  logic                    port_free;
  logic                    issue;
  logic [REQUEST_BITS-1:0] issue_request;
  logic [SET_BITS-1:0]     issue_set;

  // Read stage
  logic                    read_valid;
  logic                    read_release;
  logic                    read_replay;
  logic [REQUEST_BITS-SET_BITS-1:0] read_key;
  logic [ENTRY_BITS-1:0]   read_entry;
  logic [WAY_BITS-1:0]     read_way;

  // Compare stage
  logic                    compare_valid;
  logic                    compare_release;
  logic                    compare_replay;
  logic [SET_BITS-1:0]     compare_set;
  logic [SEQ_BITS-1:0]     compare_seq;
  logic [TAG_BITS-1:0]     compare_tag;
  logic [DRAW_BITS-1:0]    compare_draw;
  logic [ENTRY_BITS-1:0]   compare_entry;
  logic [WAY_BITS-1:0]     compare_way;
  logic                    write_match;
  logic                    written_match;
  logic                    write_set_equal;
  logic                    written_set_equal;
  logic [SET_WORD_BITS-1:0] stored_set;
  logic [SET_WORD_BITS-1:0] patched_set;
  logic [SET_WORD_BITS-1:0] current_set;
  logic [SET_WORD_BITS-1:0] new_set;
  logic [WAY_WORD_BITS-1:0] way_word [WAYS];
  logic [WAYS-1:0]         way_valid;
  logic [WAYS-1:0]         way_pending;
  logic [WAYS-1:0]         way_hit;
  logic [WAYS-1:0]         way_merge;
  logic [WAYS-1:0]         way_usable;
  logic [WAYS-1:0]         way_preferred;
  logic [WAYS-1:0]         usable_rotated;
  logic [WAY_BITS-1:0]     hit_way;
  logic [WAY_BITS-1:0]     merge_way;
  logic [WAY_BITS-1:0]     victim_way;
  logic [WAY_BITS-1:0]     victim_ptr;
  logic                    hit;
  logic                    merge;
  logic                    need_entry;
  logic                    victim_found;
  logic                    diverted;
  logic                    kill;
  logic [ENTRY_BITS-1:0]   lookup_entry;
  logic [WAY_BITS-1:0]     change_way;
  logic [WAY_WORD_BITS-1:0] change_word;
  logic [KEY_BITS-1:0]     release_key;

  // Write register, written into the SRAM in the cycle after the compare
  logic                    write_load;
  logic                    write_valid;
  logic                    write_release;
  logic                    write_clear;
  logic [SET_BITS-1:0]     write_set;
  logic [WAY_BITS-1:0]     write_way;
  logic [ENTRY_BITS-1:0]   write_entry;
  logic [SET_WORD_BITS-1:0] write_data;
  logic                    write_clk;

  // Way written in the previous cycle, for lookups that read before it
  logic                    written_valid;
  logic [WAY_BITS-1:0]     written_way;
  logic [WAY_WORD_BITS-1:0] written_word;
  logic                    written_clk;

  function automatic logic [WAY_BITS-1:0] first_way(input logic [WAYS-1:0] ways);
    first_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) first_way = WAY_BITS'(w);
    end
  endfunction

  // Pick the operation for the SRAM
  // A write from the compare stage takes the port first, then releases, replays and new lookups
  assign port_free     = ~write_valid & ~clearing & ~bist_en;
  assign release_take  = port_free & release_valid;
  assign replay_issue  = port_free & ~release_valid & replay_valid;
  assign fresh_take    = port_free & ~release_valid & ~replay_occupied & fresh_valid;
  assign issue         = release_take | replay_issue | fresh_take;
  assign issue_request = replay_issue ? replay_request : fresh_request;
  assign issue_set     = release_take ? release_set : issue_request[REQUEST_BITS-1 -: SET_BITS];

  vcache_tag_ram u_tag_ram (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .func_ce(write_valid | issue),
    .func_we(write_valid),
    .func_addr(write_valid ? write_set : issue_set),
    .func_wdata(write_data),
    .read_data(stored_set),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // Advance the read and compare stages
  // A replay that fails takes the younger replays in flight back with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_valid    <= issue & ~(replay_issue & kill);
      compare_valid <= read_valid & ~(read_replay & kill);
    end
  end

  always_ff @(posedge clk) begin
    read_release <= release_take;
    read_replay  <= replay_issue;
    read_key     <= issue_request[REQUEST_BITS-SET_BITS-1:0];
    read_set     <= issue_set;
    read_entry   <= release_entry;
    read_way     <= release_way;

    compare_release <= read_release;
    compare_replay  <= read_replay;
    compare_set     <= read_set;
    {compare_seq, compare_tag, compare_draw} <= read_key;
    compare_entry   <= read_entry;
    compare_way     <= read_way;
  end

  // Compare sets for the bypass one stage early
  // In the next cycle the write register holds this compare's write, and the written way holds today's write
  always_ff @(posedge clk) begin
    write_set_equal   <= (compare_set == read_set);
    written_set_equal <= (write_set == read_set);
  end

  assign write_match   = write_valid & ~write_clear & write_set_equal;
  assign written_match = written_valid & written_set_equal;

  // Bring in the writes that the SRAM read missed
  always_comb begin
    patched_set = stored_set;
    for (int w = 0; w < WAYS; w++) begin
      if (written_match && (written_way == WAY_BITS'(w))) begin
        patched_set[w*WAY_WORD_BITS +: WAY_WORD_BITS] = written_word;
      end
    end
    current_set = write_match ? write_data : patched_set;
  end

  // Compare the four ways
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [1:0] state;
    logic       same_key;

    assign way_word[w]    = current_set[w*WAY_WORD_BITS +: WAY_WORD_BITS];
    assign state          = way_word[w][WAY_WORD_BITS-1 -: 2];
    assign same_key       = (way_word[w][WAY_WORD_BITS-3 -: KEY_BITS] == {compare_seq, compare_tag});
    assign way_valid[w]   = (state == STATE_VALID);
    assign way_pending[w] = (state == STATE_PENDING);
    assign way_hit[w]     = way_valid[w] & same_key;
    assign way_merge[w]   = way_pending[w] & same_key;
    assign way_usable[w]  = way_idle[w] & ~way_pending[w];
  end

  // Choose a victim, an empty way first, otherwise round robin
  assign way_preferred  = way_usable & ~way_valid;
  assign usable_rotated = WAYS'({way_usable, way_usable} >> victim_ptr);
  assign victim_found   = |way_usable;
  assign victim_way     = (|way_preferred) ? first_way(way_preferred)
                                           : first_way(usable_rotated) + victim_ptr;

  assign hit_way    = first_way(way_hit);
  assign merge_way  = first_way(way_merge);
  assign hit        = |way_hit;
  assign merge      = ~hit & (|way_merge);
  assign need_entry = ~hit & ~merge;

  // Decide the lookup
  // A new lookup behind a replayed one joins the replay queue without looking at its result
  assign diverted      = ~compare_replay & replay_occupied;
  assign lookup_active = compare_valid & ~compare_release & ~diverted;
  assign lookup_fail   = lookup_active & (result_full | (need_entry & ~(victim_found & free_valid)));
  assign commit        = lookup_active & ~lookup_fail;
  assign allocate      = commit & need_entry;
  assign kill          = lookup_fail & compare_replay;

  assign replay_append         = compare_valid & ~compare_release & ~compare_replay & (diverted | lookup_fail);
  assign replay_append_request = {compare_set, compare_seq, compare_tag, compare_draw};
  assign replay_pop            = commit & compare_replay;
  assign replay_rewind         = kill;

  assign lookup_set  = compare_set;
  assign lookup_seq  = compare_seq;
  assign lookup_tag  = compare_tag;
  assign lookup_draw = compare_draw;

  assign lookup_entry = merge ? way_word[merge_way][ENTRY_BITS-1:0] : free_entry;
  assign result_hit   = hit;
  assign result_way   = hit ? hit_way : (merge ? merge_way : victim_way);
  assign result_value = hit ? way_word[hit_way][REF_BITS-1:0]
                            : {{(REF_BITS - ENTRY_BITS){1'b0}}, lookup_entry};
  assign link         = commit & ~hit;
  assign link_entry   = lookup_entry;

  // Build the new set
  assign release_ref_entry = compare_entry;
  assign release_key       = way_word[compare_way][WAY_WORD_BITS-3 -: KEY_BITS];
  assign change_way        = compare_release ? compare_way : victim_way;
  assign change_word       = compare_release
      ? {STATE_VALID, release_key, release_ref}
      : {STATE_PENDING, compare_seq, compare_tag, {(REF_BITS - ENTRY_BITS){1'b0}}, free_entry};

  always_comb begin
    new_set = current_set;
    for (int w = 0; w < WAYS; w++) begin
      if (change_way == WAY_BITS'(w)) new_set[w*WAY_WORD_BITS +: WAY_WORD_BITS] = change_word;
    end
  end

  // Load the write register
  assign write_load = (compare_valid & compare_release) | allocate | clear_write;

  always_ff @(posedge clk) begin
    if (!rst_n) write_valid <= 1'b0;
    else write_valid <= write_load;
  end

  vcache_clock_gate u_write_gate (
    .clk(clk),
    .enable(compare_valid | clear_write),
    .test_mode(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_release <= compare_release & ~clear_write;
    write_clear   <= clear_write;
    write_set     <= clear_write ? clear_set : compare_set;
    write_way     <= change_way;
    write_entry   <= compare_entry;
    write_data    <= clear_write ? '0 : new_set;
  end

  assign release_done       = write_valid & write_release;
  assign release_done_entry = write_entry;

  // Keep the written way one more cycle
  always_ff @(posedge clk) begin
    if (!rst_n) written_valid <= 1'b0;
    else written_valid <= write_valid & ~write_clear;
  end

  vcache_clock_gate u_written_gate (
    .clk(clk),
    .enable(write_valid),
    .test_mode(test_mode),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_way  <= write_way;
    written_word <= write_data[write_way*WAY_WORD_BITS +: WAY_WORD_BITS];
  end

  // Rotate the victim choice on each allocation
  always_ff @(posedge clk) begin
    if (!rst_n) victim_ptr <= '0;
    else if (allocate) victim_ptr <= victim_ptr + 1'b1;
  end

  assign quiet       = ~read_valid & ~compare_valid & ~write_valid;
  assign clear_quiet = ~read_valid & ~compare_valid & ~(write_valid & ~write_clear);

endmodule
