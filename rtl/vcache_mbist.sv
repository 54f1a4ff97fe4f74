// March C- memory BIST controller
module vcache_mbist #(
  parameter int PREAMBLE_CYCLES = 4,
  parameter int DRAIN_CYCLES    = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // Start and permission
  input  logic        start,
  input  logic        skip_solid,
  input  logic        skip_checkerboard,
  input  logic        test_mode,
  input  logic        cfg_enable,
  input  logic        core_idle,
  input  logic        launch_ready,
  output logic        taken,

  // Broadcast to the memory wrappers
  output logic        bist_en,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_background,
  output logic        bist_invert,
  output logic        bist_clear,
  input  logic [15:0] bist_fail,

  // Result
  output logic        running,
  output logic        done,
  output logic        done_pulse,
  output logic        refused,
  output logic [15:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    PREAMBLE,
    MARCH,
    DRAIN
  } phase_t;

  // Both waits must be below 256. The fail bits are sampled DRAIN_CYCLES cycles after the
  // cycle in which the last read is on the broadcast outputs.
  localparam int WAIT_BITS = DRAIN_CYCLES < 32 && PREAMBLE_CYCLES < 32 ? 5 : 8;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  phase_t phase_q;
  logic [WAIT_BITS-1:0] wait_q;
  logic       background_q;
  logic       run_solid_q;
  logic       run_checkerboard_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       second_op_q;

  logic accept;
  logic launch;
  logic two_ops;
  logic descending;
  logic op_write;
  logic op_invert;
  logic element_end;
  logic [2:0] next_element;
  logic next_descending;

  // Take a start only while disabled and drained, or in test mode
  assign accept = start && phase_q == IDLE && (test_mode || (!cfg_enable && core_idle));

  // Launch outside a tag clear
  // A test-mode start can arrive during a clear, so the broadcast waits in HOLD until no clear is under
  // way or due. The sequencer starts no clear from a taken start to the end of the run.
  assign launch = launch_ready;
  assign taken = accept;

  // Element table: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign two_ops = element_q != 3'd0 && element_q != LAST_ELEMENT;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign op_write = second_op_q || element_q == 3'd0;
  assign op_invert = second_op_q ? (element_q == 3'd1 || element_q == 3'd3)
                                 : (element_q == 3'd2 || element_q == 3'd4);
  assign element_end = (!two_ops || second_op_q) && address_q == (descending ? 8'h00 : 8'hFF);
  assign next_element = element_q + 3'd1;
  assign next_descending = next_element == 3'd3 || next_element == 3'd4;

  // Step through the elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      wait_q <= '0;
      background_q <= 1'b0;
      run_solid_q <= 1'b0;
      run_checkerboard_q <= 1'b0;
      element_q <= '0;
      address_q <= '0;
      second_op_q <= 1'b0;
    end else begin
      unique case (phase_q)
        IDLE: begin
          if (accept) begin
            phase_q <= launch ? PREAMBLE : HOLD;
            wait_q <= WAIT_BITS'(PREAMBLE_CYCLES - 1);
            background_q <= skip_solid;
            run_solid_q <= !skip_solid;
            run_checkerboard_q <= !skip_checkerboard;
            element_q <= '0;
            address_q <= '0;
            second_op_q <= 1'b0;
          end
        end

        HOLD: begin
          if (launch) phase_q <= PREAMBLE;
        end

        PREAMBLE: begin
          if (wait_q != '0) wait_q <= wait_q - 1'b1;
          else if (!run_solid_q && !run_checkerboard_q) begin
            phase_q <= DRAIN;
            wait_q <= WAIT_BITS'(DRAIN_CYCLES);
          end else phase_q <= MARCH;
        end

        MARCH: begin
          if (two_ops && !second_op_q) second_op_q <= 1'b1;
          else begin
            second_op_q <= 1'b0;
            if (!element_end) address_q <= descending ? address_q - 8'h01 : address_q + 8'h01;
            else if (element_q != LAST_ELEMENT) begin
              element_q <= next_element;
              address_q <= next_descending ? 8'hFF : 8'h00;
            end else if (!background_q && run_checkerboard_q) begin
              background_q <= 1'b1;
              element_q <= '0;
              address_q <= '0;
            end else begin
              phase_q <= DRAIN;
              wait_q <= WAIT_BITS'(DRAIN_CYCLES);
            end
          end
        end

        DRAIN: begin
          if (wait_q != '0) wait_q <= wait_q - 1'b1;
          else phase_q <= IDLE;
        end

        default: phase_q <= IDLE;
      endcase
    end
  end

  // Register the broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_background <= 1'b0;
      bist_invert <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= phase_q != IDLE && phase_q != HOLD && !(phase_q == DRAIN && wait_q == '0);
      bist_clear <= phase_q == PREAMBLE && wait_q == WAIT_BITS'(PREAMBLE_CYCLES - 1);
      bist_valid <= phase_q == MARCH;
      bist_write <= phase_q == MARCH && op_write;
      bist_addr <= address_q;
      bist_background <= background_q;
      bist_invert <= phase_q == MARCH && op_invert;
    end
  end

  // Report status and result
  // The fail vector has no reset: the TAP reads it qualified by done, so it must never change while done is set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      done_pulse <= 1'b0;
      refused <= 1'b0;
    end else begin
      done_pulse <= phase_q == DRAIN && wait_q == '0;
      if (accept) begin
        running <= 1'b1;
        done <= 1'b0;
        refused <= 1'b0;
      end else if (phase_q == DRAIN && wait_q == '0) begin
        running <= 1'b0;
        done <= 1'b1;
      end else if (start) refused <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == DRAIN && wait_q == '0) fail <= bist_fail;
  end

endmodule
