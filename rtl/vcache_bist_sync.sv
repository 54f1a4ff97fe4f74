// MBIST crossing between tck and the core clock
module vcache_bist_sync (
  // TAP side
  input  logic        tck,
  input  logic        tck_rst_n,
  input  logic        tap_start_req,
  input  logic        tap_skip_solid,
  input  logic        tap_skip_checkerboard,
  output logic        tap_start_ack,
  output logic        tap_result_valid,
  output logic [15:0] tap_result_fail,
  output logic        tap_result_running,
  output logic        tap_result_refused,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_start,
  output logic        core_skip_solid,
  output logic        core_skip_checkerboard,
  input  logic        core_done,
  input  logic [15:0] core_fail,
  input  logic        core_running,
  input  logic        core_refused
);

  logic start_req_sync;
  logic start_ack_q;
  logic [3:0] tck_levels;

  // Bring the start request to the core clock
  vcache_sync #(.WIDTH(1)) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(tap_start_req),
    .sync_out(start_req_sync)
  );

  // Acknowledge each request once
  // The acknowledge comes out of reset high and stays high until the synchronized request has been
  // seen low once, so that a request pending across a core reset is dropped rather than starting a
  // run by itself. The synchronizer output is valid from started_q[1] on.
  logic [1:0] started_q;
  logic req_low_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= '0;
      req_low_seen_q <= 1'b0;
      start_ack_q <= 1'b1;
    end else begin
      started_q <= {started_q[0], 1'b1};
      if (started_q[1] && !start_req_sync) req_low_seen_q <= 1'b1;
      start_ack_q <= start_req_sync || !req_low_seen_q;
    end
  end

  assign core_start = start_req_sync && !start_ack_q;

  // Mode bits are held by the TAP while its request is up
  assign core_skip_solid = tap_skip_solid;
  assign core_skip_checkerboard = tap_skip_checkerboard;

  // Bring the acknowledge and status levels to tck
  vcache_sync #(.WIDTH(4)) u_status_sync (
    .clk(tck),
    .rst_n(tck_rst_n),
    .async_in({core_refused, core_running, core_done, start_ack_q}),
    .sync_out(tck_levels)
  );

  assign tap_start_ack = tck_levels[0];
  assign tap_result_running = tck_levels[2];
  assign tap_result_refused = tck_levels[3];

  // Qualify the held fail bits
  // A done level seen while a start is in flight can belong to the previous run.
  assign tap_result_valid = tck_levels[1] && !tap_start_req && !tap_start_ack;
  assign tap_result_fail = core_fail;

endmodule
