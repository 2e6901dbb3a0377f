// Reorder buffer alone, with host read data held in one bank while NoC data waits, checking the ready bound.
`timescale 1ns/1ps
module sdm_reorder_ready_tb;

  localparam int READY_LOW_LIMIT = 32;   // cycles an input may refuse a waiting beat (specification, Test plan)
  localparam int HOST_SLOTS      = 200;
  localparam int PULL_BEATS      = 264;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         alloc_take;
  logic [8:0]   alloc_beats;
  logic         alloc_pull;
  logic [8:0]   alloc_slot;
  logic [9:0]   alloc_free;
  logic         pull_room_next;
  logic         host_valid;
  logic [127:0] host_data;
  logic [8:0]   host_tag;
  logic         host_last;
  logic         host_waiting;
  logic         noc_valid;
  logic [127:0] noc_data;
  logic         noc_waiting;
  logic         host_ready_next;
  logic         noc_ready_next;
  logic         pop;
  logic [127:0] skid_head;
  logic [2:0]   skid_ahead;
  logic [8:0]   read_slot;

  always #1 clk = ~clk;

  sdm_reorder dut (.*);

  // PIN REGISTERS
  // As in the stream interface: valid is captured raw and qualified with the ready of the same cycle.
  logic       host_pin_valid;
  logic       host_pin_ready;
  logic       noc_pin_valid;
  logic       noc_pin_ready;
  logic       host_rdat_valid;
  logic       host_rdat_ready;
  logic [8:0] host_rdat_tag;
  logic       noc_in_valid;
  logic       noc_in_ready;

  always_ff @(posedge clk) begin
    host_pin_valid  <= host_rdat_valid;
    host_pin_ready  <= host_rdat_ready;
    host_tag        <= host_rdat_tag;
    noc_pin_valid   <= noc_in_valid;
    noc_pin_ready   <= noc_in_ready;
    host_rdat_ready <= rst_n & host_ready_next;
    noc_in_ready    <= rst_n & noc_ready_next;
  end

  assign host_valid   = host_pin_valid & host_pin_ready;
  assign host_waiting = host_pin_valid;
  assign noc_valid    = noc_pin_valid & noc_pin_ready;
  assign noc_waiting  = noc_pin_valid;
  assign host_last    = 1'b1;
  assign host_data    = '0;
  assign noc_data     = '0;
  assign pop          = 1'b0;

  // TRAFFIC
  // Slots 0 to 199 are one-beat host reads and slots 200 on one pull. The host returns the reads
  // of even tags back to back, all in bank 0, so half the cycles have no room, and NoC data
  // waits behind them from the first cycle. A gap in the host returns every `period` cycles
  // varies the phase against the write phase.
  int period;
  int phase;
  int refused;
  int longest;
  int failures;

  task automatic run(int gap_period, int gap_phase);
    int cycle;
    rst_n <= 1'b0;
    host_rdat_valid <= 1'b0;
    host_rdat_tag   <= 9'd2;
    noc_in_valid    <= 1'b0;
    alloc_take      <= 1'b0;
    alloc_beats     <= '0;
    alloc_pull      <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    alloc_take  <= 1'b1;
    alloc_beats <= 9'(HOST_SLOTS);
    @(posedge clk);
    alloc_beats <= 9'(PULL_BEATS);
    alloc_pull  <= 1'b1;
    @(posedge clk);
    alloc_take <= 1'b0;
    repeat (3) @(posedge clk);

    noc_in_valid <= 1'b1;
    refused = 0;
    longest = 0;
    cycle = 0;
    while (cycle < 400 && host_rdat_tag < 9'(HOST_SLOTS - 2)) begin
      @(posedge clk);
      cycle++;
      if (host_rdat_valid && host_rdat_ready) begin
        host_rdat_tag <= host_rdat_tag + 9'd2;
      end
      if (noc_in_valid && !noc_in_ready) begin
        refused++;
        if (refused > longest) longest = refused;
      end else begin
        refused = 0;
      end
      if (cycle % gap_period == gap_phase && !(host_rdat_valid && !host_rdat_ready)) begin
        host_rdat_valid <= 1'b0;
      end else begin
        host_rdat_valid <= 1'b1;
      end
    end
    $display("host gap every %0d cycles at phase %0d: noc_in_ready low for at most %0d cycles with a beat waiting",
             gap_period, gap_phase, longest);
    if (longest > READY_LOW_LIMIT) begin
      $display("FAIL noc_in_ready low for %0d cycles, over the limit of %0d", longest, READY_LOW_LIMIT);
      failures++;
    end
  endtask

  initial begin
    failures = 0;
    run(100, 99);
    run(17, 0);
    run(8, 0);
    run(8, 3);
    if (failures == 0) begin
      $display("PASS reorder ready bound");
    end
    $finish;
  end

endmodule
