// TAP flop
module vcache_tap_flop #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             trst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] q_n;

  // Clear or preset each bit from trst_n
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    if (RESET_VALUE[bit_index]) begin : g_preset
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .QN(q_n[bit_index]),
        .D(d[bit_index]),
        .RESETN(1'b1),
        .SETN(trst_n),
        .CLK(clk)
      );
    end else begin : g_clear
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .QN(q_n[bit_index]),
        .D(d[bit_index]),
        .RESETN(trst_n),
        .SETN(1'b1),
        .CLK(clk)
      );
    end
  end

  assign q = ~q_n;

endmodule
