// Shifts a pattern through every scan chain of a netlist and records what scan_out delivers.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic              clk = 1'b1;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             trace_file;
  integer            trace;

  // 100 MHz shift clock
  always #5 clk = ~clk;

  `include "scan_dut.vh"

  // SHIFT
  // A new bit goes in on each falling edge. scan_out is read 1 ns later, so a chain of N flops
  // shows the bit of cycle t in the line of cycle t + N.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_shift_tb: +pattern= and +trace= are required");
      $fatal(1);
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: cannot write %s", trace_file);
      $fatal(1);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      #1 $fwrite(trace, "%b\n", scan_out);
    end
    $fclose(trace);
    $display("scan_shift_tb: %0d cycles shifted", CYCLES);
    $finish;
  end

endmodule
