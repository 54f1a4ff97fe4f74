// Per-bank return buffer
module vcache_return_buffer
  import vcache_pkg::*;
#(
  parameter bit BYPASS = 1'b0,
  localparam int WORD_BITS = REF_BITS + POSITION_BITS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // Results from the bank
  input  logic                      in_valid,
  input  logic [WORD_BITS-1:0]      in_word,
  output logic [1:0]                credit,

  // First three results, shown to the assembler
  output logic [2:0][WORD_BITS-1:0] head_word,
  output logic [2:0]                first,
  output logic [2:0]                held,
  output logic [2:0]                passing,
  output logic [WORD_BITS-1:0]      bypass_word,
  input  logic [1:0]                take,
  output logic                      empty
);

  // Three head slots in a ring, and the rest of the buffer behind them
  localparam int HEAD = 3;
  localparam int BACK = RETURN_BUFFER_DEPTH - HEAD;
  localparam int BACK_BITS = $clog2(BACK + 1);

  logic                   reset_n_q;
  logic [1:0]             held_q;
  logic [HEAD-1:0]        first_q;
  logic [BACK_BITS-1:0]   backed_q;
  logic [BACK-1:0]        back_write_q;
  logic [BACK-1:0]        back_read_q;
  logic [WORD_BITS-1:0]   back_word [BACK];
  logic [WORD_BITS-1:0]   back_head;
  logic [WORD_BITS-1:0]   fill_word;
  logic                   bypassed;
  logic [1:0]             from_head;
  logic [1:0]             held_left;
  logic [HEAD-1:0]        first_next;
  logic [HEAD-1:0]        fill_slot;
  logic                   fill;
  logic                   to_back;
  logic                   refill;

  // Local copy of the core reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // A far bank's new result can be taken from the transport register when it is next in order
  assign bypassed = BYPASS && in_valid && backed_q == '0 && take > held_q;
  assign from_head = take - 2'(bypassed);
  assign held_left = held_q - from_head;

  // Rotate the first slot past the taken results
  always_comb begin
    case (from_head)
      2'd1: first_next = {first_q[1:0], first_q[2]};
      2'd2: first_next = {first_q[0], first_q[2:1]};
      default: first_next = first_q;
    endcase
  end

  // Fill one free head slot a cycle, from the back entries first
  assign refill = backed_q != '0 && held_left != 2'd3;
  assign to_back = in_valid && !bypassed && (backed_q != '0 || held_left == 2'd3);
  assign fill = refill || (in_valid && !bypassed && !to_back);
  assign fill_word = (backed_q != '0) ? back_head : in_word;

  always_comb begin
    case (held_left)
      2'd1: fill_slot = {first_next[1:0], first_next[2]};
      2'd2: fill_slot = {first_next[0], first_next[2:1]};
      default: fill_slot = first_next;
    endcase
  end

  for (genvar j = 0; j < HEAD; j++) begin : g_head
    logic                 slot_clk;
    logic [WORD_BITS-1:0] slot_q;

    vcache_clock_gate u_gate (
      .clk      (clk),
      .enable   (fill && fill_slot[j]),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= fill_word;
    end

    assign head_word[j] = slot_q;
  end

  // Write every result into the free back entry at the write pointer; it counts only when kept
  for (genvar i = 0; i < BACK; i++) begin : g_back
    logic                 entry_clk;
    logic [WORD_BITS-1:0] entry_q;

    vcache_clock_gate u_gate (
      .clk      (clk),
      .enable   (in_valid && back_write_q[i]),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_word;
    end

    assign back_word[i] = entry_q;
  end

  always_comb begin
    back_head = '0;
    for (int i = 0; i < BACK; i++) begin
      if (back_read_q[i]) back_head = back_head | back_word[i];
    end
  end

  // The bank holds one credit for each free entry
  logic [1:0] credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      held_q <= '0;
      first_q <= HEAD'(1);
      backed_q <= '0;
      back_write_q <= BACK'(1);
      back_read_q <= BACK'(1);
      credit_q <= '0;
    end else begin
      held_q <= held_left + 2'(fill);
      first_q <= first_next;
      backed_q <= backed_q + BACK_BITS'(to_back) - BACK_BITS'(refill);
      if (to_back) back_write_q <= {back_write_q[BACK-2:0], back_write_q[BACK-1]};
      if (refill) back_read_q <= {back_read_q[BACK-2:0], back_read_q[BACK-1]};
      credit_q <= take;
    end
  end

  assign first = first_q;
  assign held = {held_q == 2'd3, held_q >= 2'd2, held_q != 2'd0};

  // Offer the new result as the next rank when nothing waits in the back entries
  always_comb begin
    for (int r = 0; r < HEAD; r++) begin
      passing[r] = BYPASS && in_valid && backed_q == '0 && held_q == 2'(r);
    end
  end

  assign bypass_word = BYPASS ? in_word : '0;
  assign credit = credit_q;
  assign empty = held_q == '0 && backed_q == '0;

endmodule
