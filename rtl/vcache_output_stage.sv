// Two-entry output stage
module vcache_output_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Load side
  input  logic             fire,
  input  logic [WIDTH-1:0] word,
  output logic             room,

  // Consumer side
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data,
  output logic             spare_valid
);

  // Only the valid flops, the room flop and the main clock gate see ready
  logic             main_valid_q;
  logic             spare_valid_q;
  logic             main_valid_next;
  logic             spare_valid_next;
  logic             main_load;
  logic             spare_load;
  logic             spare_capture;
  logic             main_clk;
  logic             spare_clk;
  logic             room_q;
  logic [WIDTH-1:0] main_q;
  logic [WIDTH-1:0] spare_q;

  assign main_load = (spare_valid_q || fire) && (!main_valid_q || ready);
  assign spare_load = fire && main_valid_q && !ready;
  assign main_valid_next = spare_valid_q || fire || (main_valid_q && !ready);
  assign spare_valid_next = spare_load || (spare_valid_q && !ready);

  // Copy every word that arrives behind a full main slot, whatever ready does
  // The spare gate's enable is timed at the gate's own clock, which runs about 300 ps ahead of the
  // registers' clock, so ready arrives too late for it. Since a word arrives only while the spare slot
  // is empty, the copy is kept only when ready is low and is ignored otherwise.
  assign spare_capture = fire && main_valid_q;

  vcache_clock_gate u_main_gate (
    .clk      (clk),
    .enable   (main_load),
    .test_mode(test_mode),
    .gated_clk(main_clk)
  );

  vcache_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_capture),
    .test_mode(test_mode),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= spare_valid_q ? spare_q : word;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= word;
  end

  // Room for one more entry whatever the consumer does next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      room_q <= 1'b0;
    end else begin
      main_valid_q <= main_valid_next;
      spare_valid_q <= spare_valid_next;
      room_q <= !spare_valid_next;
    end
  end

  assign room = room_q;
  assign valid = main_valid_q;
  assign data = main_q;
  assign spare_valid = spare_valid_q;

endmodule
