// Triangle assembler, return crossbar and output stage
module vcache_assembler
  import vcache_pkg::*;
#(
  parameter logic [BANKS-1:0] BYPASS_BANKS = '0,
  localparam int WORD_BITS = REF_BITS + POSITION_BITS
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // Window head
  input  logic                                head_valid,
  input  logic [2:0][BANK_BITS-1:0]           head_bank,
  input  logic [2:0][1:0]                     head_rank,
  output logic                                pop,

  // Return buffers
  input  logic [BANKS-1:0][2:0][WORD_BITS-1:0] head_word,
  input  logic [BANKS-1:0][2:0]               first,
  input  logic [BANKS-1:0][2:0]               held,
  input  logic [BANKS-1:0][2:0]               passing,
  input  logic [BANKS-1:0][WORD_BITS-1:0]     bypass_word,
  output logic [BANKS-1:0][1:0]               take,

  // Binner
  output logic                                tri_out_valid,
  input  logic                                tri_out_ready,
  output logic [2:0][POSITION_BITS-1:0]       tri_out_position,
  output logic [2:0][REF_BITS-1:0]            tri_out_ref,
  output logic                                delivered,
  output logic                                empty
);

  logic                  reset_n_q;
  logic [BANKS-1:0][1:0] need;
  logic [BANKS-1:0]      complete;
  logic                  fire;
  logic                  room;
  logic [2:0][WORD_BITS-1:0] word;

  // Local copy of the core reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // A bank's lookups for the head number one more than the highest rank among its vertices
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [3:0] available;
      need[b] = '0;
      for (int v = 0; v < 3; v++) begin
        if (head_bank[v] == BANK_BITS'(b) && head_rank[v] >= need[b]) need[b] = head_rank[v] + 2'd1;
      end
      available = {1'b0, held[b] | passing[b]};
      complete[b] = need[b] == 2'd0 || available[need[b] - 2'd1];
    end
  end

  assign fire = head_valid && (&complete) && room;
  assign pop = fire;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      take[b] = fire ? need[b] : 2'd0;
    end
  end

  // Pick each vertex's result: rank r of a bank sits r slots after its first slot, or passes by
  // from the transport register of a far bank
  always_comb begin
    for (int v = 0; v < 3; v++) begin
      word[v] = '0;
      for (int b = 0; b < BANKS; b++) begin
        logic [2:0] slot;
        logic [3:0] in_head;
        logic [3:0] in_passing;
        logic       match;
        match = head_bank[v] == BANK_BITS'(b);
        in_head = {1'b0, held[b]};
        in_passing = {1'b0, passing[b]};
        case (head_rank[v])
          2'd1: slot = {first[b][1:0], first[b][2]};
          2'd2: slot = {first[b][0], first[b][2:1]};
          default: slot = first[b];
        endcase
        if (BYPASS_BANKS[b]) slot = in_head[head_rank[v]] ? slot : 3'b000;
        for (int j = 0; j < 3; j++) begin
          if (match && slot[j]) word[v] = word[v] | head_word[b][j];
        end
        if (BYPASS_BANKS[b] && match && in_passing[head_rank[v]]) word[v] = word[v] | bypass_word[b];
      end
    end
  end

  // Two-entry output stage
  logic                      main_valid;
  logic [2:0][WORD_BITS-1:0] main_word;
  // verilator lint_off UNUSEDSIGNAL
  logic                      spare_unused;
  // verilator lint_on UNUSEDSIGNAL

  vcache_output_stage #(
    .WIDTH(3 * WORD_BITS)
  ) u_output (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .test_mode  (test_mode),
    .fire       (fire),
    .word       (word),
    .room       (room),
    .valid      (main_valid),
    .ready      (tri_out_ready),
    .data       (main_word),
    .spare_valid(spare_unused)
  );

  assign tri_out_valid = main_valid;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      tri_out_position[v] = main_word[v][POSITION_BITS-1:0];
      tri_out_ref[v] = main_word[v][WORD_BITS-1:POSITION_BITS];
    end
  end

  assign delivered = main_valid && tri_out_ready;
  assign empty = !main_valid;

endmodule
