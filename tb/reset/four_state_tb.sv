// Reset bench: registers start at X, rst_n is low for the shortest allowed time, control outputs are watched.
`timescale 1ps / 1ps

module four_state_tb;

  localparam int RESET_CYCLES = `RESET_CYCLES;
  localparam int CHECK_CYCLES = `CHECK_CYCLES;

  logic idle_ready;  // every ready input

  `include "four_state_ports.vh"

  initial if (!$value$plusargs("ready=%d", idle_ready)) idle_ready = 1'b1;

  initial clk = 1'b0;
  always #444 clk = ~clk;

  // RESET AND CHECKS
  // Cycle 0 is read after the last rising edge with rst_n low, so it already has to be clean.
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      rst_n = 1'b1;
    end
    $display("four_state_tb: checked %0d cycles", CHECK_CYCLES);
    $finish;
  end

endmodule
