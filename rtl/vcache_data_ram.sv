// Data SRAM wrapper
module vcache_data_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Functional port
  input  logic         func_ce,
  input  logic         func_we,
  input  logic [7:0]   func_addr,
  input  logic [127:0] func_wdata,
  output logic [127:0] read_data,

  // BIST port
  input  logic         bist_en,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_background,
  input  logic         bist_invert,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int GROUP_BITS = 16;
  localparam int WIDTH = 128;

  logic             ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [WIDTH-1:0] ram_wdata;
  logic [WIDTH-1:0] ram_rdata;
  logic             bist_select;
  logic [WIDTH-1:0] bist_pattern;

  // Qualify BIST operations
  assign bist_select = bist_valid;

  // Select functional or BIST operations
  assign ram_ce    = bist_en ? bist_select : func_ce;
  assign ram_we    = bist_en ? bist_write : func_we;
  assign ram_addr  = bist_en ? bist_addr : func_addr;
  assign ram_wdata = bist_en ? bist_pattern : func_wdata;

  fakeram_256x128 u_ram (
    .rd_out(ram_rdata),
    .addr_in(ram_addr),
    .we_in(ram_we),
    .wd_in(ram_wdata),
    .clk(clk),
    .ce_in(ram_ce)
  );

  vcache_ram_bist_check #(
    .WIDTH(WIDTH),
    .GROUP_BITS(GROUP_BITS)
  ) u_check (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_rdata(ram_rdata),
    .read_data(read_data),
    .bist_en(bist_en),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_odd(bist_addr[0]),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_pattern(bist_pattern),
    .bist_fail(bist_fail)
  );

endmodule
