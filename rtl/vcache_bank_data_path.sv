// Bank position and result data path
module vcache_bank_data_path
  import vcache_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // Position port
  input  logic                     pos_valid,
  input  logic [ENTRY_BITS-1:0]    pos_entry,
  input  logic [POSITION_BITS-1:0] pos_position,
  output logic [ENTRY_BITS-1:0]    position_entry,
  input  logic [SET_BITS-1:0]      position_set,
  input  logic [WAY_BITS-1:0]      position_way,
  output logic                     position_done,
  output logic [ENTRY_BITS-1:0]    position_done_entry,
  output logic                     port_busy,

  // Result read
  input  logic                     send,
  input  logic [SET_BITS-1:0]      send_set,
  input  logic [WAY_BITS-1:0]      send_way,
  input  logic [REF_BITS-1:0]      send_ref,

  // Result port
  output logic                     res_valid,
  output logic [POSITION_BITS-1:0] res_position,
  output logic [REF_BITS-1:0]      res_ref,

  // BIST
  input  logic                     bist_en,
  input  logic                     bist_valid,
  input  logic                     bist_write,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_background,
  input  logic                     bist_invert,
  input  logic                     bist_clear,
  output logic                     bist_fail,

  output logic                     active
);

  localparam int ADDR_BITS = SET_BITS + WAY_BITS;

  logic                     port_valid;
  logic [ENTRY_BITS-1:0]    port_entry;
  logic [POSITION_BITS-1:0] port_position;
  logic                     write_valid;
  logic [ENTRY_BITS-1:0]    write_entry;
  logic [ADDR_BITS-1:0]     write_addr;
  logic [POSITION_BITS-1:0] write_position;
  logic                     write_clk;
  logic                     read_sent;
  logic [REF_BITS-1:0]      read_ref;

  // Register the position port
  // The data flops load every cycle, because pos_valid comes too late for a clock gate enable
  always_ff @(posedge clk) begin
    if (!rst_n) port_valid <= 1'b0;
    else port_valid <= pos_valid;
  end

  always_ff @(posedge clk) begin
    port_entry    <= pos_entry;
    port_position <= pos_position;
  end

  // Look up the way and stage the write
  // The extra stage keeps the entry table mux off the SRAM address pins
  assign position_entry = port_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) write_valid <= 1'b0;
    else write_valid <= port_valid;
  end

  vcache_clock_gate u_write_gate (
    .clk(clk),
    .enable(port_valid),
    .test_mode(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry    <= port_entry;
    write_addr     <= {position_set, position_way};
    write_position <= port_position;
  end

  assign port_busy           = write_valid;
  assign position_done       = write_valid;
  assign position_done_entry = write_entry;

  // Data SRAM, with the position write ahead of the result read
  vcache_data_ram u_data_ram (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .func_ce(write_valid | send),
    .func_we(write_valid),
    .func_addr(write_valid ? write_addr : {send_set, send_way}),
    .func_wdata(write_position),
    .read_data(res_position),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // Carry the reference beside the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      read_sent <= send;
      res_valid <= read_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (send) read_ref <= send_ref;
    if (read_sent) res_ref <= read_ref;
  end

  assign active = port_valid | write_valid | read_sent;

endmodule
