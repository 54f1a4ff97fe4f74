// Pin-level testbench for netlists
`timescale 1ns / 1ps

module netlist_tb;

  // TAP instructions and data registers
  localparam int IR_LENGTH = 4;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h14B5_6001;
  localparam int STATUS_LENGTH = 19;
  localparam int STATUS_DONE = 16;
  localparam int STATUS_RUNNING = 17;
  localparam int STATUS_REFUSED = 18;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4B56_0001;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0030;
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_BIST = 2;

  // Clocks
  // The core clock's half period is an odd number of picoseconds and the others are even, so a
  // falling clk edge, where the outputs are sampled, never meets an edge of hclk or tck.
  localparam real CLK_HALF_NS = 0.455;
  localparam real HCLK_HALF_NS = 0.938;
  localparam real TCK_HALF_NS = 10.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(HCLK_HALF_NS) hclk = ~hclk;
  always #(TCK_HALF_NS) tck = ~tck;

  // Ports
  // The resets start unknown and take their first value from the run. An initial value of 0 here
  // would reset the block at time 0 even in a run that never asserts them.
  logic rst_n;
  logic hresetn;
  logic trst_n;

  logic tri_in_valid = 1'b0;
  logic tri_in_ready;
  logic tri_in_first = 1'b0;
  logic [31:0] tri_in_index0 = '0;
  logic [31:0] tri_in_index1 = '0;
  logic [31:0] tri_in_index2 = '0;
  logic [7:0] tri_in_draw = '0;
  logic tri_out_valid;
  logic tri_out_ready = 1'b1;
  logic [127:0] tri_out_position0;
  logic [127:0] tri_out_position1;
  logic [127:0] tri_out_position2;
  logic [23:0] tri_out_ref0;
  logic [23:0] tri_out_ref1;
  logic [23:0] tri_out_ref2;

  logic dispatch_valid;
  logic dispatch_ready = 1'b1;
  logic [31:0] dispatch_index;
  logic [7:0] dispatch_draw;
  logic [7:0] dispatch_tag;
  logic shaded_valid = 1'b0;
  logic shaded_ready;
  logic [7:0] shaded_tag = '0;
  logic [127:0] shaded_position = '0;

  logic m_axi_awvalid;
  logic m_axi_awready = 1'b1;
  logic [3:0] m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b1;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;
  logic [3:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  // The block is the only AHB slave
  assign ahb_hready = ahb_hreadyout;

  vcache u_dut (
    .clk(clk),
    .hclk(hclk),
    .tck(tck),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .trst_n(trst_n),
    .tri_in_valid(tri_in_valid),
    .tri_in_ready(tri_in_ready),
    .tri_in_first(tri_in_first),
    .tri_in_index0(tri_in_index0),
    .tri_in_index1(tri_in_index1),
    .tri_in_index2(tri_in_index2),
    .tri_in_draw(tri_in_draw),
    .tri_out_valid(tri_out_valid),
    .tri_out_ready(tri_out_ready),
    .tri_out_position0(tri_out_position0),
    .tri_out_position1(tri_out_position1),
    .tri_out_position2(tri_out_position2),
    .tri_out_ref0(tri_out_ref0),
    .tri_out_ref1(tri_out_ref1),
    .tri_out_ref2(tri_out_ref2),
    .dispatch_valid(dispatch_valid),
    .dispatch_ready(dispatch_ready),
    .dispatch_index(dispatch_index),
    .dispatch_draw(dispatch_draw),
    .dispatch_tag(dispatch_tag),
    .shaded_valid(shaded_valid),
    .shaded_ready(shaded_ready),
    .shaded_tag(shaded_tag),
    .shaded_position(shaded_position),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awcache(m_axi_awcache),
    .m_axi_awprot(m_axi_awprot),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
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
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Watch the scan flops behind the lockup latches
  // No netlist run shifts, so a flop that a lockup latch feeds must never have SE high at its
  // clock edge. The false path through the latches outside shift rests on that.
  netlist_lockup_hops u_lockup_hops ();

  // Run state
  string run_name = "bist";
  int errors = 0;
  longint cycle = 0;
  real timeout_us = 200.0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic note(input string message);
    $display("[%0t] %s: %s", $time, run_name, message);
  endtask

  task automatic finish_run();
    u_lockup_hops.summary();
    if (errors == 0) begin
      note($sformatf("passed after %0d core cycles", cycle));
      $display("NETLIST PASS");
    end else begin
      note($sformatf("%0d errors after %0d core cycles", errors, cycle));
      $display("NETLIST FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    void'($value$plusargs("timeout_us=%f", timeout_us));
    #(timeout_us * 1000.0);
    fail($sformatf("timeout after %0.1f us", timeout_us));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // Inputs change, and HREADY and read data are sampled, on the falling edge of hclk, away from
  // the rising edge where the zero-delay netlist switches.

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic response);
    int waits = 0;

    // Address phase
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    while (ahb_hready !== 1'b1 && waits < 64) begin
      @(negedge hclk);
      waits++;
    end

    // Data phase
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    while (ahb_hready !== 1'b1 && waits < 64) begin
      @(negedge hclk);
      waits++;
    end
    if (waits >= 64) fail($sformatf("AHB transfer to %03x held for 64 cycles", address));
    read_data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic response;
    ahb_transfer(address, 1'b0, '0, data, response);
    if (response !== 1'b0) fail($sformatf("AHB read of %03x answered %b", address, response));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %08x, expected %08x", what, data, expected));
    else note($sformatf("%s %08x", what, data));
  endtask

  // ---------------------------------------------------------------------------
  // TAP driver
  // TMS and TDI change after the falling edge of tck, and TDO is sampled while tck is high.

  task automatic tap_cycle(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    #1;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    #5;
    tdo_value = tdo;
  endtask

  // Go to Run-Test/Idle through Test-Logic-Reset
  task automatic tap_reset();
    logic unused;
    repeat (5) tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  // Shift length bits of the selected register from Run-Test/Idle, back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input logic [63:0] data_in, input int length,
                           output logic [63:0] data_out);
    logic out_bit;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, out_bit);
    if (instruction) tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 64'(code), IR_LENGTH, captured);
    if (captured[1:0] !== 2'b01) fail($sformatf("Capture-IR shifted out %b, expected 01 in its low bits", captured[3:0]));
  endtask

  task automatic tap_check_idcode(input string what);
    logic [63:0] data;
    tap_shift(1'b0, '0, 32, data);
    if (data[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE %08x, expected %08x", what, data[31:0], IDCODE_VALUE));
    else note($sformatf("%s: IDCODE %08x", what, data[31:0]));
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  bit skip_reset = 1'b0;

  // Hold every reset with all clocks running, then release the TAP, the fabric and the core
  task automatic reset_all();
    if (skip_reset) note("resets are never asserted (+skip_reset)");
    rst_n = skip_reset;
    hresetn = skip_reset;
    trst_n = skip_reset;
    tms = 1'b1;
    #200;
    trst_n = 1'b1;
    #10;
    hresetn = 1'b1;
    #10;
    rst_n = 1'b1;
    if (!skip_reset) note("resets released");
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST through the TAP

  // Name the macro behind a fail bit: bit 2N is bank N's tag SRAM, bit 2N+1 its data SRAM
  function automatic string macro_name(input int fail_bit);
    int bank = fail_bit / 2;
    if (fail_bit % 2 == 0) return $sformatf("u_bank%0d tag SRAM (u_tag_pipeline.u_tag_ram.u_ram, fakeram7_64x256)", bank);
    return $sformatf("u_bank%0d data SRAM (u_data_path.u_data_ram.u_ram, fakeram_256x128)", bank);
  endfunction

  // Plant a stuck-at-one read bit from the plusargs and return the fail bits it should give
  task automatic plant_fault(output logic [15:0] expected);
    int bank;
    string macro;
    expected = 16'h0000;
    if (!$value$plusargs("fault_bank=%d", bank)) return;
    if (!$value$plusargs("fault_macro=%s", macro)) macro = "data";
    void'($value$plusargs("fault_address=%d", vcache_tb_faults::faulty_address));
    void'($value$plusargs("fault_bit=%d", vcache_tb_faults::faulty_bit));
    if (bank < 0 || bank > 7 || (macro != "tag" && macro != "data")) begin
      fail($sformatf("bad fault plusargs: bank %0d, macro %s", bank, macro));
      return;
    end
    vcache_tb_faults::faulty_bank = bank;
    vcache_tb_faults::faulty_macro = macro == "data";
    note($sformatf("fault planted: read bit %0d at address %0d of %s stuck at 1", vcache_tb_faults::faulty_bit,
                   vcache_tb_faults::faulty_address, macro_name(2 * bank + (macro == "data"))));
    expected = 16'(1) << (2 * bank + (macro == "data"));
  endtask

  task automatic run_bist();
    logic [15:0] expected;
    logic [63:0] status;
    logic [31:0] data;
    longint start_cycle;
    longint end_cycle;
    bit seen_running;
    int polls;

    plant_fault(expected);
    if ($value$plusargs("expect_fail=%h", expected)) note($sformatf("fail bits expected %04x (+expect_fail)", expected));
    reset_all();

    // Check the registers and wait for the core to drain
    repeat (8) @(posedge hclk);
    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_expect(REG_CTRL, CTRL_RESET, "CTRL, cache disabled");
    polls = 0;
    do begin
      ahb_read(REG_STATUS, data);
      polls++;
    end while (data[STATUS_IDLE] !== 1'b1 && polls < 200);
    if (data[STATUS_IDLE] !== 1'b1) fail($sformatf("STATUS %08x, core never idle", data));
    else note($sformatf("STATUS %08x, core idle after %0d reads", data, polls));

    // Read IDCODE after Test-Logic-Reset, and once more by instruction
    tap_reset();
    tap_check_idcode("after Test-Logic-Reset");
    tap_instruction(IR_IDCODE);
    tap_check_idcode("by instruction");

    // Start the March on both backgrounds
    tap_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 64'b001, 3, status);
    start_cycle = cycle;
    note($sformatf("start at cycle %0d", start_cycle));

    // Follow STATUS[2] over AHB until the run ends
    seen_running = 1'b0;
    end_cycle = 0;
    while (cycle - start_cycle < 20000) begin
      ahb_read(REG_STATUS, data);
      if ($isunknown(data[STATUS_BIST])) fail($sformatf("STATUS %08x while BIST runs", data));
      if (data[STATUS_BIST] === 1'b1 && !seen_running) begin
        seen_running = 1'b1;
        note($sformatf("running at cycle %0d", cycle));
      end else if (data[STATUS_BIST] === 1'b0 && seen_running) begin
        end_cycle = cycle;
        break;
      end
    end
    if (!seen_running) fail("STATUS never showed BIST running");
    else if (end_cycle == 0) fail("BIST still running after 20000 cycles");
    else begin
      note($sformatf("STATUS shows the end after %0d core cycles", end_cycle - start_cycle));
      $display("FIGURE bist_cycles %0d", end_cycle - start_cycle);
    end

    // Read the result through the TAP
    polls = 0;
    do begin
      tap_instruction(IR_MBIST_STATUS);
      tap_shift(1'b0, '0, STATUS_LENGTH, status);
      polls++;
    end while (status[STATUS_DONE] !== 1'b1 && polls < 8);
    note($sformatf("MBIST_STATUS %05x after %0d reads, cycle %0d", status[STATUS_LENGTH-1:0], polls, cycle));
    if ($isunknown(status[STATUS_LENGTH-1:0])) fail($sformatf("MBIST_STATUS has unknown bits: %b", status[STATUS_LENGTH-1:0]));
    if (status[STATUS_DONE] !== 1'b1) fail("MBIST_STATUS never showed done");
    if (status[STATUS_RUNNING] !== 1'b0) fail("MBIST_STATUS shows running after done");
    if (status[STATUS_REFUSED] !== 1'b0) fail("MBIST_STATUS shows the start refused");

    // Report each failing macro by name
    for (int i = 0; i < 16; i++) begin
      if (status[i] === 1'b1) note($sformatf("fail bit %0d: %s", i, macro_name(i)));
      if (status[i] !== expected[i])
        fail($sformatf("fail bit %0d (%s) is %b, expected %b", i, macro_name(i), status[i], expected[i]));
    end
    if (status[15:0] === 16'h0000 && expected == 16'h0000) note("all 16 macros passed");
    $display("FIGURE fail_bits %04x", status[15:0]);
  endtask

  // Refuse a start while the cache is enabled
  task automatic run_bist_refused();
    logic [63:0] status;
    logic [31:0] data;
    logic response;
    longint start_cycle;

    reset_all();
    repeat (8) @(posedge hclk);
    ahb_transfer(REG_CTRL, 1'b1, CTRL_RESET | 32'h1, data, response);
    if (response !== 1'b0) fail("CTRL write answered ERROR");
    repeat (200) @(posedge hclk);
    ahb_expect(REG_CTRL, CTRL_RESET | 32'h1, "CTRL, cache enabled");

    // Ask for a run and watch that none starts
    tap_reset();
    tap_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 64'b001, 3, status);
    start_cycle = cycle;
    while (cycle - start_cycle < 2000) begin
      ahb_read(REG_STATUS, data);
      if (data[STATUS_BIST] !== 1'b0) begin
        fail($sformatf("STATUS %08x after a start with the cache enabled", data));
        break;
      end
    end
    tap_instruction(IR_MBIST_STATUS);
    tap_shift(1'b0, '0, STATUS_LENGTH, status);
    note($sformatf("MBIST_STATUS %05x, cycle %0d", status[STATUS_LENGTH-1:0], cycle));
    $display("FIGURE status %05x", status[STATUS_LENGTH-1:0]);
    if (status[STATUS_LENGTH-1:0] !== 19'h40000)
      fail($sformatf("MBIST_STATUS %05x, expected 40000 (refused, not done, fail bits 0)", status[STATUS_LENGTH-1:0]));
  endtask

  // ---------------------------------------------------------------------------
  // Reset check in four states

  typedef struct {
    string name;
    bit in_reset;
    int unknown;
  } watch_t;

  watch_t watch[10];
  bit watching = 1'b0;
  bit in_reset_window = 1'b0;

  // Control outputs with their values while their domain is in reset
  function automatic logic [9:0] control_outputs();
    return {tri_in_ready, tri_out_valid, dispatch_valid, shaded_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
            ahb_hreadyout, ahb_hresp, tdo};
  endfunction

  logic [9:0] reset_values = 10'b0000000100;

  initial begin
    watch[9].name = "tri_in_ready";
    watch[8].name = "tri_out_valid";
    watch[7].name = "dispatch_valid";
    watch[6].name = "shaded_ready";
    watch[5].name = "m_axi_awvalid";
    watch[4].name = "m_axi_wvalid";
    watch[3].name = "m_axi_bready";
    watch[2].name = "ahb_hreadyout";
    watch[1].name = "ahb_hresp";
    watch[0].name = "tdo";
  end

  // Sample every control output on each falling clk edge
  always @(negedge clk) begin
    logic [9:0] value;
    value = control_outputs();
    if (watching || in_reset_window) begin
      for (int i = 0; i < 10; i++) begin
        if ($isunknown(value[i])) begin
          if (watch[i].unknown == 0) begin
            fail($sformatf("%s is %b at cycle %0d%s", watch[i].name, value[i], cycle, in_reset_window ? ", in reset" : ""));
          end
          watch[i].unknown++;
        end else if (in_reset_window && value[i] !== reset_values[i] && !watch[i].in_reset) begin
          watch[i].in_reset = 1'b1;
          fail($sformatf("%s is %b in reset, expected %b", watch[i].name, value[i], reset_values[i]));
        end
      end
    end
  end

  task automatic run_reset();
    logic [31:0] data;
    int data_unknown;
    time window_start;

    if ($test$plusargs("skip_reset")) skip_reset = 1'b1;
    if ($value$plusargs("reset_values=%b", reset_values)) note($sformatf("reset values expected %b (+reset_values)", reset_values));

    // Check the reset values from a few clk edges into reset
    fork
      reset_all();
      begin
        if (!skip_reset) begin
          repeat (8) @(posedge clk);
          #(TCK_HALF_NS * 2);
          in_reset_window = 1'b1;
          window_start = $time;
          wait (trst_n === 1'b1);
          in_reset_window = 1'b0;
          note($sformatf("reset values checked from %0t to %0t", window_start, $time));
        end
      end
    join

    // Check every control output from four core cycles after the release on
    repeat (4) @(posedge clk);
    watching = 1'b1;
    note("control outputs watched from here on");
    repeat (200) @(posedge clk);

    // Use the fabric and TAP ports once
    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_read(REG_STATUS, data);
    note($sformatf("STATUS %08x", data));
    tap_reset();
    tap_check_idcode("after Test-Logic-Reset");
    repeat (500) @(posedge clk);
    watching = 1'b0;

    // Print each control output
    for (int i = 9; i >= 0; i--) begin
      logic [9:0] value;
      value = control_outputs();
      note($sformatf("%s %b, %0d unknown samples", watch[i].name, value[i], watch[i].unknown));
    end

    // Count unknown data output bits, for information only
    data_unknown = 0;
    foreach (tri_out_position0[i]) data_unknown += $isunknown(tri_out_position0[i]) + $isunknown(tri_out_position1[i])
                                                   + $isunknown(tri_out_position2[i]) + $isunknown(m_axi_wdata[i]);
    foreach (m_axi_awaddr[i]) data_unknown += $isunknown(m_axi_awaddr[i]) + $isunknown(dispatch_index[i])
                                              + $isunknown(ahb_hrdata[i]);
    foreach (tri_out_ref0[i]) data_unknown += $isunknown(tri_out_ref0[i]) + $isunknown(tri_out_ref1[i])
                                              + $isunknown(tri_out_ref2[i]);
    note($sformatf("data outputs: %0d unknown bits (not judged)", data_unknown));
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin : main
    void'($value$plusargs("run=%s", run_name));
    note("started");
    if ($test$plusargs("test_mode")) begin
      test_mode = 1'b1;
      note("test_mode held at 1");
    end
    case (run_name)
      "bist": run_bist();
      "bist_refused": run_bist_refused();
      "reset": run_reset();
      default: fail({"unknown run ", run_name});
    endcase
    finish_run();
  end

endmodule
