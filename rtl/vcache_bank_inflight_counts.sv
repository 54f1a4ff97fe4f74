// Bank in-flight counts
module vcache_bank_inflight_counts
  import vcache_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Lookup at the compare stage
  input  logic                lookup_active,
  input  logic [SET_BITS-1:0] lookup_set,
  output logic [WAYS-1:0]     way_idle,
  input  logic                increment,
  input  logic [WAY_BITS-1:0] increment_way,

  // Result leaving the bank
  input  logic                decrement,
  input  logic [SET_BITS-1:0] decrement_set,
  input  logic [WAY_BITS-1:0] decrement_way
);

  localparam int SETS = 1 << SET_BITS;
  localparam int COUNT_BITS = 7;

  logic [WAYS-1:0] set_idle [SETS];

  // One clock gate for the four counts of a set
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic set_clk;
    logic lookup_here;
    logic decrement_here;

    assign lookup_here    = (lookup_set == SET_BITS'(s));
    assign decrement_here = decrement & (decrement_set == SET_BITS'(s));

    // Keep the gate open in reset so that the counts clear
    vcache_clock_gate u_gate (
      .clk(clk),
      .enable((lookup_active & lookup_here) | decrement_here | ~rst_n),
      .test_mode(test_mode),
      .gated_clk(set_clk)
    );

    // Counts step through a 7-bit LFSR sequence (x^7 + x^6 + 1, XNOR feedback) instead of binary
    // Only zero is ever decoded, and a shift up or down costs one mux a bit against an adder
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      logic [COUNT_BITS-1:0] count;
      logic [COUNT_BITS-1:0] count_up;
      logic [COUNT_BITS-1:0] count_down;
      logic                  up;
      logic                  down;
      logic                  take_up;
      logic                  take_down;
      logic                  take_hold;

      assign up   = increment & lookup_here & (increment_way == WAY_BITS'(w));
      assign down = decrement_here & (decrement_way == WAY_BITS'(w));

      assign count_up   = {count[COUNT_BITS-2:0], ~(count[COUNT_BITS-1] ^ count[COUNT_BITS-2])};
      assign count_down = {~(count[0] ^ count[COUNT_BITS-1]), count[COUNT_BITS-1:1]};

      // Reset is the case with no select, so each bit stays one AND-OR
      assign take_up   = rst_n & up & ~down;
      assign take_down = rst_n & down & ~up;
      assign take_hold = rst_n & ~(up ^ down);

      always_ff @(posedge set_clk) begin
        count <= ({COUNT_BITS{take_up}} & count_up)
               | ({COUNT_BITS{take_down}} & count_down)
               | ({COUNT_BITS{take_hold}} & count);
      end

      assign set_idle[s][w] = (count == '0);
    end
  end

  assign way_idle = set_idle[lookup_set];

endmodule
