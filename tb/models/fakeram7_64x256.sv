// Tag SRAM behavioral model
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];

  // Find the bank for the testbench's fault injection
  int fault_bank;
  initial fault_bank = vcache_tb_faults::bank_in_path($sformatf("%m"));

  // Write the whole word, or read it onto rd_out after the edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      else rd_out <= mem[addr_in] | 256'(vcache_tb_faults::read_fault(fault_bank, 0, int'(addr_in)));
    end
  end

endmodule
