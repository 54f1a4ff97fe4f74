// Miss queues and shader dispatch
module vcache_miss_arbiter
  import vcache_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // Banks
  input  logic [BANKS-1:0]                    miss_valid,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]    miss_entry,
  input  logic [BANKS-1:0][SET_BITS-1:0]      miss_set,
  input  logic [BANKS-1:0][SEQ_BITS-1:0]      miss_seq,
  input  logic [BANKS-1:0][TAG_BITS-1:0]      miss_tag,
  input  logic [BANKS-1:0][DRAW_BITS-1:0]     miss_draw,
  output logic [BANKS-1:0]                    miss_credit,

  // Shader dispatch
  output logic                                dispatch_valid,
  input  logic                                dispatch_ready,
  output logic [INDEX_BITS-1:0]               dispatch_index,
  output logic [DRAW_BITS-1:0]                dispatch_draw,
  output logic [SHADER_TAG_BITS-1:0]          dispatch_tag,
  output logic                                dispatched,
  output logic                                empty
);

  localparam int DEPTH = MISS_QUEUE_DEPTH;

  // Only the low sequence bits are needed to rebuild the index
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [SET_BITS-1:0]   set;
    logic [8:0]            seq;
    logic [TAG_BITS-1:0]   tag;
    logic [DRAW_BITS-1:0]  draw;
  } miss_t;

  typedef struct packed {
    logic [INDEX_BITS-1:0]      index;
    logic [DRAW_BITS-1:0]       draw;
    logic [SHADER_TAG_BITS-1:0] tag;
  } dispatch_t;

  logic [BANKS-1:0]         pending;
  logic [BANKS-1:0]         grant;
  logic                     fire;
  miss_t [BANKS-1:0]        head;
  logic [BANK_BITS-1:0]     last_q;
  logic [BANK_BITS-1:0]     winner;
  logic [BANKS-1:0]         credit_q;
  dispatch_t                word;
  logic                     reset_n_q;

  // Local copy of the core reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0] count_q;
    logic       write_q;
    logic       read_q;
    miss_t      slot_word [DEPTH];

    for (genvar s = 0; s < DEPTH; s++) begin : g_slot
      logic  slot_clk;
      miss_t slot_q;

      vcache_clock_gate u_gate (
        .clk      (clk),
        .enable   (miss_valid[b] && write_q == 1'(s)),
        .test_mode(test_mode),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= '{entry: miss_entry[b], set: miss_set[b], seq: miss_seq[b][8:0], tag: miss_tag[b],
                    draw: miss_draw[b]};
      end

      assign slot_word[s] = slot_q;
    end

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        count_q <= '0;
        write_q <= 1'b0;
        read_q <= 1'b0;
      end else begin
        count_q <= count_q + {1'b0, miss_valid[b]} - {1'b0, grant[b]};
        write_q <= write_q ^ miss_valid[b];
        read_q <= read_q ^ grant[b];
      end
    end

    assign pending[b] = count_q != 2'd0;
    assign head[b] = slot_word[read_q];
  end

  // Round robin, starting after the last bank served
  logic [BANKS-1:0] after_last;
  logic [BANKS-1:0] upper;

  assign after_last = ~((BANKS'(2) << last_q) - 1'b1);
  assign upper = pending & after_last;

  always_comb begin
    winner = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (pending[b]) winner = BANK_BITS'(b);
    end
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (upper[b]) winner = BANK_BITS'(b);
    end
  end

  // Grant while the output stage has room, whatever the shader does this cycle
  logic room;

  assign fire = room && pending != '0;
  assign grant = fire ? BANKS'(1) << winner : '0;
  assign word = '{index: rebuild_index(winner, head[winner].set, head[winner].tag, {6'b0, head[winner].seq}),
                  draw: head[winner].draw, tag: {winner, head[winner].entry}};

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      last_q <= '0;
      credit_q <= '0;
    end else begin
      if (fire) last_q <= winner;
      credit_q <= grant;
    end
  end

  // Two-entry output stage
  logic      main_valid;
  logic      spare_valid;
  dispatch_t main_word;

  vcache_output_stage #(
    .WIDTH($bits(dispatch_t))
  ) u_output (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .test_mode  (test_mode),
    .fire       (fire),
    .word       (word),
    .room       (room),
    .valid      (main_valid),
    .ready      (dispatch_ready),
    .data       (main_word),
    .spare_valid(spare_valid)
  );

  assign dispatch_valid = main_valid;
  assign dispatch_index = main_word.index;
  assign dispatch_draw = main_word.draw;
  assign dispatch_tag = main_word.tag;
  assign miss_credit = credit_q;
  assign dispatched = main_valid && dispatch_ready;
  assign empty = pending == '0 && !main_valid && !spare_valid;

endmodule
