// Kantele-VCache top level
module vcache
  import vcache_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         hclk,
  input  logic         tck,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         trst_n,

  // Triangle input
  input  logic         tri_in_valid,
  output logic         tri_in_ready,
  input  logic         tri_in_first,
  input  logic [31:0]  tri_in_index0,
  input  logic [31:0]  tri_in_index1,
  input  logic [31:0]  tri_in_index2,
  input  logic [7:0]   tri_in_draw,

  // Triangle output
  output logic         tri_out_valid,
  input  logic         tri_out_ready,
  output logic [127:0] tri_out_position0,
  output logic [127:0] tri_out_position1,
  output logic [127:0] tri_out_position2,
  output logic [23:0]  tri_out_ref0,
  output logic [23:0]  tri_out_ref1,
  output logic [23:0]  tri_out_ref2,

  // Position-shader dispatch
  output logic         dispatch_valid,
  input  logic         dispatch_ready,
  output logic [31:0]  dispatch_index,
  output logic [7:0]   dispatch_draw,
  output logic [7:0]   dispatch_tag,

  // Shaded results
  input  logic         shaded_valid,
  output logic         shaded_ready,
  input  logic [7:0]   shaded_tag,
  input  logic [127:0] shaded_position,

  // AXI4 write master
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // AHB-Lite registers
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // JTAG
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int WORD_BITS = REF_BITS + POSITION_BITS;
  localparam int REQUEST_BITS = SET_BITS + SEQ_BITS + TAG_BITS + DRAW_BITS;
  localparam int MISS_BITS = ENTRY_BITS + SET_BITS + SEQ_BITS + TAG_BITS + DRAW_BITS;
  localparam int BIST_BITS = 14;
  localparam int TRIANGLE_BITS = 2 * BANKS + 5 + SEQ_BITS + DRAW_BITS + 3 * (TAG_BITS + SET_BITS + BANK_BITS);

  // The hub's input queue covers the credit loop to the west port: acceptance, hash register,
  // transport register, issue, credit register and return register take six cycles
  localparam int INPUT_CREDITS = 6;

  // Far banks (0 and 5 west, 3 and 4 east) have a transport register toward the hub, and the
  // assembler takes a far bank's result straight from it. Their lookups go from the hub's launch
  // register to the bank's port register with no stage between.
  localparam logic [BANKS-1:0] WEST_FAR_BANKS = 8'b0010_0001;
  localparam logic [BANKS-1:0] EAST_FAR_BANKS = 8'b0001_1000;
  localparam logic [BANKS-1:0] FAR_BANKS = WEST_FAR_BANKS | EAST_FAR_BANKS;

  // Core reset
  logic core_rst_n;

  vcache_reset_sync u_core_reset (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // Control block, with its own copy of the core reset
  logic                  control_reset_q;

  always_ff @(posedge clk) begin
    control_reset_q <= core_rst_n;
  end

  logic                  cfg_valid;
  logic                  cfg_enable;
  logic [31:4]           cfg_pb_base;
  logic [3:0]            cfg_awcache;
  logic [2:0]            cfg_awprot;
  logic                  next_ref_load;
  logic [REF_BITS-1:0]   next_ref_value;
  logic [REF_BITS-1:0]   next_ref;
  logic                  invalidate_req;
  logic                  bist_taken;
  logic                  bist_running;
  logic                  bist_done;
  logic                  bist_en;
  logic                  bist_valid;
  logic                  bist_write;
  logic [7:0]            bist_addr;
  logic                  bist_background;
  logic                  bist_invert;
  logic                  bist_clear;
  logic [15:0]           bist_fail;
  logic                  core_idle;
  logic                  launch_ready;
  logic                  axi_error_valid;
  logic [1:0]            axi_error_resp;
  logic [REF_BITS-1:0]   axi_error_ref;
  logic                  event_triangle_in;
  logic                  event_triangle_out;
  logic [1:0]            event_lookups;
  logic                  event_miss;

  vcache_control u_control (
    .clk               (clk),
    .rst_sync_n        (control_reset_q),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .test_mode         (test_mode),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .core_idle         (core_idle),
    .launch_ready      (launch_ready),
    .next_ref          (next_ref),
    .axi_error_valid   (axi_error_valid),
    .axi_error_resp    (axi_error_resp),
    .axi_error_ref     (axi_error_ref),
    .event_triangle_in (event_triangle_in),
    .event_triangle_out(event_triangle_out),
    .event_lookups     (event_lookups),
    .event_miss        (event_miss),
    .bist_fail         (bist_fail),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_pb_base       (cfg_pb_base),
    .cfg_awcache       (cfg_awcache),
    .cfg_awprot        (cfg_awprot),
    .next_ref_load     (next_ref_load),
    .next_ref_value    (next_ref_value),
    .invalidate_req    (invalidate_req),
    .bist_taken        (bist_taken),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_en           (bist_en),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_background   (bist_background),
    .bist_invert       (bist_invert),
    .bist_clear        (bist_clear)
  );

  // Reset register for each bank, placed on its way out of the hub
  logic [BANKS-1:0] bank_reset_q;

  always_ff @(posedge clk) begin
    bank_reset_q <= {BANKS{core_rst_n}};
  end

  // Sequencer
  logic wrap_request;
  logic input_empty;
  logic units_empty;
  logic accept_enable;
  logic issue_enable;
  logic clear_done;
  logic clear_req;
  logic triangle_accepted;
  logic triangle_delivered;
  logic miss_dispatched;
  logic [1:0] lookups_issued;
  logic [BANKS-1:0] bank_ready;
  logic [BANKS-1:0] bank_idle;

  vcache_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .invalidate_req    (invalidate_req),
    .bist_taken        (bist_taken),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .core_idle         (core_idle),
    .launch_ready      (launch_ready),
    .wrap_request      (wrap_request),
    .input_empty       (input_empty),
    .units_empty       (units_empty),
    .accept_enable     (accept_enable),
    .issue_enable      (issue_enable),
    .clear_done        (clear_done),
    .bank_ready        (bank_ready),
    .bank_idle         (bank_idle),
    .clear_req         (clear_req),
    .triangle_accepted (triangle_accepted),
    .triangle_delivered(triangle_delivered),
    .lookups_issued    (lookups_issued),
    .miss_dispatched   (miss_dispatched),
    .event_triangle_in (event_triangle_in),
    .event_triangle_out(event_triangle_out),
    .event_lookups     (event_lookups),
    .event_miss        (event_miss)
  );

  // Input port at the west edge, with a transport register each way to the hub
  logic                          port_valid;
  logic                          port_quiet;
  logic                          port_wrap_wait;
  logic                          port_wrap_go;
  logic [TRIANGLE_BITS-1:0]      port_triangle;
  logic                          port_open;
  logic                          port_credit;
  logic                          hub_valid;
  logic                          hub_quiet;
  logic                          hub_wrap_wait;
  logic                          hub_wrap_go;
  logic [TRIANGLE_BITS-1:0]      hub_triangle;
  logic                          hub_open;
  logic                          hub_credit;
  logic                          port_spare;

  vcache_input #(
    .CREDITS(INPUT_CREDITS)
  ) u_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .tri_in_valid (tri_in_valid),
    .tri_in_ready (tri_in_ready),
    .tri_in_first (tri_in_first),
    .tri_in_index0(tri_in_index0),
    .tri_in_index1(tri_in_index1),
    .tri_in_index2(tri_in_index2),
    .tri_in_draw  (tri_in_draw),
    .hub_open     (port_open),
    .hub_credit   (port_credit),
    .hub_wrap_go  (port_wrap_go),
    .out_valid    (port_valid),
    .out_quiet    (port_quiet),
    .out_wrap_wait(port_wrap_wait),
    .out_triangle (port_triangle)
  );

  vcache_spine_stage #(
    .FLAG_WIDTH(3),
    .DATA_WIDTH(TRIANGLE_BITS)
  ) u_spine_input (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .flag_in  ({port_wrap_wait, port_quiet, port_valid}),
    .data_in  (port_triangle),
    .flag_out ({hub_wrap_wait, hub_quiet, hub_valid}),
    .data_out (hub_triangle)
  );

  vcache_spine_stage #(
    .FLAG_WIDTH(3),
    .DATA_WIDTH(1),
    .CARRY_DATA(1'b0)
  ) u_spine_port (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .flag_in  ({hub_wrap_go, hub_open, hub_credit}),
    .data_in  (1'b0),
    .flag_out ({port_wrap_go, port_open, port_credit}),
    .data_out (port_spare)
  );

  // Input queue, acceptance and request crossbar at the hub
  logic                          window_free;
  logic                          issue;
  logic [2:0][BANK_BITS-1:0]     issue_bank;
  logic                          issue_rank1;
  logic [1:0]                    issue_rank2;
  logic                          xbar_empty;
  logic [BANKS-1:0]              req_credit;
  logic [BANKS-1:0]              req_valid;
  logic [BANKS-1:0][SET_BITS-1:0]  req_set;
  logic [BANKS-1:0][SEQ_BITS-1:0]  req_seq;
  logic [BANKS-1:0][TAG_BITS-1:0]  req_tag;
  logic [BANKS-1:0][DRAW_BITS-1:0] req_draw;

  vcache_request_xbar #(
    .CREDITS(INPUT_CREDITS)
  ) u_request_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .in_valid      (hub_valid),
    .in_quiet      (hub_quiet),
    .in_wrap_wait  (hub_wrap_wait),
    .in_triangle   (hub_triangle),
    .port_open     (hub_open),
    .port_credit   (hub_credit),
    .port_wrap_go  (hub_wrap_go),
    .accept_enable (accept_enable),
    .issue_enable  (issue_enable),
    .clear_done    (clear_done),
    .wrap_request  (wrap_request),
    .arrived       (triangle_accepted),
    .input_empty   (input_empty),
    .issued_lookups(lookups_issued),
    .window_free   (window_free),
    .issue         (issue),
    .issue_bank    (issue_bank),
    .issue_rank1   (issue_rank1),
    .issue_rank2   (issue_rank2),
    .empty         (xbar_empty),
    .req_credit    (req_credit),
    .req_valid     (req_valid),
    .req_set       (req_set),
    .req_seq       (req_seq),
    .req_tag       (req_tag),
    .req_draw      (req_draw)
  );

  // Triangle window
  logic                          window_empty;
  logic                          head_valid;
  logic [2:0][BANK_BITS-1:0]     head_bank;
  logic [2:0][1:0]               head_rank;
  logic                          head_pop;

  vcache_window u_window (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .issue     (issue),
    .bank      (issue_bank),
    .rank1     (issue_rank1),
    .rank2     (issue_rank2),
    .free      (window_free),
    .empty     (window_empty),
    .head_valid(head_valid),
    .head_bank (head_bank),
    .head_rank (head_rank),
    .pop       (head_pop)
  );

  // Return buffers
  logic [BANKS-1:0]                   res_valid;
  logic [BANKS-1:0][WORD_BITS-1:0]    res_word;
  logic [BANKS-1:0][1:0]              res_credit;
  logic [BANKS-1:0][2:0][WORD_BITS-1:0] return_word;
  logic [BANKS-1:0][2:0]              return_first;
  logic [BANKS-1:0][2:0]              return_held;
  logic [BANKS-1:0][2:0]              return_passing;
  logic [BANKS-1:0][WORD_BITS-1:0]    bypass_word;
  logic [BANKS-1:0][1:0]              take;
  logic [BANKS-1:0]                   return_empty;

  for (genvar b = 0; b < BANKS; b++) begin : g_return
    vcache_return_buffer #(
      .BYPASS(FAR_BANKS[b])
    ) u_return_buffer (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .in_valid   (res_valid[b]),
      .in_word    (res_word[b]),
      .credit     (res_credit[b]),
      .head_word  (return_word[b]),
      .first      (return_first[b]),
      .held       (return_held[b]),
      .passing    (return_passing[b]),
      .bypass_word(bypass_word[b]),
      .take       (take[b]),
      .empty      (return_empty[b])
    );
  end

  // Assembler
  logic                            assembler_empty;
  logic                            out_valid;
  logic [2:0][POSITION_BITS-1:0]   out_position;
  logic [2:0][REF_BITS-1:0]        out_ref;

  vcache_assembler #(
    .BYPASS_BANKS(FAR_BANKS)
  ) u_assembler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .head_valid      (head_valid),
    .head_bank       (head_bank),
    .head_rank       (head_rank),
    .pop             (head_pop),
    .head_word       (return_word),
    .first           (return_first),
    .held            (return_held),
    .passing         (return_passing),
    .bypass_word     (bypass_word),
    .take            (take),
    .tri_out_valid   (out_valid),
    .tri_out_ready   (tri_out_ready),
    .tri_out_position(out_position),
    .tri_out_ref     (out_ref),
    .delivered       (triangle_delivered),
    .empty           (assembler_empty)
  );

  // Miss arbiter
  logic                            arbiter_empty;
  logic                            arbiter_dispatch_valid;
  logic [BANKS-1:0]                miss_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0] miss_entry;
  logic [BANKS-1:0][SET_BITS-1:0]  miss_set;
  logic [BANKS-1:0][SEQ_BITS-1:0]  miss_seq;
  logic [BANKS-1:0][TAG_BITS-1:0]  miss_tag;
  logic [BANKS-1:0][DRAW_BITS-1:0] miss_draw;
  logic [BANKS-1:0]                miss_credit;

  vcache_miss_arbiter u_miss_arbiter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .miss_valid    (miss_valid),
    .miss_entry    (miss_entry),
    .miss_set      (miss_set),
    .miss_seq      (miss_seq),
    .miss_tag      (miss_tag),
    .miss_draw     (miss_draw),
    .miss_credit   (miss_credit),
    .dispatch_valid(arbiter_dispatch_valid),
    .dispatch_ready(dispatch_ready),
    .dispatch_index(dispatch_index),
    .dispatch_draw (dispatch_draw),
    .dispatch_tag  (dispatch_tag),
    .dispatched    (miss_dispatched),
    .empty         (arbiter_empty)
  );

  // Writer
  logic                        writer_empty;
  logic                        writer_shaded_ready;
  logic                        writer_awvalid;
  logic                        writer_wvalid;
  logic                        writer_bready;
  logic [BANKS-1:0]            pos_valid;
  logic [ENTRY_BITS-1:0]       pos_entry;
  logic [POSITION_BITS-1:0]    pos_position;
  logic [BANKS-1:0]            rel_valid;
  logic [ENTRY_BITS-1:0]       rel_entry;
  logic [REF_BITS-1:0]         rel_ref;

  vcache_writer u_writer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .shaded_valid   (shaded_valid),
    .shaded_ready   (writer_shaded_ready),
    .shaded_tag     (shaded_tag),
    .shaded_position(shaded_position),
    .m_axi_awvalid  (writer_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_wvalid   (writer_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (writer_bready),
    .m_axi_bresp    (m_axi_bresp),
    .cfg_pb_base    (cfg_pb_base),
    .cfg_awcache    (cfg_awcache),
    .cfg_awprot     (cfg_awprot),
    .next_ref_load  (next_ref_load),
    .next_ref_value (next_ref_value),
    .next_ref       (next_ref),
    .axi_error_valid(axi_error_valid),
    .axi_error_resp (axi_error_resp),
    .axi_error_ref  (axi_error_ref),
    .pos_valid      (pos_valid),
    .pos_entry      (pos_entry),
    .pos_position   (pos_position),
    .rel_valid      (rel_valid),
    .rel_entry      (rel_entry),
    .rel_ref        (rel_ref),
    .empty          (writer_empty)
  );

  assign units_empty = window_empty && xbar_empty && (&return_empty) && assembler_empty &&
                       arbiter_empty && writer_empty;

  // Shared position and release buses, one transport register for each far group
  logic [BANKS-1:0]                  west_pos_valid;
  logic [BANKS-1:0]                  east_pos_valid;
  logic [BANKS-1:0]                  west_rel_valid;
  logic [BANKS-1:0]                  east_rel_valid;
  logic [ENTRY_BITS+POSITION_BITS-1:0] west_pos_word;
  logic [ENTRY_BITS+POSITION_BITS-1:0] east_pos_word;
  logic [ENTRY_BITS+REF_BITS-1:0]    west_rel_word;
  logic [ENTRY_BITS+REF_BITS-1:0]    east_rel_word;
  logic                              west_pos_any;
  logic                              east_pos_any;
  logic                              west_rel_any;
  logic                              east_rel_any;

  vcache_spine_stage #(
    .FLAG_WIDTH(BANKS + 1),
    .DATA_WIDTH(ENTRY_BITS + POSITION_BITS)
  ) u_spine_west_pos (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_mode(test_mode),
    .flag_in ({pos_valid & WEST_FAR_BANKS, |(pos_valid & WEST_FAR_BANKS)}),
    .data_in ({pos_entry, pos_position}),
    .flag_out({west_pos_valid, west_pos_any}),
    .data_out(west_pos_word)
  );

  vcache_spine_stage #(
    .FLAG_WIDTH(BANKS + 1),
    .DATA_WIDTH(ENTRY_BITS + POSITION_BITS)
  ) u_spine_east_pos (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_mode(test_mode),
    .flag_in ({pos_valid & EAST_FAR_BANKS, |(pos_valid & EAST_FAR_BANKS)}),
    .data_in ({pos_entry, pos_position}),
    .flag_out({east_pos_valid, east_pos_any}),
    .data_out(east_pos_word)
  );

  vcache_spine_stage #(
    .FLAG_WIDTH(BANKS + 1),
    .DATA_WIDTH(ENTRY_BITS + REF_BITS)
  ) u_spine_west_rel (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_mode(test_mode),
    .flag_in ({rel_valid & WEST_FAR_BANKS, |(rel_valid & WEST_FAR_BANKS)}),
    .data_in ({rel_entry, rel_ref}),
    .flag_out({west_rel_valid, west_rel_any}),
    .data_out(west_rel_word)
  );

  vcache_spine_stage #(
    .FLAG_WIDTH(BANKS + 1),
    .DATA_WIDTH(ENTRY_BITS + REF_BITS)
  ) u_spine_east_rel (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_mode(test_mode),
    .flag_in ({rel_valid & EAST_FAR_BANKS, |(rel_valid & EAST_FAR_BANKS)}),
    .data_in ({rel_entry, rel_ref}),
    .flag_out({east_rel_valid, east_rel_any}),
    .data_out(east_rel_word)
  );

  // Spine links to the banks
  logic [BIST_BITS-1:0]                 bist_command;
  logic [BANKS-1:0]                     bank_req_valid;
  logic [BANKS-1:0][REQUEST_BITS-1:0]   bank_req_word;
  logic [BANKS-1:0][1:0]                bank_res_credit;
  logic [BANKS-1:0]                     bank_miss_credit;
  logic [BANKS-1:0]                     bank_clear_req;
  logic [BANKS-1:0][BIST_BITS-1:0]      bank_bist;
  logic [BANKS-1:0]                     bank_pos_valid;
  logic [BANKS-1:0][ENTRY_BITS+POSITION_BITS-1:0] bank_pos_word;
  logic [BANKS-1:0]                     bank_rel_valid;
  logic [BANKS-1:0][ENTRY_BITS+REF_BITS-1:0] bank_rel_word;
  logic [BANKS-1:0]                     bank_req_credit;
  logic [BANKS-1:0]                     bank_res_valid;
  logic [BANKS-1:0][POSITION_BITS-1:0]  bank_res_position;
  logic [BANKS-1:0][REF_BITS-1:0]       bank_res_ref;
  logic [BANKS-1:0]                     bank_miss_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0]     bank_miss_entry;
  logic [BANKS-1:0][SET_BITS-1:0]       bank_miss_set;
  logic [BANKS-1:0][SEQ_BITS-1:0]       bank_miss_seq;
  logic [BANKS-1:0][TAG_BITS-1:0]       bank_miss_tag;
  logic [BANKS-1:0][DRAW_BITS-1:0]      bank_miss_draw;
  logic [BANKS-1:0]                     bank_ready_out;
  logic [BANKS-1:0]                     bank_idle_out;
  logic [BANKS-1:0][1:0]                bank_bist_fail;
  logic [BANKS-1:0][4:0]                bank_scan_out;

  assign bist_command = {bist_en, bist_valid, bist_write, bist_addr, bist_background, bist_invert, bist_clear};

  for (genvar b = 0; b < BANKS; b++) begin : g_link
    logic [WORD_BITS-1:0] bank_res_word;
    logic [MISS_BITS-1:0] bank_miss_word;

    assign bank_res_word = {bank_res_ref[b], bank_res_position[b]};
    assign bank_miss_word = {bank_miss_entry[b], bank_miss_set[b], bank_miss_seq[b], bank_miss_tag[b], bank_miss_draw[b]};

    // Lookups leave the launch register's flops with no logic behind them. The bank registers them at
    // its port, and the spine budget outside the bank covers the wire to the farthest bank.
    assign bank_req_valid[b] = req_valid[b];
    assign bank_req_word[b] = {req_set[b], req_seq[b], req_tag[b], req_draw[b]};

    if (FAR_BANKS[b]) begin : g_far
      // Credits, clear and BIST toward the bank
      logic spare_word;

      vcache_spine_stage #(
        .FLAG_WIDTH(4 + BIST_BITS),
        .DATA_WIDTH(1),
        .CARRY_DATA(1'b0)
      ) u_spine_control (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .test_mode(test_mode),
        .flag_in ({bist_command, clear_req, miss_credit[b], res_credit[b]}),
        .data_in (1'b0),
        .flag_out({bank_bist[b], bank_clear_req[b], bank_miss_credit[b], bank_res_credit[b]}),
        .data_out(spare_word)
      );

      // Toward the hub
      vcache_spine_stage #(
        .FLAG_WIDTH(6),
        .DATA_WIDTH(WORD_BITS)
      ) u_spine_result (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .test_mode(test_mode),
        .flag_in ({bank_bist_fail[b], bank_idle_out[b], bank_ready_out[b], bank_req_credit[b], bank_res_valid[b]}),
        .data_in (bank_res_word),
        .flag_out({bist_fail[2*b+1:2*b], bank_idle[b], bank_ready[b], req_credit[b], res_valid[b]}),
        .data_out(res_word[b])
      );

      vcache_spine_stage #(
        .FLAG_WIDTH(1),
        .DATA_WIDTH(MISS_BITS)
      ) u_spine_miss (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .test_mode(test_mode),
        .flag_in (bank_miss_valid[b]),
        .data_in (bank_miss_word),
        .flag_out(miss_valid[b]),
        .data_out({miss_entry[b], miss_set[b], miss_seq[b], miss_tag[b], miss_draw[b]})
      );

      assign bank_pos_valid[b] = WEST_FAR_BANKS[b] ? west_pos_valid[b] : east_pos_valid[b];
      assign bank_pos_word[b] = WEST_FAR_BANKS[b] ? west_pos_word : east_pos_word;
      assign bank_rel_valid[b] = WEST_FAR_BANKS[b] ? west_rel_valid[b] : east_rel_valid[b];
      assign bank_rel_word[b] = WEST_FAR_BANKS[b] ? west_rel_word : east_rel_word;

      logic unused_far;
      assign unused_far = spare_word;
    end else begin : g_near
      assign bank_res_credit[b] = res_credit[b];
      assign bank_miss_credit[b] = miss_credit[b];
      assign bank_clear_req[b] = clear_req;
      assign bank_bist[b] = bist_command;
      assign bank_pos_valid[b] = pos_valid[b];
      assign bank_pos_word[b] = {pos_entry, pos_position};
      assign bank_rel_valid[b] = rel_valid[b];
      assign bank_rel_word[b] = {rel_entry, rel_ref};

      assign res_valid[b] = bank_res_valid[b];
      assign res_word[b] = bank_res_word;
      assign req_credit[b] = bank_req_credit[b];
      assign bank_ready[b] = bank_ready_out[b];
      assign bank_idle[b] = bank_idle_out[b];
      assign bist_fail[2*b+1:2*b] = bank_bist_fail[b];
      assign miss_valid[b] = bank_miss_valid[b];
      assign {miss_entry[b], miss_set[b], miss_seq[b], miss_tag[b], miss_draw[b]} = bank_miss_word;
    end
  end

  // Bank partitions
  vcache_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_reset_q[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (5'b0),
    .scan_out       (bank_scan_out[0]),
    .req_valid      (bank_req_valid[0]),
    .req_set        (bank_req_word[0][REQUEST_BITS-1 -: SET_BITS]),
    .req_seq        (bank_req_word[0][REQUEST_BITS-SET_BITS-1 -: SEQ_BITS]),
    .req_tag        (bank_req_word[0][DRAW_BITS+TAG_BITS-1 -: TAG_BITS]),
    .req_draw       (bank_req_word[0][DRAW_BITS-1:0]),
    .res_credit     (bank_res_credit[0]),
    .miss_credit    (bank_miss_credit[0]),
    .pos_valid      (bank_pos_valid[0]),
    .pos_entry      (bank_pos_word[0][ENTRY_BITS+POSITION_BITS-1 -: ENTRY_BITS]),
    .pos_position   (bank_pos_word[0][POSITION_BITS-1:0]),
    .rel_valid      (bank_rel_valid[0]),
    .rel_entry      (bank_rel_word[0][ENTRY_BITS+REF_BITS-1 -: ENTRY_BITS]),
    .rel_ref        (bank_rel_word[0][REF_BITS-1:0]),
    .clear_req      (bank_clear_req[0]),
    .bist_en        (bank_bist[0][13]),
    .bist_valid     (bank_bist[0][12]),
    .bist_write     (bank_bist[0][11]),
    .bist_addr      (bank_bist[0][10:3]),
    .bist_background(bank_bist[0][2]),
    .bist_invert    (bank_bist[0][1]),
    .bist_clear     (bank_bist[0][0]),
    .req_credit     (bank_req_credit[0]),
    .res_valid      (bank_res_valid[0]),
    .res_position   (bank_res_position[0]),
    .res_ref        (bank_res_ref[0]),
    .miss_valid     (bank_miss_valid[0]),
    .miss_entry     (bank_miss_entry[0]),
    .miss_set       (bank_miss_set[0]),
    .miss_seq       (bank_miss_seq[0]),
    .miss_tag       (bank_miss_tag[0]),
    .miss_draw      (bank_miss_draw[0]),
    .bank_ready     (bank_ready_out[0]),
    .bank_idle      (bank_idle_out[0]),
    .bist_fail      (bank_bist_fail[0])
  );

  vcache_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_reset_q[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (5'b0),
    .scan_out       (bank_scan_out[1]),
    .req_valid      (bank_req_valid[1]),
    .req_set        (bank_req_word[1][REQUEST_BITS-1 -: SET_BITS]),
    .req_seq        (bank_req_word[1][REQUEST_BITS-SET_BITS-1 -: SEQ_BITS]),
    .req_tag        (bank_req_word[1][DRAW_BITS+TAG_BITS-1 -: TAG_BITS]),
    .req_draw       (bank_req_word[1][DRAW_BITS-1:0]),
    .res_credit     (bank_res_credit[1]),
    .miss_credit    (bank_miss_credit[1]),
    .pos_valid      (bank_pos_valid[1]),
    .pos_entry      (bank_pos_word[1][ENTRY_BITS+POSITION_BITS-1 -: ENTRY_BITS]),
    .pos_position   (bank_pos_word[1][POSITION_BITS-1:0]),
    .rel_valid      (bank_rel_valid[1]),
    .rel_entry      (bank_rel_word[1][ENTRY_BITS+REF_BITS-1 -: ENTRY_BITS]),
    .rel_ref        (bank_rel_word[1][REF_BITS-1:0]),
    .clear_req      (bank_clear_req[1]),
    .bist_en        (bank_bist[1][13]),
    .bist_valid     (bank_bist[1][12]),
    .bist_write     (bank_bist[1][11]),
    .bist_addr      (bank_bist[1][10:3]),
    .bist_background(bank_bist[1][2]),
    .bist_invert    (bank_bist[1][1]),
    .bist_clear     (bank_bist[1][0]),
    .req_credit     (bank_req_credit[1]),
    .res_valid      (bank_res_valid[1]),
    .res_position   (bank_res_position[1]),
    .res_ref        (bank_res_ref[1]),
    .miss_valid     (bank_miss_valid[1]),
    .miss_entry     (bank_miss_entry[1]),
    .miss_set       (bank_miss_set[1]),
    .miss_seq       (bank_miss_seq[1]),
    .miss_tag       (bank_miss_tag[1]),
    .miss_draw      (bank_miss_draw[1]),
    .bank_ready     (bank_ready_out[1]),
    .bank_idle      (bank_idle_out[1]),
    .bist_fail      (bank_bist_fail[1])
  );

  vcache_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_reset_q[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (5'b0),
    .scan_out       (bank_scan_out[2]),
    .req_valid      (bank_req_valid[2]),
    .req_set        (bank_req_word[2][REQUEST_BITS-1 -: SET_BITS]),
    .req_seq        (bank_req_word[2][REQUEST_BITS-SET_BITS-1 -: SEQ_BITS]),
    .req_tag        (bank_req_word[2][DRAW_BITS+TAG_BITS-1 -: TAG_BITS]),
    .req_draw       (bank_req_word[2][DRAW_BITS-1:0]),
    .res_credit     (bank_res_credit[2]),
    .miss_credit    (bank_miss_credit[2]),
    .pos_valid      (bank_pos_valid[2]),
    .pos_entry      (bank_pos_word[2][ENTRY_BITS+POSITION_BITS-1 -: ENTRY_BITS]),
    .pos_position   (bank_pos_word[2][POSITION_BITS-1:0]),
    .rel_valid      (bank_rel_valid[2]),
    .rel_entry      (bank_rel_word[2][ENTRY_BITS+REF_BITS-1 -: ENTRY_BITS]),
    .rel_ref        (bank_rel_word[2][REF_BITS-1:0]),
    .clear_req      (bank_clear_req[2]),
    .bist_en        (bank_bist[2][13]),
    .bist_valid     (bank_bist[2][12]),
    .bist_write     (bank_bist[2][11]),
    .bist_addr      (bank_bist[2][10:3]),
    .bist_background(bank_bist[2][2]),
    .bist_invert    (bank_bist[2][1]),
    .bist_clear     (bank_bist[2][0]),
    .req_credit     (bank_req_credit[2]),
    .res_valid      (bank_res_valid[2]),
    .res_position   (bank_res_position[2]),
    .res_ref        (bank_res_ref[2]),
    .miss_valid     (bank_miss_valid[2]),
    .miss_entry     (bank_miss_entry[2]),
    .miss_set       (bank_miss_set[2]),
    .miss_seq       (bank_miss_seq[2]),
    .miss_tag       (bank_miss_tag[2]),
    .miss_draw      (bank_miss_draw[2]),
    .bank_ready     (bank_ready_out[2]),
    .bank_idle      (bank_idle_out[2]),
    .bist_fail      (bank_bist_fail[2])
  );

  vcache_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_reset_q[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (5'b0),
    .scan_out       (bank_scan_out[3]),
    .req_valid      (bank_req_valid[3]),
    .req_set        (bank_req_word[3][REQUEST_BITS-1 -: SET_BITS]),
    .req_seq        (bank_req_word[3][REQUEST_BITS-SET_BITS-1 -: SEQ_BITS]),
    .req_tag        (bank_req_word[3][DRAW_BITS+TAG_BITS-1 -: TAG_BITS]),
    .req_draw       (bank_req_word[3][DRAW_BITS-1:0]),
    .res_credit     (bank_res_credit[3]),
    .miss_credit    (bank_miss_credit[3]),
    .pos_valid      (bank_pos_valid[3]),
    .pos_entry      (bank_pos_word[3][ENTRY_BITS+POSITION_BITS-1 -: ENTRY_BITS]),
    .pos_position   (bank_pos_word[3][POSITION_BITS-1:0]),
    .rel_valid      (bank_rel_valid[3]),
    .rel_entry      (bank_rel_word[3][ENTRY_BITS+REF_BITS-1 -: ENTRY_BITS]),
    .rel_ref        (bank_rel_word[3][REF_BITS-1:0]),
    .clear_req      (bank_clear_req[3]),
    .bist_en        (bank_bist[3][13]),
    .bist_valid     (bank_bist[3][12]),
    .bist_write     (bank_bist[3][11]),
    .bist_addr      (bank_bist[3][10:3]),
    .bist_background(bank_bist[3][2]),
    .bist_invert    (bank_bist[3][1]),
    .bist_clear     (bank_bist[3][0]),
    .req_credit     (bank_req_credit[3]),
    .res_valid      (bank_res_valid[3]),
    .res_position   (bank_res_position[3]),
    .res_ref        (bank_res_ref[3]),
    .miss_valid     (bank_miss_valid[3]),
    .miss_entry     (bank_miss_entry[3]),
    .miss_set       (bank_miss_set[3]),
    .miss_seq       (bank_miss_seq[3]),
    .miss_tag       (bank_miss_tag[3]),
    .miss_draw      (bank_miss_draw[3]),
    .bank_ready     (bank_ready_out[3]),
    .bank_idle      (bank_idle_out[3]),
    .bist_fail      (bank_bist_fail[3])
  );

  vcache_bank u_bank4 (
    .clk            (clk),
    .rst_n          (bank_reset_q[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (5'b0),
    .scan_out       (bank_scan_out[4]),
    .req_valid      (bank_req_valid[4]),
    .req_set        (bank_req_word[4][REQUEST_BITS-1 -: SET_BITS]),
    .req_seq        (bank_req_word[4][REQUEST_BITS-SET_BITS-1 -: SEQ_BITS]),
    .req_tag        (bank_req_word[4][DRAW_BITS+TAG_BITS-1 -: TAG_BITS]),
    .req_draw       (bank_req_word[4][DRAW_BITS-1:0]),
    .res_credit     (bank_res_credit[4]),
    .miss_credit    (bank_miss_credit[4]),
    .pos_valid      (bank_pos_valid[4]),
    .pos_entry      (bank_pos_word[4][ENTRY_BITS+POSITION_BITS-1 -: ENTRY_BITS]),
    .pos_position   (bank_pos_word[4][POSITION_BITS-1:0]),
    .rel_valid      (bank_rel_valid[4]),
    .rel_entry      (bank_rel_word[4][ENTRY_BITS+REF_BITS-1 -: ENTRY_BITS]),
    .rel_ref        (bank_rel_word[4][REF_BITS-1:0]),
    .clear_req      (bank_clear_req[4]),
    .bist_en        (bank_bist[4][13]),
    .bist_valid     (bank_bist[4][12]),
    .bist_write     (bank_bist[4][11]),
    .bist_addr      (bank_bist[4][10:3]),
    .bist_background(bank_bist[4][2]),
    .bist_invert    (bank_bist[4][1]),
    .bist_clear     (bank_bist[4][0]),
    .req_credit     (bank_req_credit[4]),
    .res_valid      (bank_res_valid[4]),
    .res_position   (bank_res_position[4]),
    .res_ref        (bank_res_ref[4]),
    .miss_valid     (bank_miss_valid[4]),
    .miss_entry     (bank_miss_entry[4]),
    .miss_set       (bank_miss_set[4]),
    .miss_seq       (bank_miss_seq[4]),
    .miss_tag       (bank_miss_tag[4]),
    .miss_draw      (bank_miss_draw[4]),
    .bank_ready     (bank_ready_out[4]),
    .bank_idle      (bank_idle_out[4]),
    .bist_fail      (bank_bist_fail[4])
  );

  vcache_bank u_bank5 (
    .clk            (clk),
    .rst_n          (bank_reset_q[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (5'b0),
    .scan_out       (bank_scan_out[5]),
    .req_valid      (bank_req_valid[5]),
    .req_set        (bank_req_word[5][REQUEST_BITS-1 -: SET_BITS]),
    .req_seq        (bank_req_word[5][REQUEST_BITS-SET_BITS-1 -: SEQ_BITS]),
    .req_tag        (bank_req_word[5][DRAW_BITS+TAG_BITS-1 -: TAG_BITS]),
    .req_draw       (bank_req_word[5][DRAW_BITS-1:0]),
    .res_credit     (bank_res_credit[5]),
    .miss_credit    (bank_miss_credit[5]),
    .pos_valid      (bank_pos_valid[5]),
    .pos_entry      (bank_pos_word[5][ENTRY_BITS+POSITION_BITS-1 -: ENTRY_BITS]),
    .pos_position   (bank_pos_word[5][POSITION_BITS-1:0]),
    .rel_valid      (bank_rel_valid[5]),
    .rel_entry      (bank_rel_word[5][ENTRY_BITS+REF_BITS-1 -: ENTRY_BITS]),
    .rel_ref        (bank_rel_word[5][REF_BITS-1:0]),
    .clear_req      (bank_clear_req[5]),
    .bist_en        (bank_bist[5][13]),
    .bist_valid     (bank_bist[5][12]),
    .bist_write     (bank_bist[5][11]),
    .bist_addr      (bank_bist[5][10:3]),
    .bist_background(bank_bist[5][2]),
    .bist_invert    (bank_bist[5][1]),
    .bist_clear     (bank_bist[5][0]),
    .req_credit     (bank_req_credit[5]),
    .res_valid      (bank_res_valid[5]),
    .res_position   (bank_res_position[5]),
    .res_ref        (bank_res_ref[5]),
    .miss_valid     (bank_miss_valid[5]),
    .miss_entry     (bank_miss_entry[5]),
    .miss_set       (bank_miss_set[5]),
    .miss_seq       (bank_miss_seq[5]),
    .miss_tag       (bank_miss_tag[5]),
    .miss_draw      (bank_miss_draw[5]),
    .bank_ready     (bank_ready_out[5]),
    .bank_idle      (bank_idle_out[5]),
    .bist_fail      (bank_bist_fail[5])
  );

  vcache_bank u_bank6 (
    .clk            (clk),
    .rst_n          (bank_reset_q[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (5'b0),
    .scan_out       (bank_scan_out[6]),
    .req_valid      (bank_req_valid[6]),
    .req_set        (bank_req_word[6][REQUEST_BITS-1 -: SET_BITS]),
    .req_seq        (bank_req_word[6][REQUEST_BITS-SET_BITS-1 -: SEQ_BITS]),
    .req_tag        (bank_req_word[6][DRAW_BITS+TAG_BITS-1 -: TAG_BITS]),
    .req_draw       (bank_req_word[6][DRAW_BITS-1:0]),
    .res_credit     (bank_res_credit[6]),
    .miss_credit    (bank_miss_credit[6]),
    .pos_valid      (bank_pos_valid[6]),
    .pos_entry      (bank_pos_word[6][ENTRY_BITS+POSITION_BITS-1 -: ENTRY_BITS]),
    .pos_position   (bank_pos_word[6][POSITION_BITS-1:0]),
    .rel_valid      (bank_rel_valid[6]),
    .rel_entry      (bank_rel_word[6][ENTRY_BITS+REF_BITS-1 -: ENTRY_BITS]),
    .rel_ref        (bank_rel_word[6][REF_BITS-1:0]),
    .clear_req      (bank_clear_req[6]),
    .bist_en        (bank_bist[6][13]),
    .bist_valid     (bank_bist[6][12]),
    .bist_write     (bank_bist[6][11]),
    .bist_addr      (bank_bist[6][10:3]),
    .bist_background(bank_bist[6][2]),
    .bist_invert    (bank_bist[6][1]),
    .bist_clear     (bank_bist[6][0]),
    .req_credit     (bank_req_credit[6]),
    .res_valid      (bank_res_valid[6]),
    .res_position   (bank_res_position[6]),
    .res_ref        (bank_res_ref[6]),
    .miss_valid     (bank_miss_valid[6]),
    .miss_entry     (bank_miss_entry[6]),
    .miss_set       (bank_miss_set[6]),
    .miss_seq       (bank_miss_seq[6]),
    .miss_tag       (bank_miss_tag[6]),
    .miss_draw      (bank_miss_draw[6]),
    .bank_ready     (bank_ready_out[6]),
    .bank_idle      (bank_idle_out[6]),
    .bist_fail      (bank_bist_fail[6])
  );

  vcache_bank u_bank7 (
    .clk            (clk),
    .rst_n          (bank_reset_q[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (5'b0),
    .scan_out       (bank_scan_out[7]),
    .req_valid      (bank_req_valid[7]),
    .req_set        (bank_req_word[7][REQUEST_BITS-1 -: SET_BITS]),
    .req_seq        (bank_req_word[7][REQUEST_BITS-SET_BITS-1 -: SEQ_BITS]),
    .req_tag        (bank_req_word[7][DRAW_BITS+TAG_BITS-1 -: TAG_BITS]),
    .req_draw       (bank_req_word[7][DRAW_BITS-1:0]),
    .res_credit     (bank_res_credit[7]),
    .miss_credit    (bank_miss_credit[7]),
    .pos_valid      (bank_pos_valid[7]),
    .pos_entry      (bank_pos_word[7][ENTRY_BITS+POSITION_BITS-1 -: ENTRY_BITS]),
    .pos_position   (bank_pos_word[7][POSITION_BITS-1:0]),
    .rel_valid      (bank_rel_valid[7]),
    .rel_entry      (bank_rel_word[7][ENTRY_BITS+REF_BITS-1 -: ENTRY_BITS]),
    .rel_ref        (bank_rel_word[7][REF_BITS-1:0]),
    .clear_req      (bank_clear_req[7]),
    .bist_en        (bank_bist[7][13]),
    .bist_valid     (bank_bist[7][12]),
    .bist_write     (bank_bist[7][11]),
    .bist_addr      (bank_bist[7][10:3]),
    .bist_background(bank_bist[7][2]),
    .bist_invert    (bank_bist[7][1]),
    .bist_clear     (bank_bist[7][0]),
    .req_credit     (bank_req_credit[7]),
    .res_valid      (bank_res_valid[7]),
    .res_position   (bank_res_position[7]),
    .res_ref        (bank_res_ref[7]),
    .miss_valid     (bank_miss_valid[7]),
    .miss_entry     (bank_miss_entry[7]),
    .miss_set       (bank_miss_set[7]),
    .miss_seq       (bank_miss_seq[7]),
    .miss_tag       (bank_miss_tag[7]),
    .miss_draw      (bank_miss_draw[7]),
    .bank_ready     (bank_ready_out[7]),
    .bank_idle      (bank_idle_out[7]),
    .bist_fail      (bank_bist_fail[7])
  );

  // Hold the handshake outputs low from the first edge of a core reset. A register of the reset
  // gates them, so that no port reaches an output through the reset synchronizer; the input port's
  // ready flop takes the reset directly.
  logic handshake_reset_q;

  always_ff @(posedge clk) begin
    handshake_reset_q <= core_rst_n;
  end

  assign tri_out_valid = out_valid && handshake_reset_q;
  assign dispatch_valid = arbiter_dispatch_valid && handshake_reset_q;
  assign shaded_ready = writer_shaded_ready && handshake_reset_q;
  assign m_axi_awvalid = writer_awvalid && handshake_reset_q;
  assign m_axi_wvalid = writer_wvalid && handshake_reset_q;
  assign m_axi_bready = writer_bready && handshake_reset_q;

  assign tri_out_position0 = out_position[0];
  assign tri_out_position1 = out_position[1];
  assign tri_out_position2 = out_position[2];
  assign tri_out_ref0 = out_ref[0];
  assign tri_out_ref1 = out_ref[1];
  assign tri_out_ref2 = out_ref[2];

  // Fixed AXI fields: one ID, single 16-byte beats
  assign m_axi_awid = 4'd0;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'b100;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wstrb = 16'hffff;
  assign m_axi_wlast = 1'b1;

  // Scan chains are stitched after placement, so the banks' scan outputs end here until then
  assign scan_out = '0;

  // Inputs and bus bits that no logic reads
  logic unused;

  assign unused = ^{scan_in, bank_scan_out, port_spare, m_axi_bid, west_pos_any, east_pos_any, west_rel_any, east_rel_any,
                    west_pos_valid & ~WEST_FAR_BANKS, east_pos_valid & ~EAST_FAR_BANKS,
                    west_rel_valid & ~WEST_FAR_BANKS, east_rel_valid & ~EAST_FAR_BANKS};

endmodule
