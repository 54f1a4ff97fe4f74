// Configuration transfer from hclk to the core clock
module vcache_cfg_sync (
  // Register side
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        reg_enable,
  input  logic [31:4] reg_pb_base,
  input  logic [3:0]  reg_awcache,
  input  logic [2:0]  reg_awprot,
  input  logic        reg_next_ref_pending,
  input  logic [23:0] reg_next_ref_value,
  input  logic        reg_invalidate_pending,
  input  logic        reg_write_pending,
  output logic        reg_taken,
  output logic        reg_invalidate_delivered,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [31:4] cfg_pb_base,
  output logic [3:0]  cfg_awcache,
  output logic [2:0]  cfg_awprot,
  output logic        next_ref_load,
  output logic [23:0] next_ref_value,
  output logic        invalidate_req
);

  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  // Holding registers, deliberately without reset
  logic        hold_enable;
  logic [31:4] hold_pb_base;
  logic [3:0]  hold_awcache;
  logic [2:0]  hold_awprot;
  logic        hold_next_ref_load;
  logic [23:0] hold_next_ref_value;
  logic        hold_invalidate;

  logic       req_q;
  logic       loaded_q;
  logic [2:0] quiet_q;
  logic       ack_sync;
  logic       core_ready_sync;
  logic       core_wanted_sync;
  logic       load;

  logic       req_sync;
  logic       ack_q;
  logic       take;
  logic [1:0] started_q;
  logic       wanted_q;
  logic       req_low_seen_q;
  logic       take_commands;

  // Reload only after the request has been low long enough for the core to see it low
  // The quiet count restarts at every fabric reset and every request, so the core never samples
  // the holding registers while they change, whichever side was reset.
  // A transfer starts for a register write or for a core without configuration, so a fabric reset
  // alone leaves the core as it is. Writes wait while the core is in reset, so their commands
  // are not dropped.
  assign load = !req_q && !loaded_q && !ack_sync && quiet_q == QUIET_CYCLES &&
                core_ready_sync && (reg_write_pending || core_wanted_sync);

  always_ff @(posedge hclk) begin
    if (load) begin
      hold_enable <= reg_enable;
      hold_pb_base <= reg_pb_base;
      hold_awcache <= reg_awcache;
      hold_awprot <= reg_awprot;
      hold_next_ref_load <= reg_next_ref_pending;
      hold_next_ref_value <= reg_next_ref_value;
      hold_invalidate <= reg_invalidate_pending;
    end
  end

  // Raise the request one cycle after the load
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      req_q <= 1'b0;
      loaded_q <= 1'b0;
      quiet_q <= '0;
    end else begin
      loaded_q <= load;
      if (loaded_q) req_q <= 1'b1;
      else if (ack_sync) req_q <= 1'b0;
      if (req_q || loaded_q) quiet_q <= '0;
      else if (quiet_q != QUIET_CYCLES) quiet_q <= quiet_q + 3'd1;
    end
  end

  assign reg_taken = load;
  assign reg_invalidate_delivered = req_q && ack_sync && hold_invalidate;

  // Bring the acknowledge and the core's levels to hclk
  vcache_sync #(.WIDTH(3)) u_ack_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .async_in({wanted_q, started_q[1], ack_q}),
    .sync_out({core_wanted_sync, core_ready_sync, ack_sync})
  );

  // Take each transfer once
  vcache_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(req_q),
    .sync_out(req_sync)
  );

  assign take = req_sync && !ack_q;

  // Track the core's own state after its reset
  // The request synchronizer is valid from started_q[1] on. A request already high then may belong
  // to a transfer that the core took before its reset, so its commands are dropped and only its
  // configuration is taken. Commands count from the first request seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= '0;
      wanted_q <= 1'b0;
      req_low_seen_q <= 1'b0;
    end else begin
      started_q <= {started_q[0], 1'b1};
      wanted_q <= started_q[1] && !cfg_valid && !take;
      if (started_q[1] && !req_sync) req_low_seen_q <= 1'b1;
    end
  end

  assign take_commands = take && req_low_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_pb_base <= '0;
      cfg_awcache <= 4'b0011;
      cfg_awprot <= 3'b000;
      next_ref_load <= 1'b0;
      next_ref_value <= '0;
      invalidate_req <= 1'b0;
    end else begin
      ack_q <= req_sync;
      next_ref_load <= take_commands && hold_next_ref_load;
      invalidate_req <= take_commands && hold_invalidate;
      if (take) begin
        cfg_valid <= 1'b1;
        cfg_enable <= hold_enable;
        cfg_pb_base <= hold_pb_base;
        cfg_awcache <= hold_awcache;
        cfg_awprot <= hold_awprot;
      end
      if (take_commands && hold_next_ref_load) next_ref_value <= hold_next_ref_value;
    end
  end

endmodule
