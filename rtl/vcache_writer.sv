// Shaded result writer
module vcache_writer
  import vcache_pkg::*;
#(
  parameter int POINTER_BITS = 5
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  // Shaded results
  input  logic                            shaded_valid,
  output logic                            shaded_ready,
  input  logic [SHADER_TAG_BITS-1:0]      shaded_tag,
  input  logic [POSITION_BITS-1:0]        shaded_position,

  // AXI4 write
  output logic                            m_axi_awvalid,
  input  logic                            m_axi_awready,
  output logic [31:0]                     m_axi_awaddr,
  output logic [3:0]                      m_axi_awcache,
  output logic [2:0]                      m_axi_awprot,
  output logic                            m_axi_wvalid,
  input  logic                            m_axi_wready,
  output logic [POSITION_BITS-1:0]        m_axi_wdata,
  input  logic                            m_axi_bvalid,
  output logic                            m_axi_bready,
  input  logic [1:0]                      m_axi_bresp,

  // Configuration
  input  logic [31:4]                     cfg_pb_base,
  input  logic [3:0]                      cfg_awcache,
  input  logic [2:0]                      cfg_awprot,
  input  logic                            next_ref_load,
  input  logic [REF_BITS-1:0]             next_ref_value,
  output logic [REF_BITS-1:0]             next_ref,
  output logic                            axi_error_valid,
  output logic [1:0]                      axi_error_resp,
  output logic [REF_BITS-1:0]             axi_error_ref,

  // Banks
  output logic [BANKS-1:0]                pos_valid,
  output logic [ENTRY_BITS-1:0]           pos_entry,
  output logic [POSITION_BITS-1:0]        pos_position,
  output logic [BANKS-1:0]                rel_valid,
  output logic [ENTRY_BITS-1:0]           rel_entry,
  output logic [REF_BITS-1:0]             rel_ref,
  output logic                            empty
);

  localparam int OUTSTANDING = 1 << POINTER_BITS;
  localparam logic [POINTER_BITS:0] FULL = OUTSTANDING[POINTER_BITS:0];

  typedef struct packed {
    logic [31:4]              address;
    logic [3:0]               cache;
    logic [2:0]               prot;
    logic [POSITION_BITS-1:0] data;
  } write_t;

  typedef struct packed {
    logic [SHADER_TAG_BITS-1:0] tag;
    logic [REF_BITS-1:0]        ref_number;
  } record_t;

  typedef struct packed {
    logic [SHADER_TAG_BITS-1:0] tag;
    logic [POSITION_BITS-1:0]   position;
  } shaded_t;

  logic                       accepted;
  logic                       ready_q;
  logic                       ready_next;
  logic [REF_BITS-1:0]        next_ref_q;

  // Two-entry write queue, read separately by AW and W
  write_t                     write_q [2];
  logic                       write_slot_q;
  logic                       aw_slot_q;
  logic                       w_slot_q;
  logic [1:0]                 aw_count_q;
  logic [1:0]                 w_count_q;
  logic [1:0]                 aw_count_next;
  logic [1:0]                 w_count_next;
  logic                       aw_done;
  logic                       w_done;

  // Outstanding writes, in order
  record_t                    record_word [OUTSTANDING];
  logic [POINTER_BITS-1:0]    push_q;
  logic [POINTER_BITS-1:0]    pop_q;
  logic [POINTER_BITS:0]      outstanding_q;
  logic [POINTER_BITS:0]      outstanding_next;
  logic                       response;
  record_t                    oldest;

  logic [BANKS-1:0]           pos_valid_q;
  logic [ENTRY_BITS-1:0]      pos_entry_q;
  logic [POSITION_BITS-1:0]   pos_position_q;
  logic [BANKS-1:0]           rel_valid_q;
  logic [ENTRY_BITS-1:0]      rel_entry_q;
  logic [REF_BITS-1:0]        rel_ref_q;
  logic                       error_valid_q;
  logic [1:0]                 error_resp_q;
  logic [REF_BITS-1:0]        error_ref_q;
  logic                       bready_q;
  logic                       bready_next;

  // Shaded-result port register, two entries
  shaded_t                    port_word [2];
  logic [1:0]                 port_valid_q;
  logic [1:0]                 port_hold;
  logic                       port_write_q;
  logic                       port_read_q;
  logic                       port_ready_q;
  logic                       port_take;
  shaded_t                    head;

  // Response port register
  logic                       b_valid_q;
  logic [1:0]                 b_resp_q;
  logic                       b_take;

  assign port_take = shaded_valid && port_ready_q;
  assign head = port_word[port_read_q];
  assign accepted = port_valid_q[port_read_q] && ready_q;
  assign aw_done = m_axi_awvalid && m_axi_awready;
  assign w_done = m_axi_wvalid && m_axi_wready;
  assign b_take = m_axi_bvalid && bready_q;
  assign response = b_valid_q;

  logic reset_n_q;

  // Local copy of the core reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Capture shaded results straight from the pins
  // The port registers hold their value through a multiplexer rather than a clock gate. A gate
  // is clocked ahead of its registers by the tree below it, and its enable from shaded_valid
  // then had no margin against the port budget.
  for (genvar i = 0; i < 2; i++) begin : g_port
    shaded_t port_q;

    always_ff @(posedge clk) begin
      if (port_take && port_write_q == 1'(i)) begin
        port_q <= '{tag: shaded_tag, position: shaded_position};
      end
    end

    assign port_word[i] = port_q;
    assign port_hold[i] = port_valid_q[i] && !(accepted && port_read_q == 1'(i));
  end

  // The pin handshake only selects between values made from flops, to keep the pins' paths short
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      port_valid_q <= '0;
      port_write_q <= 1'b0;
      port_read_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      port_valid_q <= port_hold | ({1'b0, port_take} << port_write_q);
      port_write_q <= port_write_q ^ port_take;
      port_read_q <= port_read_q ^ accepted;
      port_ready_q <= port_take ? !port_hold[!port_write_q] : !(&port_hold);
    end
  end

  // Capture write responses straight from the pins
  always_ff @(posedge clk) begin
    if (!reset_n_q) b_valid_q <= 1'b0;
    else b_valid_q <= b_take;
  end

  always_ff @(posedge clk) begin
    b_resp_q <= m_axi_bresp;
  end

  // Count up with each carry as an AND tree of the bits below rather than a ripple
  logic [REF_BITS-1:0] ref_plus_one;

  always_comb begin
    for (int i = 0; i < REF_BITS; i++) begin
      ref_plus_one[i] = next_ref_q[i] ^ (&(next_ref_q | ~((REF_BITS'(1) << i) - 1'b1)));
    end
  end

  // Allocate the reference; a load from the registers wins over an allocation
  always_ff @(posedge clk) begin
    if (!reset_n_q) next_ref_q <= '0;
    else if (next_ref_load) next_ref_q <= next_ref_value;
    else if (accepted) next_ref_q <= ref_plus_one;
  end

  // Add the reference to the base in 4-bit blocks: each block is summed for both carries in, and
  // the carries into the blocks come from a lookahead over the blocks' carries out
  localparam int BLOCK = 4;
  localparam int BLOCKS = 28 / BLOCK;

  logic [27:0]       address;
  logic [27:0]       offset;
  logic [BLOCKS-1:0] block_generate;
  logic [BLOCKS-1:0] block_propagate;
  logic [BLOCKS-1:0] carry;

  assign offset = 28'(next_ref_q);

  for (genvar k = 0; k < BLOCKS; k++) begin : g_block
    logic [BLOCK:0]   sum_low;
    logic [BLOCK+1:0] sum_high;

    // Sum with a carry in through a low bit of ones, so that it is one adder
    assign sum_low = {1'b0, cfg_pb_base[4 + BLOCK*k +: BLOCK]} + {1'b0, offset[BLOCK*k +: BLOCK]};
    assign sum_high = {1'b0, cfg_pb_base[4 + BLOCK*k +: BLOCK], 1'b1} + {1'b0, offset[BLOCK*k +: BLOCK], 1'b1};
    assign block_generate[k] = sum_low[BLOCK];
    assign block_propagate[k] = sum_high[BLOCK+1];
    assign address[BLOCK*k +: BLOCK] = carry[k] ? sum_high[BLOCK:1] : sum_low[BLOCK-1:0];

    logic unused_low;

    assign unused_low = sum_high[0];
  end

  always_comb begin
    for (int k = 0; k < BLOCKS; k++) begin
      carry[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        logic term;
        term = block_generate[j];
        for (int i = j + 1; i < k; i++) term = term && block_propagate[i];
        carry[k] = carry[k] || term;
      end
    end
  end

  // The address wraps, so the top block's carry is dropped
  logic unused_carry;

  assign unused_carry = block_generate[BLOCKS-1] ^ block_propagate[BLOCKS-1] ^ block_propagate[0];

  // Queue the write
  for (genvar i = 0; i < 2; i++) begin : g_write
    logic   write_clk;
    write_t entry_q;

    vcache_clock_gate u_gate (
      .clk      (clk),
      .enable   (accepted && write_slot_q == 1'(i)),
      .test_mode(test_mode),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      entry_q <= '{address: address, cache: cfg_awcache, prot: cfg_awprot, data: head.position};
    end

    assign write_q[i] = entry_q;
  end

  assign aw_count_next = aw_count_q + {1'b0, accepted} - {1'b0, aw_done};
  assign w_count_next = w_count_q + {1'b0, accepted} - {1'b0, w_done};
  assign outstanding_next = outstanding_q + {{POINTER_BITS{1'b0}}, accepted} - {{POINTER_BITS{1'b0}}, response};

  // Take a result only with a free write slot and a free record. The AW and W handshakes select
  // between precomputed values, so that the ready pins reach the flop through a mux alone.
  logic aw_full_next;
  logic w_full_next;

  assign aw_full_next = aw_done ? aw_count_q == 2'd2 && accepted
                                : aw_count_q == 2'd2 || (aw_count_q == 2'd1 && accepted);
  assign w_full_next = w_done ? w_count_q == 2'd2 && accepted
                              : w_count_q == 2'd2 || (w_count_q == 2'd1 && accepted);
  assign ready_next = !aw_full_next && !w_full_next && outstanding_next != FULL;

  // Keep bready high while a write has no response at the pins
  assign bready_next = b_take ? outstanding_next > {{(POINTER_BITS-1){1'b0}}, 2'd1}
                              : outstanding_next != '0;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      write_slot_q <= 1'b0;
      aw_slot_q <= 1'b0;
      w_slot_q <= 1'b0;
      aw_count_q <= '0;
      w_count_q <= '0;
      outstanding_q <= '0;
      push_q <= '0;
      pop_q <= '0;
      ready_q <= 1'b0;
      bready_q <= 1'b0;
    end else begin
      write_slot_q <= write_slot_q ^ accepted;
      aw_slot_q <= aw_slot_q ^ aw_done;
      w_slot_q <= w_slot_q ^ w_done;
      aw_count_q <= aw_count_next;
      w_count_q <= w_count_next;
      outstanding_q <= outstanding_next;
      push_q <= push_q + {{(POINTER_BITS-1){1'b0}}, accepted};
      pop_q <= pop_q + {{(POINTER_BITS-1){1'b0}}, response};
      ready_q <= ready_next;
      bready_q <= bready_next;
    end
  end

  assign m_axi_awvalid = aw_count_q != 2'd0;
  assign m_axi_awaddr = {write_q[aw_slot_q].address, 4'b0};
  assign m_axi_awcache = write_q[aw_slot_q].cache;
  assign m_axi_awprot = write_q[aw_slot_q].prot;
  assign m_axi_wvalid = w_count_q != 2'd0;
  assign m_axi_wdata = write_q[w_slot_q].data;
  assign m_axi_bready = bready_q;
  assign shaded_ready = port_ready_q;

  // Gate each record's clock, since a record is written once per pass
  for (genvar i = 0; i < OUTSTANDING; i++) begin : g_record
    logic    record_clk;
    record_t record_q;

    vcache_clock_gate u_gate (
      .clk      (clk),
      .enable   (accepted && push_q == POINTER_BITS'(i)),
      .test_mode(test_mode),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= '{tag: head.tag, ref_number: next_ref_q};
    end

    assign record_word[i] = record_q;
  end

  assign oldest = record_word[pop_q];

  // Send the position at once, the release after the response
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      pos_valid_q <= '0;
      rel_valid_q <= '0;
      error_valid_q <= 1'b0;
    end else begin
      pos_valid_q <= accepted ? BANKS'(1) << head.tag[SHADER_TAG_BITS-1:ENTRY_BITS] : '0;
      rel_valid_q <= response ? BANKS'(1) << oldest.tag[SHADER_TAG_BITS-1:ENTRY_BITS] : '0;
      error_valid_q <= response && b_resp_q != 2'b00;
    end
  end

  logic position_clk;
  logic release_clk;

  vcache_clock_gate u_position_gate (
    .clk      (clk),
    .enable   (accepted),
    .test_mode(test_mode),
    .gated_clk(position_clk)
  );

  vcache_clock_gate u_release_gate (
    .clk      (clk),
    .enable   (response),
    .test_mode(test_mode),
    .gated_clk(release_clk)
  );

  always_ff @(posedge position_clk) begin
    pos_entry_q <= head.tag[ENTRY_BITS-1:0];
    pos_position_q <= head.position;
  end

  always_ff @(posedge release_clk) begin
    rel_entry_q <= oldest.tag[ENTRY_BITS-1:0];
    rel_ref_q <= oldest.ref_number;
    if (b_resp_q != 2'b00) begin
      error_resp_q <= b_resp_q;
      error_ref_q <= oldest.ref_number;
    end
  end

  assign pos_valid = pos_valid_q;
  assign pos_entry = pos_entry_q;
  assign pos_position = pos_position_q;
  assign rel_valid = rel_valid_q;
  assign rel_entry = rel_entry_q;
  assign rel_ref = rel_ref_q;
  assign next_ref = next_ref_q;
  assign axi_error_valid = error_valid_q;
  assign axi_error_resp = error_resp_q;
  assign axi_error_ref = error_ref_q;
  assign empty = port_valid_q == '0 && outstanding_q == '0 && aw_count_q == 2'd0 && w_count_q == 2'd0 &&
                 pos_valid_q == '0 && rel_valid_q == '0;

endmodule
