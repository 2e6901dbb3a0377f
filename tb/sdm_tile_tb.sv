`timescale 1ns / 1ps

module sdm_tile_tb;
  import sdm_tb_pkg::*;
  import sdm_test_pkg::*;

  localparam int RESET_MINIMUM = 2;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam longint unsigned CYCLE_BUDGET = 400000;

  logic clk = 0;
  logic rst_n = 0;
  logic neighbour_reset = 1;
  logic scramble = 0;
  real period_ns = 0.888;
  string test_name;

  // TILE PORTS
  logic         tcmd_valid;
  logic [191:0] tcmd_data;
  logic         tcmd_credit;
  logic         fetch_req_valid;
  logic [63:0]  fetch_req_addr;
  logic [5:0]   fetch_req_count;
  logic [1:0]   fetch_req_slot;
  logic         fetch_req_credit;
  logic         fetch_rsp_valid;
  logic [127:0] fetch_rsp_data;
  logic [1:0]   fetch_rsp_slot;
  logic         fetch_rsp_last;
  logic         tcpl_valid;
  logic [47:0]  tcpl_data;
  logic         tcpl_credit;
  logic         host_rreq_valid;
  logic         host_rreq_ready;
  logic [63:0]  host_rreq_addr;
  logic [12:0]  host_rreq_len;
  logic [8:0]   host_rreq_tag;
  logic         host_rreq_keyed;
  logic [31:0]  host_rreq_key;
  logic         host_rdat_valid;
  logic         host_rdat_ready;
  logic [127:0] host_rdat_data;
  logic [8:0]   host_rdat_tag;
  logic         host_rdat_last;
  logic         host_wreq_valid;
  logic         host_wreq_ready;
  logic [63:0]  host_wreq_addr;
  logic [12:0]  host_wreq_len;
  logic         host_wreq_keyed;
  logic [31:0]  host_wreq_key;
  logic         host_wdat_valid;
  logic         host_wdat_ready;
  logic [127:0] host_wdat_data;
  logic [15:0]  host_wdat_strb;
  logic         host_wdat_last;
  logic         noc_out_valid;
  logic         noc_out_ready;
  logic [127:0] noc_out_data;
  logic         noc_out_rd;
  logic [5:0]   noc_out_ctx;
  logic         noc_out_last;
  logic         noc_in_valid;
  logic         noc_in_ready;
  logic [127:0] noc_in_data;
  logic         noc_in_last;
  logic         scan_en = 0;
  logic [3:0]   scan_in = 0;
  logic [3:0]   scan_out;

  sdm_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .tcmd_valid       (tcmd_valid),
    .tcmd_data        (tcmd_data),
    .tcmd_credit      (tcmd_credit),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_addr   (fetch_req_addr),
    .fetch_req_count  (fetch_req_count),
    .fetch_req_slot   (fetch_req_slot),
    .fetch_req_credit (fetch_req_credit),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_data   (fetch_rsp_data),
    .fetch_rsp_slot   (fetch_rsp_slot),
    .fetch_rsp_last   (fetch_rsp_last),
    .tcpl_valid       (tcpl_valid),
    .tcpl_data        (tcpl_data),
    .tcpl_credit      (tcpl_credit),
    .host_rreq_valid  (host_rreq_valid),
    .host_rreq_ready  (host_rreq_ready),
    .host_rreq_addr   (host_rreq_addr),
    .host_rreq_len    (host_rreq_len),
    .host_rreq_tag    (host_rreq_tag),
    .host_rreq_keyed  (host_rreq_keyed),
    .host_rreq_key    (host_rreq_key),
    .host_rdat_valid  (host_rdat_valid),
    .host_rdat_ready  (host_rdat_ready),
    .host_rdat_data   (host_rdat_data),
    .host_rdat_tag    (host_rdat_tag),
    .host_rdat_last   (host_rdat_last),
    .host_wreq_valid  (host_wreq_valid),
    .host_wreq_ready  (host_wreq_ready),
    .host_wreq_addr   (host_wreq_addr),
    .host_wreq_len    (host_wreq_len),
    .host_wreq_keyed  (host_wreq_keyed),
    .host_wreq_key    (host_wreq_key),
    .host_wdat_valid  (host_wdat_valid),
    .host_wdat_ready  (host_wdat_ready),
    .host_wdat_data   (host_wdat_data),
    .host_wdat_strb   (host_wdat_strb),
    .host_wdat_last   (host_wdat_last),
    .noc_out_valid    (noc_out_valid),
    .noc_out_ready    (noc_out_ready),
    .noc_out_data     (noc_out_data),
    .noc_out_rd       (noc_out_rd),
    .noc_out_ctx      (noc_out_ctx),
    .noc_out_last     (noc_out_last),
    .noc_in_valid     (noc_in_valid),
    .noc_in_ready     (noc_in_ready),
    .noc_in_data      (noc_in_data),
    .noc_in_last      (noc_in_last),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  sdm_host_model #(.TILE(0)) u_host (
    .clk        (clk),
    .reset      (neighbour_reset),
    .scramble   (scramble),
    .rreq_valid (host_rreq_valid),
    .rreq_ready (host_rreq_ready),
    .rreq_addr  (host_rreq_addr),
    .rreq_len   (host_rreq_len),
    .rreq_tag   (host_rreq_tag),
    .rreq_keyed (host_rreq_keyed),
    .rreq_key   (host_rreq_key),
    .rdat_valid (host_rdat_valid),
    .rdat_ready (host_rdat_ready),
    .rdat_data  (host_rdat_data),
    .rdat_tag   (host_rdat_tag),
    .rdat_last  (host_rdat_last),
    .wreq_valid (host_wreq_valid),
    .wreq_ready (host_wreq_ready),
    .wreq_addr  (host_wreq_addr),
    .wreq_len   (host_wreq_len),
    .wreq_keyed (host_wreq_keyed),
    .wreq_key   (host_wreq_key),
    .wdat_valid (host_wdat_valid),
    .wdat_ready (host_wdat_ready),
    .wdat_data  (host_wdat_data),
    .wdat_strb  (host_wdat_strb),
    .wdat_last  (host_wdat_last)
  );

  sdm_noc_model #(.TILE(0)) u_noc (
    .clk       (clk),
    .reset     (neighbour_reset),
    .scramble  (scramble),
    .out_valid (noc_out_valid),
    .out_ready (noc_out_ready),
    .out_data  (noc_out_data),
    .out_rd    (noc_out_rd),
    .out_ctx   (noc_out_ctx),
    .out_last  (noc_out_last),
    .in_valid  (noc_in_valid),
    .in_ready  (noc_in_ready),
    .in_data   (noc_in_data),
    .in_last   (noc_in_last)
  );

  sdm_case_reader u_cases ();

  sdm_random rng;

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  // Test sequences advance on the falling edge, between the neighbour models' rising-edge work.
  always @(negedge clk) begin
    cycle++;
    -> tick;
  end

  // STATION SIDE
  typedef struct {
    bit [63:0]       addr;
    int              count;
    bit [1:0]        slot;
    int              sent;
    longint unsigned requested;
    longint unsigned due;
    int              held;
    sdm_command      first_of;        // command whose first part this is
  } fetch_t;

  int tcmd_credits;
  int command_gap = 10;
  bit tcmd_sent;                  // tcmd_valid set at the last edge
  int station_age;                // cycles since the station left reset
  fetch_t arbiter_queue [$];
  fetch_t fetch_taken [$];
  fetch_t fetch_current;
  bit fetch_returning;
  bit slot_busy [4];
  int completions_held;
  longint unsigned credit_due [$];

  always @(posedge clk) begin
    if (neighbour_reset) begin
      tcmd_credits = 64;
      tcmd_sent = 0;
      station_age = 0;
      arbiter_queue.delete();
      fetch_taken.delete();
      fetch_returning = 0;
      foreach (slot_busy[i])
        slot_busy[i] = 0;
      completions_held = 0;
      credit_due.delete();
      fetches_open = 0;
      if (scramble) begin
        tcmd_valid <= 1'(rng.next());
        tcmd_data <= {rng.next64(), rng.wide()};
        fetch_req_credit <= 1'(rng.next());
        fetch_rsp_valid <= 1'(rng.next());
        fetch_rsp_data <= rng.wide();
        fetch_rsp_slot <= 2'(rng.next());
        fetch_rsp_last <= 1'(rng.next());
        tcpl_credit <= 1'(rng.next());
      end else begin
        tcmd_valid <= 0;
        fetch_req_credit <= 0;
        fetch_rsp_valid <= 0;
        tcpl_credit <= 0;
      end
    end else begin

      // COMMANDS
      if (tcmd_credit) begin
        tcmd_credits++;
        note_progress();
        if (tcmd_credits > 64)
          fail("tile returned more than 64 command credits");
      end
      // Commands go out in every other cycle at most. The first goes out one cycle after rst_n
      // rises, the earliest that a station on the shared logic's reset can send, and takes no
      // random gap so that this cycle is always tested.
      tcmd_valid <= 0;
      tcmd_data <= {rng.next64(), rng.wide()};
      if (station_age > 0 && !tcmd_sent && issue_queue.size() > 0 && tcmd_credits > 0 &&
          (station_age == 1 || !rng.chance(command_gap) || tcmd_steady)) begin
        sdm_command c;
        c = issue_queue.pop_front();
        boards[0].add(c);
        c.cmd_cycle = cycle + 1;
        tcmd_valid <= 1;
        tcmd_data <= c.tcmd();
        tcmd_credits--;
        tcmd_sent = 1;
        note_progress();
      end else begin
        tcmd_sent = 0;
      end
      station_age++;

      // DESCRIPTOR FETCH
      if (fetch_rsp_valid)
        fetch_probe_start(0);
      if (fetch_req_valid) begin
        fetch_t f;
        if (arbiter_queue.size() >= 2)
          fail("fetch request sent without a credit");
        if (fetch_req_count == 0 || fetch_req_count > 32)
          fail($sformatf("fetch request for %0d descriptors", fetch_req_count));
        if (fetch_req_addr[3:0] != 0)
          fail($sformatf("fetch request address %h is not a multiple of 16", fetch_req_addr));
        if (slot_busy[fetch_req_slot])
          fail($sformatf("fetch request into slot %0d while its last fetch is still returning", fetch_req_slot));
        boards[0].check_fetch(fetch_req_addr);
        begin
          bit [63:0] returning [$];
          returning.delete();
          foreach (arbiter_queue[i])
            returning.push_back(arbiter_queue[i].addr);
          foreach (fetch_taken[i])
            returning.push_back(fetch_taken[i].addr);
          if (fetch_returning)
            returning.push_back(fetch_current.addr);
          boards[0].check_prefetch(fetch_req_addr, returning);
        end
        f.addr = fetch_req_addr;
        f.count = int'(fetch_req_count);
        f.slot = fetch_req_slot;
        f.sent = 0;
        f.requested = cycle;
        f.due = cycle + rng.range(1, 4);
        f.held = 0;
        f.first_of = boards[0].command_at(fetch_req_addr);
        if (f.first_of != null && (f.first_of.fetch_cycle != 0 || fetch_req_addr != f.first_of.sgl_addr))
          f.first_of = null;
        if (f.first_of != null)
          f.first_of.fetch_cycle = cycle;
        slot_busy[fetch_req_slot] = 1;
        arbiter_queue.push_back(f);
        note_progress();
      end
      fetch_req_credit <= 0;
      if (arbiter_queue.size() > 0 && arbiter_queue[0].due <= cycle) begin
        fetch_t f;
        f = arbiter_queue.pop_front();
        f.due = cycle + rng.range(desc_latency_min, desc_latency_max);
        fetch_taken.push_back(f);
        fetch_req_credit <= 1;
      end
      // Returns of different requests may interleave, each descriptor naming its slot.
      if (fetch_taken.size() > 0 &&
          (!fetch_returning || (desc_interleave > 0 && rng.chance(desc_interleave)))) begin
        int eligible [$];
        eligible.delete();
        if (fetch_returning)
          fetch_taken.push_back(fetch_current);
        fetch_returning = 0;
        foreach (fetch_taken[i])
          if (fetch_taken[i].due <= cycle)
            eligible.push_back(i);
        if (eligible.size() > 0) begin
          int pick;
          int oldest;
          pick = desc_shuffle ? eligible[rng.next() % eligible.size()] : eligible[0];

          // Under a bound, a random pick that would hold the oldest fetch past the bound gives
          // way to it.
          oldest = eligible[0];
          foreach (eligible[i])
            if (fetch_taken[eligible[i]].requested < fetch_taken[oldest].requested)
              oldest = eligible[i];
          if (desc_bound > 0 && pick != oldest &&
              cycle + 64'(fetch_taken[pick].count - fetch_taken[pick].sent) >=
              fetch_taken[oldest].requested + 64'(desc_bound))
            pick = oldest;
          fetch_current = fetch_taken[pick];
          fetch_taken.delete(pick);
          fetch_returning = 1;
        end
      end
      if (fetch_returning && fetch_current.sent == fetch_current.count - 1 &&
          fetch_current.held < desc_last_hold) begin
        fetch_current.held++;
        fetch_rsp_valid <= 0;
      end else if (fetch_returning && !rng.chance(desc_gap)) begin
        if (fetch_current.sent == 0 && fetch_current.first_of != null)
          fetch_current.first_of.desc_cycle = cycle + 1;
        fetch_rsp_valid <= 1;
        fetch_rsp_data <= host_memory.read_word(fetch_current.addr + 64'(16 * fetch_current.sent));
        fetch_rsp_slot <= fetch_current.slot;
        fetch_rsp_last <= (fetch_current.sent == fetch_current.count - 1);
        fetch_current.sent++;
        note_progress();
        if (fetch_current.sent == fetch_current.count) begin
          fetch_returning = 0;
          slot_busy[fetch_current.slot] = 0;
        end
      end else begin
        fetch_rsp_valid <= 0;
        fetch_rsp_data <= rng.wide();
        fetch_rsp_slot <= 2'(rng.next());
        fetch_rsp_last <= 1'(rng.next());
      end
      fetches_open = arbiter_queue.size() + fetch_taken.size() + int'(fetch_returning);

      // COMPLETIONS
      if (tcpl_valid) begin
        if (completions_held >= 2)
          fail("completion sent without a credit");
        if (tcpl_data[47:44] != 0)
          fail($sformatf("completion %h has nonzero bits 47:44", tcpl_data));
        boards[0].check_completion(tcpl_data[15:0], tcpl_data[21:16], tcpl_data[27:24], tcpl_data[43:28]);
        completions_held++;
        credit_due.push_back(cycle + rng.range(1, cpl_credit_max));
        note_progress();
      end
      tcpl_credit <= 0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle && !cpl_hold) begin
        void'(credit_due.pop_front());
        completions_held--;
        tcpl_credit <= 1;
      end
    end
  end

  // RESET
  // The reset sequence works on falling edges and rst_n follows it at the next rising edge,
  // so the neighbours' outputs are in reset for exactly the cycles in which rst_n is low.
  logic rst_n_next = 0;

  always @(posedge clk)
    rst_n <= rst_n_next;

  initial begin
    forever begin
      wait (reset_request);
      @(negedge clk);
      rst_n_next = 0;
      neighbour_reset = 1;
      scramble = reset_scramble;
      in_reset = 1;
      for (int t = 0; t < 8; t++)
        boards[t].reset();
      issue_queue.delete();
      // rst_n is low from time 0, so at the first reset the design has already seen it low
      // at one edge, and sees it at the next as well.
      repeat (rst_n ? reset_length : reset_length - 2)
        @(negedge clk);
      rst_n_next = 1;
      neighbour_reset = 0;
      scramble = 0;
      present_due = reset_present.size() > 0;
      foreach (reset_present[i])
        issue_queue.push_back(reset_present[i]);
      reset_present.delete();
      in_reset = 0;
      note_progress();
      reset_request = 0;
    end
  end

  // Outputs are judged quiet from the second edge after rst_n is seen low (pin register, then
  // one cycle of reset) until the tile has seen rst_n high twice.
  bit [7:0] reset_history = 8'hff;
  int low_edges = 0;

  always @(posedge clk) begin
    reset_history = {reset_history[6:0], rst_n};
    if (!rst_n) begin
      low_edges++;
    end else if (low_edges > 0) begin
      reset_edges = low_edges;
      low_edges = 0;
    end

    // The station offers its first command in the first cycle after the tile's reset ends.
    if (present_due && reset_history[2:0] == 3'b011) begin
      if (!tcmd_valid)
        fail("no command offered in the first cycle after reset");
      present_due = 0;
    end
    if (!reset_history[2]) begin
      if (tcmd_credit || fetch_req_valid || tcpl_valid || host_rreq_valid || host_wreq_valid ||
          host_wdat_valid || noc_out_valid)
        fail("an output valid or credit is high while the tile is in reset");
      if (host_rdat_ready || noc_in_ready)
        fail("an input ready is high while the tile is in reset");
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (!in_reset && !watchdog_hold && (issue_queue.size() != 0 || !boards_idle()) &&
        cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("no progress for %0d cycles: %0d reads, %0d NoC beats, %0d writes, %0d write beats, %0d commands open, oldest %s; valid/ready rreq %b%b rdat %b%b wreq %b%b wdat %b%b noc_out %b%b noc_in %b%b",
                     WATCHDOG_CYCLES, boards[0].exp_rreq.size(), boards[0].exp_noc.size(),
                     boards[0].exp_wreq.size(), boards[0].exp_wdat.size(), boards[0].open_cmds.size(),
                     boards[0].open_cmds.size() > 0 ? boards[0].open_cmds[0].describe() : "none",
                     host_rreq_valid, host_rreq_ready, host_rdat_valid, host_rdat_ready, host_wreq_valid,
                     host_wreq_ready, host_wdat_valid, host_wdat_ready, noc_out_valid, noc_out_ready,
                     noc_in_valid, noc_in_ready));
      if (boards[0].open_cmds.size() > 0)
        $display("oldest command: %s", boards[0].open_cmds[0].sgl_text());
      last_progress = cycle;
    end
    if (cycle == CYCLE_BUDGET)
      fail("cycle budget of the run exceeded");
  end

  initial begin
    wait (fail_count > 0);
    repeat (20)
      @(posedge clk);
    run_over = 1;
    $display("BENCH FAIL: %0d errors in test %s", fail_count, test_name);
    $finish;
  end

  // DIRECTED CASES
  task automatic run_cases();
    string only;
    u_cases.read_index();
    if ($value$plusargs("case=%s", only)) begin
      u_cases.names.delete();
      u_cases.names.push_back(only);
    end
    if (u_cases.names.size() == 0)
      fail("no directed cases in tests/cases/index.hex");
    foreach (u_cases.names[n]) begin
      int commands;
      reset_design(RESET_MINIMUM, 0, null);
      u_cases.load(u_cases.names[n]);
      phase_name = u_cases.names[n];
      commands = 0;
      for (int t = 0; t < 8; t++) begin
        foreach (u_cases.tile_cmds[t][k]) begin
          if (u_cases.tile_waits[t][k])
            wait_idle();
          issue(u_cases.tile_cmds[t][k]);
          commands++;
        end
        wait_idle();
      end
      $display("case %s: %0d commands", u_cases.names[n], commands);
    end
  endtask

  task automatic run_latency();
    int fetch_cycles;
    test_port_latency(0, fetch_cycles);
    $display("tile fetch_rsp to host_rreq_valid: %0d cycles (engine bench constant %0d)", fetch_cycles,
             TILE_FETCH_TO_RREQ_CYCLES);
    if (fetch_cycles != TILE_FETCH_TO_RREQ_CYCLES)
      fail($sformatf("tile fetch-to-read latency is %0d cycles but TILE_FETCH_TO_RREQ_CYCLES is %0d",
                     fetch_cycles, TILE_FETCH_TO_RREQ_CYCLES));
  endtask

  // MAIN
  initial begin
    int seed;
    int error_percent;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("fail_limit=%d", fail_print_limit));
    if (!$value$plusargs("errors=%d", error_percent))
      error_percent = 20;
    rng_seed(64'(seed));
    rng = new(seed, 1);
    boards_init();
    knobs_init();
    tile_count = 1;
    if (!crc_self_test())
      fail("guard CRC of \"123456789\" is not d0db");
    // The reset test starts from the power-up state with the shortest reset.
    reset_design(test_name == "reset" ? RESET_MINIMUM : RESET_MINIMUM + 4, 1, null);
    case (test_name)
      "workload":    test_workload();
      "noc_to_host": test_noc_to_host(0);
      "mixed_rate":  test_mixed_rate(0);
      "mixed_rate_open": test_mixed_rate_open(0);
      "slow_noc_open": test_slow_noc_open(0);
      "boundary_rate": test_boundary_rate(0);
      "short_boundary_rate": test_short_boundary_rate(0);
      "noc_latency_rate": test_noc_latency_rate(0);
      "host_reads":  test_host_reads(0);
      "reset":       test_reset(RESET_MINIMUM);
      "chunks":      test_chunks(0);
      "errors":      test_errors(0);
      "latency":     run_latency();
      "cases":       run_cases();
      "random":      test_random(120, error_percent);
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    cycles(40);
    if (!boards_idle())
      fail("expected traffic still outstanding at the end");
    if (tcmd_credits != 64)
      fail($sformatf("%0d of 64 command credits held by the station after the last completion", tcmd_credits));
    if (fail_count == 0) begin
      $display("test %s done after %0d cycles", test_name, cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
