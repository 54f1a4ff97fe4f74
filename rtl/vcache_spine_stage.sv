// Spine transport register
module vcache_spine_stage #(
  parameter int FLAG_WIDTH = 1,
  parameter int DATA_WIDTH = 1,
  parameter int STAGES = 1,
  parameter bit CARRY_DATA = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [FLAG_WIDTH-1:0] flag_in,
  input  logic [DATA_WIDTH-1:0] data_in,
  output logic [FLAG_WIDTH-1:0] flag_out,
  output logic [DATA_WIDTH-1:0] data_out
);

  logic                            reset_n_q;
  logic [STAGES:0][FLAG_WIDTH-1:0] flag;
  logic [STAGES:0][DATA_WIDTH-1:0] data;

  // Local copy of the core reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign flag[0] = flag_in;
  assign data[0] = data_in;

  // Reset the flags only, and move the data with flag bit 0 (its valid)
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!reset_n_q) flag[s] <= '0;
      else flag[s] <= flag[s-1];
    end

    if (CARRY_DATA) begin : g_data
      logic data_clk;

      vcache_clock_gate u_gate (
        .clk      (clk),
        .enable   (flag[s-1][0]),
        .test_mode(test_mode),
        .gated_clk(data_clk)
      );

      always_ff @(posedge data_clk) begin
        data[s] <= data[s-1];
      end
    end else begin : g_flags_only
      assign data[s] = '0;
    end
  end

  assign flag_out = flag[STAGES];
  assign data_out = data[STAGES];

  if (!CARRY_DATA) begin : g_unused
    logic unused;
    assign unused = ^{data_in, test_mode};
  end

endmodule
