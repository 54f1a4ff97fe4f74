// AHB-Lite configuration and status registers
module vcache_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hrst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  // Byte address bits and the SEQ/NONSEQ distinction do not matter to word registers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Configuration towards the core
  output logic        reg_enable,
  output logic [31:4] reg_pb_base,
  output logic [3:0]  reg_awcache,
  output logic [2:0]  reg_awprot,
  output logic        reg_next_ref_pending,
  output logic [23:0] reg_next_ref_value,
  output logic        reg_invalidate_pending,
  output logic        reg_write_pending,
  input  logic        reg_taken,
  input  logic        reg_invalidate_delivered,

  // Status from the core
  input  logic        status_update,
  input  logic [23:0] status_next_ref,
  input  logic [31:0] status_triangles_in,
  input  logic [31:0] status_triangles_out,
  input  logic [31:0] status_lookups,
  input  logic [31:0] status_misses,
  input  logic        status_idle,
  input  logic        status_invalidating,
  input  logic        status_bist_running,
  input  logic        status_cfg_valid,
  input  logic        status_error,
  input  logic [1:0]  status_error_resp,
  input  logic [23:0] status_error_ref
);

  localparam logic [31:0] ID_VALUE = 32'h4B56_0001;

  // Word offsets
  localparam logic [3:0] ADDR_ID          = 4'h0;
  localparam logic [3:0] ADDR_CTRL        = 4'h1;
  localparam logic [3:0] ADDR_PB_BASE     = 4'h2;
  localparam logic [3:0] ADDR_NEXT_REF    = 4'h3;
  localparam logic [3:0] ADDR_CMD         = 4'h4;
  localparam logic [3:0] ADDR_STATUS      = 4'h5;
  localparam logic [3:0] ADDR_AXI_ERR     = 4'h6;
  localparam logic [3:0] ADDR_EVT_TRI_IN  = 4'h8;
  localparam logic [3:0] ADDR_EVT_TRI_OUT = 4'h9;
  localparam logic [3:0] ADDR_EVT_LOOKUPS = 4'hA;
  localparam logic [3:0] ADDR_EVT_MISSES  = 4'hB;

  logic       address_phase;
  logic       size_ok;

  logic       data_valid_q;
  logic       data_write_q;
  logic       data_size_ok_q;
  logic       data_mapped_q;
  logic [3:0] data_word_q;
  logic       hreadyout_q;
  logic       hresp_q;
  logic       data_done;

  logic       write_strobe;
  logic       read_strobe;
  logic [31:0] read_value;

  logic       invalidating_q;
  logic       invalidate_sent_q;
  logic [1:0] updates_after_send_q;

  logic       error_seen_q;
  logic [1:0] error_resp_q;
  logic [23:0] error_ref_q;
  logic       error_clear;

  // Decode the address phase
  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_ok = ahb_hsize == 3'b010;

  // Register the address phase and the response
  // These flops are cleared by the raw hresetn, which AMBA releases synchronously to hclk, so a
  // transfer offered while hrst_n still holds the registers is taken. Its data phase then waits with
  // ahb_hreadyout low until hrst_n has been high for a cycle, and completes after that.
  assign data_done = data_valid_q && hreadyout_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid_q <= 1'b0;
      data_write_q <= 1'b0;
      data_size_ok_q <= 1'b0;
      data_mapped_q <= 1'b0;
      data_word_q <= '0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      if (address_phase) begin
        data_valid_q <= 1'b1;
        data_write_q <= ahb_hwrite;
        data_size_ok_q <= size_ok;
        data_mapped_q <= ahb_haddr[11:6] == '0 && ahb_haddr[5:2] <= ADDR_EVT_MISSES &&
                         ahb_haddr[5:2] != 4'h7;
        data_word_q <= ahb_haddr[5:2];
      end else if (data_done) data_valid_q <= 1'b0;

      // Start an ERROR at once, else wait for the registers to leave reset
      if (address_phase) begin
        hreadyout_q <= size_ok && hrst_n;
        hresp_q <= !size_ok;
      end else if (data_valid_q && !hreadyout_q) begin
        hreadyout_q <= hresp_q || hrst_n;
      end else begin
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b0;
      end
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

  assign write_strobe = data_done && data_write_q && data_size_ok_q && data_mapped_q;
  assign read_strobe = data_done && !data_write_q && data_size_ok_q && data_mapped_q;

  // Write the configuration registers
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      reg_enable <= 1'b0;
      reg_awcache <= 4'b0011;
      reg_awprot <= 3'b000;
      reg_pb_base <= '0;
      reg_next_ref_value <= '0;
      reg_next_ref_pending <= 1'b0;
      reg_invalidate_pending <= 1'b0;
      reg_write_pending <= 1'b0;
    end else begin
      if (write_strobe && data_word_q == ADDR_CTRL) begin
        reg_enable <= ahb_hwdata[0];
        reg_awcache <= ahb_hwdata[7:4];
        reg_awprot <= ahb_hwdata[10:8];
      end
      if (write_strobe && data_word_q == ADDR_PB_BASE) reg_pb_base <= ahb_hwdata[31:4];

      // A write in the cycle of a reload stays pending for the next transfer
      if (write_strobe && data_word_q == ADDR_NEXT_REF) begin
        reg_next_ref_value <= ahb_hwdata[23:0];
        reg_next_ref_pending <= 1'b1;
      end else if (reg_taken) reg_next_ref_pending <= 1'b0;
      if (write_strobe && data_word_q == ADDR_CMD && ahb_hwdata[0]) reg_invalidate_pending <= 1'b1;
      else if (reg_taken) reg_invalidate_pending <= 1'b0;

      // Ask for a transfer after every write to CTRL, PB_BASE, NEXT_REF or CMD
      if (write_strobe && data_word_q inside {ADDR_CTRL, ADDR_PB_BASE, ADDR_NEXT_REF, ADDR_CMD})
        reg_write_pending <= 1'b1;
      else if (reg_taken) reg_write_pending <= 1'b0;
    end
  end

  // Show an invalidate from the CMD write on
  // After the core has taken the command, the second status snapshot is the first one known to be
  // taken later, so the core's own bit is trusted from then on.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      invalidating_q <= 1'b0;
      invalidate_sent_q <= 1'b0;
      updates_after_send_q <= '0;
    end else if (write_strobe && data_word_q == ADDR_CMD && ahb_hwdata[0]) begin
      invalidating_q <= 1'b1;
      invalidate_sent_q <= 1'b0;
      updates_after_send_q <= '0;
    end else if (reg_invalidate_delivered && !reg_invalidate_pending) begin
      invalidate_sent_q <= 1'b1;
      updates_after_send_q <= '0;
    end else if (invalidate_sent_q && status_update) begin
      if (updates_after_send_q == 2'd1) begin
        invalidating_q <= 1'b0;
        invalidate_sent_q <= 1'b0;
      end
      updates_after_send_q <= updates_after_send_q + 2'd1;
    end
  end

  // Keep the first AXI error until software writes one to clear it
  assign error_clear = write_strobe && data_word_q == ADDR_AXI_ERR && ahb_hwdata[0];

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      error_seen_q <= 1'b0;
      error_resp_q <= '0;
      error_ref_q <= '0;
    end else if (status_update && status_error && (!error_seen_q || error_clear)) begin
      error_seen_q <= 1'b1;
      error_resp_q <= status_error_resp;
      error_ref_q <= status_error_ref;
    end else if (error_clear) error_seen_q <= 1'b0;
  end

  // Select the read data
  always_comb begin
    unique case (data_word_q)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {21'h0, reg_awprot, reg_awcache, 3'b000, reg_enable};
      ADDR_PB_BASE:     read_value = {reg_pb_base, 4'h0};
      ADDR_NEXT_REF:    read_value = {8'h00, status_next_ref};
      ADDR_STATUS:      read_value = {27'h0, error_seen_q, status_cfg_valid, status_bist_running,
                                      invalidating_q || status_invalidating, status_idle};
      ADDR_AXI_ERR:     read_value = {error_ref_q, 5'h00, error_resp_q, error_seen_q};
      ADDR_EVT_TRI_IN:  read_value = status_triangles_in;
      ADDR_EVT_TRI_OUT: read_value = status_triangles_out;
      ADDR_EVT_LOOKUPS: read_value = status_lookups;
      ADDR_EVT_MISSES:  read_value = status_misses;
      default:          read_value = '0;
    endcase
  end

  assign ahb_hrdata = read_strobe ? read_value : '0;

endmodule
