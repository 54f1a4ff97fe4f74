// Bank replay queue
module vcache_bank_replay_queue #(
  parameter int WIDTH = 52
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Lookups that could not go on, and the younger ones behind them
  input  logic             append,
  input  logic [WIDTH-1:0] append_data,

  // Reissue in order, remove on commit
  output logic             issue_valid,
  output logic [WIDTH-1:0] issue_data,
  input  logic             issue,
  input  logic             pop,
  input  logic             rewind,
  output logic             occupied,

  // Hold reissue from a failure until something may have changed
  input  logic             fail,
  input  logic             retry_event
);

  // A failed lookup brings at most two younger ones from the pipeline
  localparam int DEPTH = 4;
  localparam int PTR_BITS = 2;

  logic [WIDTH-1:0]  slot_data [DEPTH];
  logic [PTR_BITS:0] head_ptr;
  logic [PTR_BITS:0] issue_ptr;
  logic [PTR_BITS:0] tail_ptr;
  logic              waiting;

  assign occupied    = (head_ptr != tail_ptr);
  assign issue_valid = (issue_ptr != tail_ptr) & ~waiting;
  assign issue_data  = slot_data[issue_ptr[PTR_BITS-1:0]];

  // Store appended lookups
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] data;

    vcache_clock_gate u_gate (
      .clk(clk),
      .enable(append && (tail_ptr[PTR_BITS-1:0] == PTR_BITS'(i))),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= append_data;
    end

    assign slot_data[i] = data;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr  <= '0;
      issue_ptr <= '0;
      tail_ptr  <= '0;
      waiting   <= 1'b0;
    end else begin
      if (append) tail_ptr <= tail_ptr + 1'b1;
      if (pop) head_ptr <= head_ptr + 1'b1;
      if (rewind) issue_ptr <= head_ptr;
      else if (issue) issue_ptr <= issue_ptr + 1'b1;

      // An event in the failing cycle came too late for its compare
      if (retry_event) waiting <= 1'b0;
      else if (fail) waiting <= 1'b1;
    end
  end

endmodule
