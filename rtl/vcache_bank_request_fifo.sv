// Bank request FIFO
module vcache_bank_request_fifo #(
  parameter int WIDTH = 52,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Request port
  input  logic             req_valid,
  input  logic [WIDTH-1:0] req_data,
  output logic             req_credit,

  // Oldest request, straight from the port register when nothing is stored
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             take
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic                port_valid;
  logic [WIDTH-1:0]    port_data;
  logic [WIDTH-1:0]    slot_data [DEPTH];
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS:0]   count;
  logic                stored;
  logic                push;
  logic                pop;

  // Register the port
  // The data flops load every cycle, because req_valid comes too late for a clock gate enable
  always_ff @(posedge clk) begin
    if (!rst_n) port_valid <= 1'b0;
    else port_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    port_data <= req_data;
  end

  // Bypass the storage when it is empty
  assign stored     = (count != '0);
  assign head_valid = stored | port_valid;
  assign head_data  = stored ? slot_data[read_ptr] : port_data;
  assign push       = port_valid & ~(take & ~stored);
  assign pop        = take & stored;

  // Store requests that cannot issue at once
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] data;

    vcache_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_ptr == PTR_BITS'(i))),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= port_data;
    end

    assign slot_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr   <= '0;
      write_ptr  <= '0;
      count      <= '0;
      req_credit <= 1'b0;
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (pop) read_ptr <= read_ptr + 1'b1;
      if (push && !pop) count <= count + 1'b1;
      else if (pop && !push) count <= count - 1'b1;
      req_credit <= take;
    end
  end

endmodule
