// Drain and clear sequencer
module vcache_sequencer
  import vcache_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Control block
  input  logic             cfg_valid,
  input  logic             cfg_enable,
  input  logic             invalidate_req,
  input  logic             bist_taken,
  input  logic             bist_running,
  input  logic             bist_done,
  output logic             core_idle,
  output logic             launch_ready,

  // Units
  input  logic             wrap_request,
  input  logic             input_empty,
  input  logic             units_empty,
  output logic             accept_enable,
  output logic             issue_enable,
  output logic             clear_done,

  // Banks
  input  logic [BANKS-1:0] bank_ready,
  input  logic [BANKS-1:0] bank_idle,
  output logic             clear_req,

  // Events
  input  logic             triangle_accepted,
  input  logic             triangle_delivered,
  input  logic [1:0]       lookups_issued,
  input  logic             miss_dispatched,
  output logic             event_triangle_in,
  output logic             event_triangle_out,
  output logic [1:0]       event_lookups,
  output logic             event_miss
);

  typedef enum logic [2:0] {
    START,
    RUN,
    DRAIN,
    CLEAR,
    SETTLE
  } state_t;

  state_t           state_q;
  state_t           state_next;
  logic [BANKS-1:0] cleared_q;
  logic             drained;
  logic             clear_done_q;
  logic             core_idle_q;
  logic             launch_ready_q;
  logic             reset_n_q;

  // Local copy of the core reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // The block is drained when every unit and every bank is idle. The input queue drains too, except
  // after BIST, whose patterns are still in the tags: triangles wait there for the clear.
  logic bist_drain_q;

  assign drained = units_empty && (&bank_idle) && (input_empty || bist_drain_q);

  // Next state; each bank must drop bank_ready once before its clear counts as done
  always_comb begin
    state_next = state_q;
    case (state_q)
      START: begin
        if (invalidate_req || bist_done) state_next = DRAIN;
        else if (cfg_valid && (&bank_ready)) state_next = RUN;
      end
      RUN: begin
        if (invalidate_req || bist_done || wrap_request) state_next = DRAIN;
      end
      // A drain that meets a BIST run ends in the clear after the run
      DRAIN: begin
        if (drained && !bist_taken && !bist_running) state_next = CLEAR;
      end
      CLEAR: begin
        state_next = SETTLE;
      end
      // Settle, and the unused codes
      default: begin
        if ((&cleared_q) && (&bank_ready)) state_next = START;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      state_q <= START;
      cleared_q <= '0;
      clear_done_q <= 1'b0;
      bist_drain_q <= 1'b0;
      core_idle_q <= 1'b0;
      launch_ready_q <= 1'b0;
    end else begin
      state_q <= state_next;
      if (state_q == CLEAR) cleared_q <= '0;
      else cleared_q <= cleared_q | ~bank_ready;
      clear_done_q <= state_q == SETTLE && state_next == START;
      if (bist_done) bist_drain_q <= 1'b1;
      else if (state_q == CLEAR) bist_drain_q <= 1'b0;
      core_idle_q <= (state_next == START || state_next == RUN) && drained && input_empty && (&bank_ready);
      launch_ready_q <= (state_next == START || state_next == RUN || state_next == DRAIN) && (&bank_ready);
    end
  end

  assign clear_req = state_q == CLEAR;
  assign clear_done = clear_done_q;
  assign core_idle = core_idle_q;
  assign launch_ready = launch_ready_q;

  // Accept only in the running state with a landed and enabled configuration
  assign accept_enable = state_next == RUN && cfg_valid && cfg_enable && !bist_running;
  assign issue_enable = (state_q == RUN || (state_q == DRAIN && !bist_drain_q)) && !bist_running;

  // Event pulses for the counters
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      event_triangle_in <= 1'b0;
      event_triangle_out <= 1'b0;
      event_lookups <= '0;
      event_miss <= 1'b0;
    end else begin
      event_triangle_in <= triangle_accepted;
      event_triangle_out <= triangle_delivered;
      event_lookups <= lookups_issued;
      event_miss <= miss_dispatched;
    end
  end

endmodule
