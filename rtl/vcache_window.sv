// Triangle window
module vcache_window
  import vcache_pkg::*;
#(
  parameter int POINTER_BITS = 7
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // Issued triangle
  input  logic                      issue,
  input  logic [2:0][BANK_BITS-1:0] bank,
  input  logic                      rank1,
  input  logic [1:0]                rank2,
  output logic                      free,
  output logic                      empty,

  // Oldest triangle
  output logic                      head_valid,
  output logic [2:0][BANK_BITS-1:0] head_bank,
  output logic [2:0][1:0]           head_rank,
  input  logic                      pop
);

  localparam int DEPTH = 1 << POINTER_BITS;
  localparam logic [POINTER_BITS:0] FULL = DEPTH[POINTER_BITS:0];

  // Vertex 0 always has rank 0, and a merged vertex repeats the bank and rank of its twin
  typedef struct packed {
    logic [2:0][BANK_BITS-1:0] bank;
    logic                      rank1;
    logic [1:0]                rank2;
  } record_t;

  logic                     reset_n_q;
  record_t                  record;
  record_t                  entry_word [DEPTH];
  record_t                  head_q;
  logic                     head_valid_q;
  logic                     head_load;
  logic [POINTER_BITS:0]    stored_q;
  logic [POINTER_BITS-1:0]  write_q;
  logic [POINTER_BITS-1:0]  load_q;

  // Local copy of the core reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign record = '{bank: bank, rank1: rank1, rank2: rank2};

  // Write the entry at the write pointer every cycle, since it is free until an issue moves the
  // pointer on; the entry's clock gate then does not wait for the late issue
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic    entry_clk;
    record_t entry_q;

    vcache_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_q == POINTER_BITS'(i)),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= record;
    end

    assign entry_word[i] = entry_q;
  end

  // Keep the oldest record in a register ahead of the read mux
  assign head_load = (pop || !head_valid_q) && stored_q != '0;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      stored_q <= '0;
      write_q <= '0;
      load_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      // Count in parallel and select late, since issue arrives late in the cycle
      if (issue && !head_load) stored_q <= stored_q + 1'b1;
      else if (!issue && head_load) stored_q <= stored_q - 1'b1;
      if (issue) write_q <= write_q + 1'b1;
      if (head_load) load_q <= load_q + 1'b1;
      head_valid_q <= head_load || (head_valid_q && !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) head_q <= entry_word[load_q];
  end

  // Count the head register, so that the window holds exactly DEPTH triangles. At most DEPTH - 1
  // records wait in the entries, so the entry at the write pointer never holds one.
  assign free = !(stored_q == FULL || (stored_q == FULL - 1'b1 && head_valid_q));
  assign empty = !head_valid_q && stored_q == '0;

  assign head_valid = head_valid_q;
  assign head_bank = head_q.bank;
  assign head_rank = {head_q.rank2, {1'b0, head_q.rank1}, 2'd0};

endmodule
