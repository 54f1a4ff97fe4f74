// Bank pending-miss table
module vcache_bank_pending_table
  import vcache_pkg::*;
#(
  parameter int ENTRIES = 16,
  localparam int ENTRY_SPACE = 1 << ENTRY_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Release port
  input  logic                  rel_valid,
  input  logic [ENTRY_BITS-1:0] rel_entry,
  input  logic [REF_BITS-1:0]   rel_ref,

  // Allocation and merges at the compare stage
  input  logic                  lookup_active,
  input  logic                  allocate,
  input  logic [SET_BITS-1:0]   allocate_set,
  input  logic [WAY_BITS-1:0]   allocate_way,
  input  logic                  link,
  input  logic [ENTRY_BITS-1:0] link_entry,
  input  logic [5:0]            link_index,
  output logic                  free_valid,
  output logic [ENTRY_BITS-1:0] free_entry,

  // Release updates for the tag pipeline
  output logic                  release_valid,
  output logic [ENTRY_BITS-1:0] release_entry,
  output logic [SET_BITS-1:0]   release_set,
  output logic [WAY_BITS-1:0]   release_way,
  input  logic                  release_take,
  input  logic [ENTRY_BITS-1:0] release_ref_entry,
  output logic [REF_BITS-1:0]   release_ref,
  input  logic                  release_done,
  input  logic [ENTRY_BITS-1:0] release_done_entry,

  // Position writes
  input  logic [ENTRY_BITS-1:0] position_entry,
  output logic [SET_BITS-1:0]   position_set,
  output logic [WAY_BITS-1:0]   position_way,
  input  logic                  position_done,
  input  logic [ENTRY_BITS-1:0] position_done_entry,

  // Results leaving the bank
  input  logic                  send_entry_result,
  input  logic [ENTRY_BITS-1:0] send_entry,
  input  logic [5:0]            send_index,
  output logic [REF_BITS-1:0]   send_ref,
  output logic [ENTRY_SPACE-1:0] ready_next,

  output logic                  in_use
);

  // Start the checks after the first reset of two cycles
  // A random start can hold rst_n high over state that no reset has cleared, or pulse it low
  // for a single cycle, which clears the counts but not what was read from them. Each
  // assertion below waits until rst_n has been low on two edges in a row.
  logic reset_held = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= ~rst_n;
    if (!rst_n && reset_held) reset_seen <= 1'b1;
  end

  logic                  port_valid;
  logic [ENTRY_BITS-1:0] port_entry;
  logic [REF_BITS-1:0]   port_ref;

  logic [ENTRIES-1:0]    busy;
  logic [ENTRIES-1:0]    written;
  logic [ENTRIES-1:0]    released;
  logic [ENTRIES-1:0]    waiting;
  logic [SET_BITS-1:0]   entry_set [ENTRY_SPACE];
  logic [WAY_BITS-1:0]   entry_way [ENTRY_SPACE];
  logic [REF_BITS-1:0]   entry_ref [ENTRY_SPACE];
  logic [5:0]            entry_last [ENTRIES];

  logic [ENTRIES-1:0]    free_onehot;
  logic [ENTRIES-1:0]    waiting_onehot;
  logic                  waiting_any;
  logic [ENTRY_BITS-1:0] waiting_first;
  logic                  release_load;
  logic [ENTRIES-1:0]    freeing;

  // Register the release port
  // The data flops load every cycle, because rel_valid comes too late for a clock gate enable
  always_ff @(posedge clk) begin
    if (!rst_n) port_valid <= 1'b0;
    else port_valid <= rel_valid;
  end

  always_ff @(posedge clk) begin
    port_entry <= rel_entry;
    port_ref   <= rel_ref;
  end

  // Pick the lowest free entry and the lowest waiting release
  always_comb begin
    free_entry    = '0;
    waiting_first = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e]) free_entry = ENTRY_BITS'(e);
      if (waiting[e]) waiting_first = ENTRY_BITS'(e);
    end
  end

  assign free_valid  = ~&busy;
  assign waiting_any = |waiting;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_onehot
    assign free_onehot[e]    = (free_entry == ENTRY_BITS'(e)) & ~busy[e];
    assign waiting_onehot[e] = (waiting_first == ENTRY_BITS'(e)) & waiting[e];
    assign freeing[e]        = send_entry_result & (send_entry == ENTRY_BITS'(e))
                               & (entry_last[e] == send_index);
  end

  // Entry fields
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                place_clk;
    logic                ref_clk;
    logic [SET_BITS-1:0] set_q;
    logic [WAY_BITS-1:0] way_q;
    logic [REF_BITS-1:0] ref_q;

    // Write set and way into the free entry whenever a lookup compares
    vcache_clock_gate u_place_gate (
      .clk(clk),
      .enable(lookup_active & free_onehot[e]),
      .test_mode(test_mode),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      set_q <= allocate_set;
      way_q <= allocate_way;
    end

    assign entry_set[e] = set_q;
    assign entry_way[e] = way_q;

    vcache_clock_gate u_ref_gate (
      .clk(clk),
      .enable(port_valid && (port_entry == ENTRY_BITS'(e))),
      .test_mode(test_mode),
      .gated_clk(ref_clk)
    );

    always_ff @(posedge ref_clk) begin
      ref_q <= port_ref;
    end

    assign entry_ref[e] = ref_q;

    always_ff @(posedge clk) begin
      if (link && (link_entry == ENTRY_BITS'(e))) entry_last[e] <= link_index;
    end

    // Entry state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[e]     <= 1'b0;
        written[e]  <= 1'b0;
        released[e] <= 1'b0;
        waiting[e]  <= 1'b0;
      end else begin
        if (allocate && free_onehot[e]) begin
          busy[e]     <= 1'b1;
          written[e]  <= 1'b0;
          released[e] <= 1'b0;
        end else if (freeing[e]) begin
          busy[e]     <= 1'b0;
          written[e]  <= 1'b0;
          released[e] <= 1'b0;
        end else begin
          if (position_done && (position_done_entry == ENTRY_BITS'(e))) written[e] <= 1'b1;
          if (release_done && (release_done_entry == ENTRY_BITS'(e))) released[e] <= 1'b1;
        end

        if (port_valid && (port_entry == ENTRY_BITS'(e))) waiting[e] <= 1'b1;
        else if (release_load && waiting_onehot[e]) waiting[e] <= 1'b0;
      end
    end

    // Check that a merge joins an entry whose release has not been written
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        !(link && !allocate && (link_entry == ENTRY_BITS'(e)))
        || (busy[e] && !released[e] && !(release_done && (release_done_entry == ENTRY_BITS'(e)))))
      else $error("merge into entry %0d after its release", e);

    assign ready_next[e] = ~freeing[e]
        & (written[e] | (position_done && (position_done_entry == ENTRY_BITS'(e))))
        & (released[e] | (release_done && (release_done_entry == ENTRY_BITS'(e))));
  end

  // Entry numbers beyond the table read as zero
  for (genvar e = ENTRIES; e < ENTRY_SPACE; e++) begin : g_unused
    assign entry_set[e]  = '0;
    assign entry_way[e]  = '0;
    assign entry_ref[e]  = '0;
    assign ready_next[e] = 1'b0;
  end

  // Hold the next release update ready for issue
  assign release_load = ~release_valid | release_take;

  always_ff @(posedge clk) begin
    if (!rst_n) release_valid <= 1'b0;
    else if (release_load) release_valid <= waiting_any;
  end

  always_ff @(posedge clk) begin
    if (release_load) begin
      release_entry <= waiting_first;
      release_set   <= entry_set[waiting_first];
      release_way   <= entry_way[waiting_first];
    end
  end

  // Look up fields by entry number
  assign release_ref  = entry_ref[release_ref_entry];
  assign send_ref     = entry_ref[send_entry];
  assign position_set = entry_set[position_entry];
  assign position_way = entry_way[position_entry];

  assign in_use = (|busy) | waiting_any | port_valid | release_valid;

  // Check that a merge joins an entry of the table
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !link || allocate || (link_entry < ENTRY_BITS'(ENTRIES)))
    else $error("merge into entry %0d beyond the table", link_entry);

endmodule
