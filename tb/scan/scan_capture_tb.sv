// Scan capture testbench
`timescale 1ps / 1ps

module scan_capture_tb;

  // CHAINS, LENGTH and LONGEST from the chain trace
  `include "capture_chains.svh"

  localparam time HALF_PERIOD = 5000;
  localparam time SAMPLE_DELAY = 4000;

  logic              clk = 1'b0;
  logic              other_clocks_on = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [LONGEST];
  logic [CHAINS-1:0] seen [LONGEST];

  // hclk and tck shift with clk and stay low through the capture pulse
  scan_dut u_dut (
    .clk       (clk),
    .hclk      (clk & other_clocks_on),
    .tck       (clk & other_clocks_on),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #HALF_PERIOD clk = ~clk;

  // Write one chain's bits of a load or unload as a line of 0, 1, x and z
  task automatic write_bits(int file, int pattern, int chain, string kind, ref logic [CHAINS-1:0] bits [LONGEST],
                            input int count);
    string text;
    text = "";
    for (int cycle = 0; cycle < count; cycle++) begin
      case (bits[cycle][chain])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        1'bz: text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    $fdisplay(file, "%0d %0d %s %s", pattern, chain, kind, text);
  endtask

  initial begin
    int seed;
    int patterns;
    int file;
    string path;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 6;
    if (!$value$plusargs("unload=%s", path)) path = "unload.txt";
    void'($urandom(seed));
    file = $fopen(path, "w");
    if (file == 0) begin
      $error("capture: cannot write %s", path);
      $finish;
    end
    $display("capture: %0d chains, longest %0d flops, %0d patterns, seed %0d", CHAINS, LONGEST, patterns, seed);

    // Load each pattern while the previous one unloads, then pulse clk once with scan_en low
    @(negedge clk);
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = 1'($urandom);
        end
        sent[cycle] = scan_in;
        #SAMPLE_DELAY;
        seen[cycle] = scan_out;
        @(negedge clk);
      end

      if (pattern > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          write_bits(file, pattern - 1, chain, "unload", seen, LENGTH[chain]);
        end
        $display("capture: pattern %0d unloaded", pattern - 1);
      end
      if (pattern == patterns) break;
      for (int chain = 0; chain < CHAINS; chain++) begin
        write_bits(file, pattern, chain, "load", sent, LONGEST);
      end

      scan_en = 1'b0;
      other_clocks_on = 1'b0;
      @(negedge clk);
      scan_en = 1'b1;
      other_clocks_on = 1'b1;
      $display("capture: pattern %0d loaded and captured", pattern);
    end

    $fclose(file);
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
