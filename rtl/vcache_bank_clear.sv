// Bank tag clear
module vcache_bank_clear
  import vcache_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                clear_req,
  input  logic                hold,
  input  logic                pipeline_quiet,

  output logic                clearing,
  output logic                clear_write,
  output logic [SET_BITS-1:0] clear_set,
  output logic                bank_ready
);

  logic request;
  logic active;

  // Write every set invalid once the tag pipeline has drained
  assign clearing    = active;
  assign clear_write = active & pipeline_quiet & ~hold & ~request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request    <= 1'b0;
      active     <= 1'b1;
      clear_set  <= '0;
      bank_ready <= 1'b0;
    end else begin
      request <= clear_req;
      if (request) begin
        active    <= 1'b1;
        clear_set <= '0;
      end else if (clear_write) begin
        clear_set <= clear_set + 1'b1;
        if (&clear_set) active <= 1'b0;
      end

      // Rise with the last write into the SRAM
      bank_ready <= ~active & ~request;
    end
  end

endmodule
