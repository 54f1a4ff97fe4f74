// Event counters
module vcache_event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_triangle_in,
  input  logic        event_triangle_out,
  input  logic [1:0]  event_lookups,
  input  logic        event_miss,
  output logic [31:0] triangles_in,
  output logic [31:0] triangles_out,
  output logic [31:0] lookups,
  output logic [31:0] misses
);

  // Count with wrap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      triangles_in <= '0;
      triangles_out <= '0;
      lookups <= '0;
      misses <= '0;
    end else begin
      triangles_in <= triangles_in + {31'h0, event_triangle_in};
      triangles_out <= triangles_out + {31'h0, event_triangle_out};
      lookups <= lookups + {30'h0, event_lookups};
      misses <= misses + {31'h0, event_miss};
    end
  end

endmodule
