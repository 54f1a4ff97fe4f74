// SRAM read register and BIST check
module vcache_ram_bist_check #(
  parameter int WIDTH = 128,
  parameter int GROUP_BITS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Macro port as driven
  input  logic             ram_ce,
  input  logic             ram_we,
  input  logic [WIDTH-1:0] ram_rdata,
  output logic [WIDTH-1:0] read_data,

  // BIST operation
  input  logic             bist_en,
  input  logic             bist_select,
  input  logic             bist_write,
  input  logic             bist_odd,
  input  logic             bist_background,
  input  logic             bist_invert,
  input  logic             bist_clear,
  output logic [WIDTH-1:0] bist_pattern,
  output logic             bist_fail
);

  logic                        read_issued;
  logic                        read_clk;
  logic                        bist_read;
  logic                        bist_check;
  logic                        read_odd;
  logic                        read_background;
  logic                        read_invert;
  logic                        check_odd;
  logic                        check_background;
  logic                        check_invert;
  logic [WIDTH-1:0]            expected;
  logic [WIDTH/GROUP_BITS-1:0] mismatch;
  logic                        compared;

  // Build the March background
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      bist_pattern[i] = (bist_background & (i[0] ^ bist_odd)) ^ bist_invert;
    end
  end

  // Capture read data straight from the macro
  always_ff @(posedge clk) begin
    if (!rst_n) read_issued <= 1'b0;
    else read_issued <= ram_ce & ~ram_we;
  end

  vcache_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_issued),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_rdata;
  end

  // Track BIST reads to the compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_read  <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_read  <= bist_en & bist_select & ~bist_write;
      bist_check <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    read_odd         <= bist_odd;
    read_background  <= bist_background;
    read_invert      <= bist_invert;
    check_odd        <= read_odd;
    check_background <= read_background;
    check_invert     <= read_invert;
  end

  // Compare against the expected background
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      expected[i] = (check_background & (i[0] ^ check_odd)) ^ check_invert;
    end
  end

  // Compare in groups, then gather the groups a cycle later
  always_ff @(posedge clk) begin
    for (int g = 0; g < WIDTH / GROUP_BITS; g++) begin
      mismatch[g] <= |(read_data[g*GROUP_BITS +: GROUP_BITS] ^ expected[g*GROUP_BITS +: GROUP_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) compared <= 1'b0;
    else compared <= bist_check;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) bist_fail <= 1'b0;
    else if (compared && (|mismatch)) bist_fail <= 1'b1;
  end

endmodule
