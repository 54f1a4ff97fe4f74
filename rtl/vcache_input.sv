// Triangle input port
module vcache_input
  import vcache_pkg::*;
#(
  parameter int CREDITS = 6,
  localparam int TRIANGLE_BITS = 2 * BANKS + 5 + SEQ_BITS + DRAW_BITS + 3 * (TAG_BITS + SET_BITS + BANK_BITS)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // Triangle port
  input  logic                     tri_in_valid,
  output logic                     tri_in_ready,
  input  logic                     tri_in_first,
  input  logic [INDEX_BITS-1:0]    tri_in_index0,
  input  logic [INDEX_BITS-1:0]    tri_in_index1,
  input  logic [INDEX_BITS-1:0]    tri_in_index2,
  input  logic [DRAW_BITS-1:0]     tri_in_draw,

  // Hub
  input  logic                     hub_open,
  input  logic                     hub_credit,
  input  logic                     hub_wrap_go,
  output logic                     out_valid,
  output logic                     out_quiet,
  output logic                     out_wrap_wait,
  output logic [TRIANGLE_BITS-1:0] out_triangle
);

  typedef struct packed {
    logic                       first;
    logic [DRAW_BITS-1:0]       draw;
    logic [2:0][INDEX_BITS-1:0] index;
  } port_t;

  typedef struct packed {
    logic [BANKS-1:0][1:0]      need;
    logic [1:0]                 rank2;
    logic                       rank1;
    logic [2:1]                 lookup;
    logic [SEQ_BITS-1:0]        seq;
    logic [DRAW_BITS-1:0]       draw;
    logic [2:0][TAG_BITS-1:0]   tag;
    logic [2:0][SET_BITS-1:0]   set;
    logic [2:0][BANK_BITS-1:0]  bank;
  } triangle_t;

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic                   reset_n_q;
  logic                   accept;
  logic                   ready_q;
  logic [CREDIT_BITS-1:0] credits_q;
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_used;
  logic                   port_clk;
  logic                   port_valid_q;
  port_t                  port_q;
  triangle_t              triangle;
  logic [SEQ_BITS-1:0]    seq_q;
  logic [SEQ_BITS-1:0]    seq_next_q;
  logic                   seq_last_q;
  logic [DRAW_BITS-1:0]   last_draw_q;
  logic                   fresh_q;
  logic                   new_draw;

  // Local copy of the core reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Port register: the pins reach its flops through the capture enable alone
  assign accept = tri_in_valid && ready_q;

  vcache_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (accept),
    .test_mode(test_mode),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_q <= '{first: tri_in_first, draw: tri_in_draw, index: {tri_in_index2, tri_in_index1, tri_in_index0}};
  end

  // Count the hub's free input slots
  assign credits_kept = credits_q + CREDIT_BITS'(hub_credit);
  assign credits_used = credits_kept - 1'b1;

  // Near the end of the draw sequence, take one triangle at a time and look at the next one's draw
  // first: a triangle that would wrap the sequence waits at the pins until the hub has drained the
  // block and cleared every tag. The look relies on the sender holding a triangle until it is taken.
  logic                 peek_valid_q;
  logic                 peek_first_q;
  logic [DRAW_BITS-1:0] peek_draw_q;
  logic                 careful;
  logic                 settled;
  logic                 peek_wraps;
  logic                 allow;
  logic                 wrap_wait_q;

  always_ff @(posedge clk) begin
    peek_valid_q <= tri_in_valid;
    peek_first_q <= tri_in_first;
    peek_draw_q <= tri_in_draw;
  end

  // Two triangles taken back to back are numbered only after the next ready decision, so the care
  // starts two draws ahead of the wrap
  assign careful = seq_last_q || seq_next_q >= SEQ_BITS'('h7FFE);
  assign settled = !port_valid_q && !ready_q;
  assign peek_wraps = seq_last_q && (peek_first_q || fresh_q || peek_draw_q != last_draw_q);
  assign allow = !careful || (settled && peek_valid_q && (!peek_wraps || hub_wrap_go));

  // The ready flop takes the core reset directly, so that it drops at the first edge of a reset
  always_ff @(posedge clk) begin
    if (!rst_n) ready_q <= 1'b0;
    else ready_q <= hub_open && allow && (accept ? credits_used != '0 : credits_kept != '0);
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) wrap_wait_q <= 1'b0;
    else if (accept) wrap_wait_q <= 1'b0;
    else if (careful && settled && peek_valid_q && peek_wraps) wrap_wait_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      port_valid_q <= 1'b0;
      credits_q <= CREDIT_BITS'(CREDITS);
    end else begin
      port_valid_q <= accept;
      credits_q <= accept ? credits_used : credits_kept;
    end
  end

  assign tri_in_ready = ready_q;

  // Number the draw; the first triangle after a reset always starts one

  assign new_draw = port_q.first || fresh_q || port_q.draw != last_draw_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      seq_q <= '0;
      seq_next_q <= SEQ_BITS'(1);
      seq_last_q <= 1'b0;
      last_draw_q <= '0;
      fresh_q <= 1'b1;
    end else if (port_valid_q) begin
      last_draw_q <= port_q.draw;
      fresh_q <= 1'b0;
      if (new_draw) begin
        seq_q <= seq_next_q;
        seq_next_q <= seq_next_q + 1'b1;
        seq_last_q <= &seq_next_q;
      end
    end
  end

  logic [SEQ_BITS-1:0]        seq;
  logic [2:0][BANK_BITS-1:0]  bank;
  logic [2:0][SET_BITS-1:0]   set;
  logic [2:0][TAG_BITS-1:0]   tag;

  assign seq = new_draw ? seq_next_q : seq_q;

  // Hash each vertex
  always_comb begin
    for (int v = 0; v < 3; v++) begin
      logic [8:0] fold;
      fold = hash_fold(port_q.index[v], seq);
      bank[v] = fold[BANK_BITS-1:0];
      set[v] = fold[8:BANK_BITS];
      tag[v] = port_q.index[v][INDEX_BITS-1:INDEX_BITS-TAG_BITS];
    end
  end

  // Merge equal indices into one lookup
  logic       same01;
  logic       same02;
  logic       same12;
  logic [2:1] lookup;

  assign same01 = port_q.index[0] == port_q.index[1];
  assign same02 = port_q.index[0] == port_q.index[2];
  assign same12 = port_q.index[1] == port_q.index[2];

  assign lookup[1] = !same01;
  assign lookup[2] = !same02 && !same12;

  // Rank each lookup among the triangle's lookups in its bank
  logic       rank1;
  logic [1:0] rank2;

  assign rank1 = !same01 && bank[1] == bank[0];

  always_comb begin
    if (same02) rank2 = 2'd0;
    else if (same12) rank2 = {1'b0, rank1};
    else rank2 = {1'b0, bank[2] == bank[0]} + {1'b0, lookup[1] && bank[2] == bank[1]};
  end

  // Count the lookups in each bank
  logic [BANKS-1:0][1:0] need;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      need[b] = {1'b0, bank[0] == BANK_BITS'(b)} + {1'b0, lookup[1] && bank[1] == BANK_BITS'(b)} +
                {1'b0, lookup[2] && bank[2] == BANK_BITS'(b)};
    end
  end

  assign triangle = '{need: need, rank2: rank2, rank1: rank1, lookup: lookup, seq: seq, draw: port_q.draw,
                      tag: tag, set: set, bank: bank};

  // Register the hashed triangle and its flags at the port, so that the wire to the hub starts at a
  // flop. The flags take the same cycle as the triangle to keep their order at the hub.
  logic      hashed_clk;
  logic      hashed_valid_q;
  logic      quiet_q;
  logic      hashed_wrap_wait_q;
  triangle_t hashed_q;

  vcache_clock_gate u_hashed_gate (
    .clk      (clk),
    .enable   (port_valid_q),
    .test_mode(test_mode),
    .gated_clk(hashed_clk)
  );

  always_ff @(posedge hashed_clk) begin
    hashed_q <= triangle;
  end

  // Every credit home means no triangle between the pins and the hub
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      hashed_valid_q <= 1'b0;
      quiet_q <= 1'b1;
      hashed_wrap_wait_q <= 1'b0;
    end else begin
      hashed_valid_q <= port_valid_q;
      quiet_q <= credits_q == CREDIT_BITS'(CREDITS);
      hashed_wrap_wait_q <= wrap_wait_q;
    end
  end

  assign out_valid = hashed_valid_q;
  assign out_quiet = quiet_q;
  assign out_wrap_wait = hashed_wrap_wait_q;
  assign out_triangle = hashed_q;

endmodule
