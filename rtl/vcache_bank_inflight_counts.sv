// Bank in-flight counts
module vcache_bank_inflight_counts
  import vcache_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Lookup at the read stage
  input  logic [SET_BITS-1:0] read_set,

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
  logic [WAYS-1:0] set_one [SETS];
  logic [WAYS-1:0] read_idle;
  logic [WAYS-1:0] read_one;
  logic [WAYS-1:0] step_up;
  logic [WAYS-1:0] step_down;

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
      assign set_one[s][w]  = (count == COUNT_BITS'(1));
    end
  end

  // Read the counts a stage early
  // The set is read while its lookup is in the read stage. The steps taken in that cycle
  // (the older lookup's increment and a leaving result's decrement) are kept beside it.
  always_ff @(posedge clk) begin
    read_idle <= set_idle[read_set];
    read_one  <= set_one[read_set];
    for (int w = 0; w < WAYS; w++) begin
      step_up[w]   <= increment & (lookup_set == read_set) & (increment_way == WAY_BITS'(w));
      step_down[w] <= decrement & (decrement_set == read_set) & (decrement_way == WAY_BITS'(w));
    end
  end

  // Apply the steps of that cycle
  for (genvar w = 0; w < WAYS; w++) begin : g_idle
    assign way_idle[w] = step_up[w] ? (step_down[w] & read_idle[w])
                                    : (step_down[w] ? read_one[w] : read_idle[w]);
  end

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

  // Check the early read against the counts
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) way_idle == set_idle[lookup_set])
    else $error("early idle read differs from the counts of set %0d", lookup_set);

endmodule
