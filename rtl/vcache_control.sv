// Control, configuration and test
module vcache_control #(
  parameter int MBIST_DRAIN_CYCLES = 16
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         hclk,
  // hresetn clears its reset synchronizer and is sampled by the AHB data phase
  /* verilator lint_off SYNCASYNCNET */
  input  logic         hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         tck,
  input  logic         trst_n,
  input  logic         test_mode,

  // JTAG
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // AHB-Lite slave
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

  // Core status and events
  input  logic         core_idle,
  input  logic         launch_ready,
  input  logic [23:0]  next_ref,
  input  logic         axi_error_valid,
  input  logic [1:0]   axi_error_resp,
  input  logic [23:0]  axi_error_ref,
  input  logic         event_triangle_in,
  input  logic         event_triangle_out,
  input  logic [1:0]   event_lookups,
  input  logic         event_miss,
  input  logic [15:0]  bist_fail,

  // Configuration in the core clock
  output logic         cfg_valid,
  output logic         cfg_enable,
  output logic [31:4]  cfg_pb_base,
  output logic [3:0]   cfg_awcache,
  output logic [2:0]   cfg_awprot,
  output logic         next_ref_load,
  output logic [23:0]  next_ref_value,
  output logic         invalidate_req,

  // Memory BIST
  output logic         bist_taken,
  output logic         bist_running,
  output logic         bist_done,
  output logic         bist_en,
  output logic         bist_valid,
  output logic         bist_write,
  output logic [7:0]   bist_addr,
  output logic         bist_background,
  output logic         bist_invert,
  output logic         bist_clear
);

  logic hrst_n;
  logic tck_rst_n;

  logic        reg_enable;
  logic [31:4] reg_pb_base;
  logic [3:0]  reg_awcache;
  logic [2:0]  reg_awprot;
  logic        reg_next_ref_pending;
  logic [23:0] reg_next_ref_value;
  logic        reg_invalidate_pending;
  logic        reg_write_pending;
  logic        reg_taken;
  logic        reg_invalidate_delivered;

  logic [31:0] triangles_in;
  logic [31:0] triangles_out;
  logic [31:0] lookups;
  logic [31:0] misses;

  logic        status_update;
  logic [23:0] status_next_ref;
  logic [31:0] status_triangles_in;
  logic [31:0] status_triangles_out;
  logic [31:0] status_lookups;
  logic [31:0] status_misses;
  logic        status_idle;
  logic        status_invalidating;
  logic        status_bist_running;
  logic        status_cfg_valid;
  logic        status_error;
  logic [1:0]  status_error_resp;
  logic [23:0] status_error_ref;

  logic        tap_start_req;
  logic        tap_skip_solid;
  logic        tap_skip_checkerboard;
  logic        tap_start_ack;
  logic        tap_result_valid;
  logic [15:0] tap_result_fail;
  logic        tap_result_running;
  logic        tap_result_refused;

  logic        mbist_start;
  logic        mbist_skip_solid;
  logic        mbist_skip_checkerboard;
  logic        mbist_done;
  logic        mbist_refused;
  logic [15:0] mbist_fail;

  // Synchronize the fabric and TAP resets
  vcache_reset_sync u_hclk_reset_sync (
    .clk(hclk),
    .async_rst_n(hresetn),
    .test_mode(test_mode),
    .sync_rst_n(hrst_n)
  );

  vcache_reset_sync u_tck_reset_sync (
    .clk(tck),
    .async_rst_n(trst_n),
    .test_mode(test_mode),
    .sync_rst_n(tck_rst_n)
  );

  // Registers
  vcache_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .hrst_n(hrst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .reg_enable(reg_enable),
    .reg_pb_base(reg_pb_base),
    .reg_awcache(reg_awcache),
    .reg_awprot(reg_awprot),
    .reg_next_ref_pending(reg_next_ref_pending),
    .reg_next_ref_value(reg_next_ref_value),
    .reg_invalidate_pending(reg_invalidate_pending),
    .reg_write_pending(reg_write_pending),
    .reg_taken(reg_taken),
    .reg_invalidate_delivered(reg_invalidate_delivered),
    .status_update(status_update),
    .status_next_ref(status_next_ref),
    .status_triangles_in(status_triangles_in),
    .status_triangles_out(status_triangles_out),
    .status_lookups(status_lookups),
    .status_misses(status_misses),
    .status_idle(status_idle),
    .status_invalidating(status_invalidating),
    .status_bist_running(status_bist_running),
    .status_cfg_valid(status_cfg_valid),
    .status_error(status_error),
    .status_error_resp(status_error_resp),
    .status_error_ref(status_error_ref)
  );

  // Configuration crossing
  vcache_cfg_sync u_cfg_sync (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .reg_enable(reg_enable),
    .reg_pb_base(reg_pb_base),
    .reg_awcache(reg_awcache),
    .reg_awprot(reg_awprot),
    .reg_next_ref_pending(reg_next_ref_pending),
    .reg_next_ref_value(reg_next_ref_value),
    .reg_invalidate_pending(reg_invalidate_pending),
    .reg_write_pending(reg_write_pending),
    .reg_taken(reg_taken),
    .reg_invalidate_delivered(reg_invalidate_delivered),
    .clk(clk),
    .rst_n(rst_sync_n),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_pb_base(cfg_pb_base),
    .cfg_awcache(cfg_awcache),
    .cfg_awprot(cfg_awprot),
    .next_ref_load(next_ref_load),
    .next_ref_value(next_ref_value),
    .invalidate_req(invalidate_req)
  );

  // Event counters
  vcache_event_counters u_event_counters (
    .clk(clk),
    .rst_n(rst_sync_n),
    .event_triangle_in(event_triangle_in),
    .event_triangle_out(event_triangle_out),
    .event_lookups(event_lookups),
    .event_miss(event_miss),
    .triangles_in(triangles_in),
    .triangles_out(triangles_out),
    .lookups(lookups),
    .misses(misses)
  );

  // Status crossing
  vcache_status_sync u_status_sync (
    .clk(clk),
    .rst_n(rst_sync_n),
    .next_ref(next_ref),
    .triangles_in(triangles_in),
    .triangles_out(triangles_out),
    .lookups(lookups),
    .misses(misses),
    .core_idle(core_idle),
    .invalidate_req(invalidate_req),
    .bist_running(bist_running),
    .cfg_valid(cfg_valid),
    .axi_error_valid(axi_error_valid),
    .axi_error_resp(axi_error_resp),
    .axi_error_ref(axi_error_ref),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .status_update(status_update),
    .status_next_ref(status_next_ref),
    .status_triangles_in(status_triangles_in),
    .status_triangles_out(status_triangles_out),
    .status_lookups(status_lookups),
    .status_misses(status_misses),
    .status_idle(status_idle),
    .status_invalidating(status_invalidating),
    .status_bist_running(status_bist_running),
    .status_cfg_valid(status_cfg_valid),
    .status_error(status_error),
    .status_error_resp(status_error_resp),
    .status_error_ref(status_error_ref)
  );

  // TAP
  vcache_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_start_req(tap_start_req),
    .bist_skip_solid(tap_skip_solid),
    .bist_skip_checkerboard(tap_skip_checkerboard),
    .bist_start_ack(tap_start_ack),
    .bist_result_valid(tap_result_valid),
    .bist_result_fail(tap_result_fail),
    .bist_result_running(tap_result_running),
    .bist_result_refused(tap_result_refused)
  );

  // BIST crossing
  vcache_bist_sync u_bist_sync (
    .tck(tck),
    .tck_rst_n(tck_rst_n),
    .tap_start_req(tap_start_req),
    .tap_skip_solid(tap_skip_solid),
    .tap_skip_checkerboard(tap_skip_checkerboard),
    .tap_start_ack(tap_start_ack),
    .tap_result_valid(tap_result_valid),
    .tap_result_fail(tap_result_fail),
    .tap_result_running(tap_result_running),
    .tap_result_refused(tap_result_refused),
    .clk(clk),
    .rst_n(rst_sync_n),
    .core_start(mbist_start),
    .core_skip_solid(mbist_skip_solid),
    .core_skip_checkerboard(mbist_skip_checkerboard),
    .core_done(mbist_done),
    .core_fail(mbist_fail),
    .core_running(bist_running),
    .core_refused(mbist_refused)
  );

  // Memory BIST
  vcache_mbist #(.DRAIN_CYCLES(MBIST_DRAIN_CYCLES)) u_mbist (
    .clk(clk),
    .rst_n(rst_sync_n),
    .start(mbist_start),
    .skip_solid(mbist_skip_solid),
    .skip_checkerboard(mbist_skip_checkerboard),
    .test_mode(test_mode),
    .cfg_enable(cfg_enable),
    .core_idle(core_idle),
    .launch_ready(launch_ready),
    .taken(bist_taken),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .running(bist_running),
    .done(mbist_done),
    .done_pulse(bist_done),
    .refused(mbist_refused),
    .fail(mbist_fail)
  );

endmodule
