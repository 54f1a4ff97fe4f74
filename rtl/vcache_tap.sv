// JTAG TAP controller
module vcache_tap #(
  parameter logic [31:0] IDCODE_VALUE = 32'h14B5_6001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST request, held for the core clock side
  output logic        bist_start_req,
  output logic        bist_skip_solid,
  output logic        bist_skip_checkerboard,

  // MBIST results, already synchronized to tck
  input  logic        bist_start_ack,
  input  logic        bist_result_valid,
  input  logic [15:0] bist_result_fail,
  input  logic        bist_result_running,
  input  logic        bist_result_refused
);

  // Controller states
  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  // Instructions, every other code (4'b1111 among them) selects BYPASS
  localparam logic [3:0] IR_IDCODE       = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  logic       tck_n;
  logic [3:0] state_q;
  logic [3:0] state_d;
  logic [3:0] ir_shift_q;
  logic [3:0] ir_shift_d;
  logic [3:0] ir_q;
  logic [3:0] ir_d;
  logic [31:0] dr_q;
  logic [31:0] dr_d;
  logic [2:0] ctrl_q;
  logic [2:0] ctrl_d;
  logic       tdo_q;
  logic       tdo_d;
  logic [18:0] status_word;

  assign tck_n = ~tck;

  // Step the controller
  always_comb begin
    unique case (tap_state_t'(state_q))
      TEST_LOGIC_RESET: state_d = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_d = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_d = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_d = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_d = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_d = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_d = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_d = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_d = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_d = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_d = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_d = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_d = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_d = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_d = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_d = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_d = TEST_LOGIC_RESET;
    endcase
  end

  // Capture and shift the instruction
  always_comb begin
    ir_shift_d = ir_shift_q;
    if (state_q == CAPTURE_IR) ir_shift_d = IR_CAPTURE;
    else if (state_q == SHIFT_IR) ir_shift_d = {tdi, ir_shift_q[3:1]};
  end

  // Update the instruction on the falling edge
  always_comb begin
    ir_d = ir_q;
    if (state_q == TEST_LOGIC_RESET) ir_d = IR_IDCODE;
    else if (state_q == UPDATE_IR) ir_d = ir_shift_q;
  end

  assign status_word = {bist_result_refused, bist_result_running, bist_result_valid,
                        bist_result_valid ? bist_result_fail : 16'h0000};

  // Capture and shift every data register through one shared register
  always_comb begin
    dr_d = dr_q;
    if (state_q == CAPTURE_DR) begin
      unique case (ir_q)
        IR_IDCODE:       dr_d = IDCODE_VALUE;
        IR_MBIST_CTRL:   dr_d = {29'h0, ctrl_q};
        IR_MBIST_STATUS: dr_d = {13'h0, status_word};
        default:         dr_d = '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      unique case (ir_q)
        IR_IDCODE:       dr_d = {tdi, dr_q[31:1]};
        IR_MBIST_CTRL:   dr_d = {29'h0, tdi, dr_q[2:1]};
        IR_MBIST_STATUS: dr_d = {13'h0, tdi, dr_q[18:1]};
        default:         dr_d = {31'h0, tdi};
      endcase
    end
  end

  // Update MBIST_CTRL {skip checkerboard, skip solid, start} on the falling edge
  // The mode bits are held data for the core clock, so they change only while no start is in flight.
  always_comb begin
    ctrl_d = ctrl_q;
    if (bist_start_ack) ctrl_d[0] = 1'b0;
    else if (state_q == UPDATE_DR && ir_q == IR_MBIST_CTRL && !ctrl_q[0]) ctrl_d = dr_q[2:0];
  end

  // Drive TDO from the falling edge
  always_comb begin
    tdo_d = 1'b0;
    if (state_q == SHIFT_IR) tdo_d = ir_shift_q[0];
    else if (state_q == SHIFT_DR) tdo_d = dr_q[0];
  end

  // Rising-edge flops
  vcache_tap_flop #(.WIDTH(4), .RESET_VALUE(TEST_LOGIC_RESET)) u_state (
    .clk(tck), .trst_n(trst_n), .d(state_d), .q(state_q)
  );

  vcache_tap_flop #(.WIDTH(4), .RESET_VALUE(IR_CAPTURE)) u_ir_shift (
    .clk(tck), .trst_n(trst_n), .d(ir_shift_d), .q(ir_shift_q)
  );

  vcache_tap_flop #(.WIDTH(32), .RESET_VALUE(32'h0)) u_dr (
    .clk(tck), .trst_n(trst_n), .d(dr_d), .q(dr_q)
  );

  // Falling-edge flops
  vcache_tap_flop #(.WIDTH(4), .RESET_VALUE(IR_IDCODE)) u_ir (
    .clk(tck_n), .trst_n(trst_n), .d(ir_d), .q(ir_q)
  );

  vcache_tap_flop #(.WIDTH(3), .RESET_VALUE(3'b000)) u_ctrl (
    .clk(tck_n), .trst_n(trst_n), .d(ctrl_d), .q(ctrl_q)
  );

  vcache_tap_flop #(.WIDTH(1), .RESET_VALUE(1'b0)) u_tdo (
    .clk(tck_n), .trst_n(trst_n), .d(tdo_d), .q(tdo_q)
  );

  assign tdo = tdo_q;
  assign bist_start_req = ctrl_q[0];
  assign bist_skip_solid = ctrl_q[1];
  assign bist_skip_checkerboard = ctrl_q[2];

endmodule
