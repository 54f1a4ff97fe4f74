// Status transfer from the core clock to hclk
module vcache_status_sync #(
  parameter int INVALIDATE_GUARD_CYCLES = 16
) (
  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] next_ref,
  input  logic [31:0] triangles_in,
  input  logic [31:0] triangles_out,
  input  logic [31:0] lookups,
  input  logic [31:0] misses,
  input  logic        core_idle,
  input  logic        invalidate_req,
  input  logic        bist_running,
  input  logic        cfg_valid,
  input  logic        axi_error_valid,
  input  logic [1:0]  axi_error_resp,
  input  logic [23:0] axi_error_ref,

  // Register side
  input  logic        hclk,
  input  logic        hrst_n,
  output logic        status_update,
  output logic [23:0] status_next_ref,
  output logic [31:0] status_triangles_in,
  output logic [31:0] status_triangles_out,
  output logic [31:0] status_lookups,
  output logic [31:0] status_misses,
  output logic        status_idle,
  output logic        status_invalidating,
  output logic        status_bist_running,
  output logic        status_cfg_valid,
  output logic        status_error,
  output logic [1:0]  status_error_resp,
  output logic [23:0] status_error_ref
);

  localparam logic [3:0] QUIET_CYCLES = 4'd8;
  localparam int GUARD_BITS = INVALIDATE_GUARD_CYCLES <= 16 ? 4 : 8;
  localparam int SNAPSHOT_BITS = 24 + 4 * 32 + 4 + 1 + 2 + 24;

  logic       invalidating_q;
  logic [GUARD_BITS-1:0] guard_q;
  logic       error_pending_q;
  logic [1:0] error_resp_q;
  logic [23:0] error_ref_q;

  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic [SNAPSHOT_BITS-1:0] hold_q;
  logic [SNAPSHOT_BITS-1:0] status_q;

  logic       req_q;
  logic       loaded_q;
  logic [3:0] quiet_q;
  logic       ack_sync;
  logic       load;

  logic       req_sync;
  logic       ack_q;
  logic       take;

  // Track an invalidate until the core is idle again
  // The guard covers the cycles before the sequencer drops core_idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidating_q <= 1'b0;
      guard_q <= '0;
    end else if (invalidate_req) begin
      invalidating_q <= 1'b1;
      guard_q <= GUARD_BITS'(INVALIDATE_GUARD_CYCLES - 1);
    end else if (guard_q != '0) guard_q <= guard_q - 1'b1;
    else if (core_idle) invalidating_q <= 1'b0;
  end

  // Keep the first AXI error until a snapshot takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pending_q <= 1'b0;
      error_resp_q <= '0;
      error_ref_q <= '0;
    end else if (axi_error_valid && (load || !error_pending_q)) begin
      error_pending_q <= 1'b1;
      error_resp_q <= axi_error_resp;
      error_ref_q <= axi_error_ref;
    end else if (load) error_pending_q <= 1'b0;
  end

  assign snapshot = {next_ref, triangles_in, triangles_out, lookups, misses,
                     core_idle, invalidating_q, bist_running, cfg_valid,
                     error_pending_q, error_resp_q, error_ref_q};

  // Reload only after the request has been low long enough for hclk to see it low
  assign load = !req_q && !loaded_q && !ack_sync && quiet_q == QUIET_CYCLES;

  // Holding register, deliberately without reset
  always_ff @(posedge clk) begin
    if (load) hold_q <= snapshot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      loaded_q <= 1'b0;
      quiet_q <= '0;
    end else begin
      loaded_q <= load;
      if (loaded_q) req_q <= 1'b1;
      else if (ack_sync) req_q <= 1'b0;
      if (req_q || loaded_q) quiet_q <= '0;
      else if (quiet_q != QUIET_CYCLES) quiet_q <= quiet_q + 4'd1;
    end
  end

  vcache_sync #(.WIDTH(1)) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(ack_q),
    .sync_out(ack_sync)
  );

  // Capture each snapshot once
  vcache_sync #(.WIDTH(1)) u_req_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .async_in(req_q),
    .sync_out(req_sync)
  );

  assign take = req_sync && !ack_q;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ack_q <= 1'b0;
      status_update <= 1'b0;
      status_q <= '0;
    end else begin
      ack_q <= req_sync;
      status_update <= take;
      if (take) status_q <= hold_q;
    end
  end

  assign {status_next_ref, status_triangles_in, status_triangles_out, status_lookups, status_misses,
          status_idle, status_invalidating, status_bist_running, status_cfg_valid,
          status_error, status_error_resp, status_error_ref} = status_q;

endmodule
