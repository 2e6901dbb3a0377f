`timescale 1ns / 1ps

package sdm_test_pkg;
  import sdm_tb_pkg::*;

  // COMMAND BUILDER
  class sdm_builder;
    sdm_command c;
    bit [63:0] cursor;
    bit [63:0] sgl_base;
    bit [127:0] descriptors [$];
    bit [63:0] span_addr [$];
    int span_len [$];
    int bad_kind [int];

    function new(int tile, bit [5:0] ctx, bit dir, bit [1:0] action, bit size4k, int count);
      c = new();
      c.tile = tile;
      c.ctx = ctx;
      c.dir = dir;
      c.action = action;
      c.size4k = size4k;
      c.count = 16'(count);
      c.check_guard = 1;
      c.check_app = 1;
      c.check_ref = 1;
      c.keyed_ok = 1;
      cursor = {4'(rand32()), 12'h0a0, 48'h0} + (64'(c.serial) << 24) + 64'h10_0000;
      sgl_base = SGL_AREA + (64'(c.serial) << 22);
    endfunction

    // Next span address: 16-byte aligned, or with a random byte offset.
    function bit [63:0] take(int length, bit unaligned);
      bit [63:0] a;
      if (unaligned)
        cursor += 64'(rand_range(0, 15));
      else
        cursor = (cursor + 15) & ~64'hf;
      a = cursor;
      cursor += 64'(length);
      return a;
    endfunction

    function void skip_to_page_end(int distance);
      cursor = ((cursor + 64'h1000) & ~64'hfff) - 64'(distance);
    endfunction

    function void data(int length, bit unaligned = 0);
      bit [63:0] a;
      a = take(length, unaligned);
      descriptors.push_back(desc_data(a, 32'(length)));
      span_addr.push_back(a);
      span_len.push_back(length);
    endfunction

    function void keyed(int length, bit [31:0] key, bit unaligned = 0);
      bit [63:0] a;
      a = take(length, unaligned);
      descriptors.push_back(desc_keyed(a, 24'(length), key));
      span_addr.push_back(a);
      span_len.push_back(length);
    endfunction

    function void bucket(int length);
      descriptors.push_back(desc_bit_bucket(32'(length)));
    endfunction

    function void raw(bit [127:0] descriptor);
      descriptors.push_back(descriptor);
    endfunction

    // Fills the rest of the host-side length with spans of the given size.
    function void fill(int size, bit unaligned = 0);
      longint total;
      longint have;
      total = c.host_length();
      have = 0;
      foreach (span_len[i])
        have += span_len[i];
      foreach (descriptors[i])
        if (descriptors[i][127:124] == DT_BIT_BUCKET)
          have += longint'(descriptors[i][95:64]);
      while (have < total) begin
        int n;
        n = size;
        if (longint'(n) > total - have)
          n = int'(total - have);
        data(n, unaligned);
        have += n;
      end
    endfunction

    // Spans of the given size over the host-side length, with a short remainder joined to the
    // last span instead of taking a span of its own.
    function void fill_long_tail(int size);
      longint total;
      int spans;
      total = c.host_length();
      spans = int'(total / size);
      if (spans < 1)
        spans = 1;
      for (int i = 0; i < spans - 1; i++)
        data(size);
      data(int'(total - longint'(size) * (spans - 1)));
    endfunction

    function void prepare();
      if (c.dir == DIR_N2H)
        c.make_source(bad_kind);
      else if (c.action == ACT_PASS)
        c.place_pass_stream(bad_kind, span_addr, span_len);
    endfunction

    // Chained segments of per_segment data descriptors each.
    function sdm_command finish(int per_segment);
      link_segments(c, descriptors, per_segment, sgl_base);
      prepare();
      c.predict();
      return c;
    endfunction

    // Segments of the given sizes, linked in order.
    function sdm_command finish_sizes(int sizes [$]);
      int index;
      bit [63:0] addr;
      index = 0;
      addr = sgl_base;
      foreach (sizes[s]) begin
        bit [127:0] segment [$];
        bit [63:0] next;
        for (int i = 0; i < sizes[s]; i++)
          segment.push_back(descriptors[index++]);
        next = addr + 64'((sizes[s] + 1) * 16 + 256) & ~64'hff;
        if (s < sizes.size() - 1)
          segment.push_back(desc_link(s + 1 == sizes.size() - 1, next,
                                      32'(16 * (sizes[s + 1] + (s + 1 < sizes.size() - 1 ? 1 : 0)))));
        write_segment(addr, segment);
        if (s == 0) begin
          c.sgl_addr = addr;
          c.sgl_len = 17'(16 * segment.size());
          c.sgl_last = (sizes.size() == 1);
        end
        addr = next;
      end
      prepare();
      c.predict();
      return c;
    endfunction

    // Every descriptor in one segment, with SGL1 of the given type.
    function sdm_command finish_single(bit last);
      write_segment(sgl_base, descriptors);
      c.sgl_addr = sgl_base;
      c.sgl_len = 17'(16 * descriptors.size());
      c.sgl_last = last;
      prepare();
      c.predict();
      return c;
    endfunction
  endclass

  // Random command of a few blocks; errors at error_percent.
  function automatic sdm_command random_command(int tile, bit [5:0] ctx, int error_percent);
    sdm_builder b;
    bit dir;
    bit [1:0] action;
    bit size4k;
    int count;
    longint total;
    longint have;
    int error_kind;
    int per_segment;
    dir = 1'(rand32());
    if (dir == DIR_H2N)
      action = chance(65) ? ACT_INSERT : ACT_PASS;
    else
      action = chance(65) ? ACT_STRIP : ACT_PASS;
    size4k = chance(15);
    count = size4k ? 1 : rand_range(1, 3);
    b = new(tile, ctx, dir, action, size4k, count);
    b.c.check_guard = chance(85);
    b.c.check_app = chance(75);
    b.c.check_ref = chance(85);
    b.c.keyed_ok = chance(60);
    if (chance(40))
      b.c.appmask = 16'(rand32()) | 16'h0100;
    total = b.c.host_length();
    have = 0;
    while (have < total) begin
      int n;
      int pick;
      pick = rand_range(0, 99);
      if (pick < 25)
        n = rand_range(1, 64);
      else if (pick < 55)
        n = rand_range(65, 700);
      else if (pick < 85)
        n = 16 * rand_range(1, 64);
      else
        n = rand_range(700, 4200);
      if (longint'(n) > total - have)
        n = int'(total - have);
      if (chance(10))
        b.skip_to_page_end(rand_range(1, 48));
      if (dir == DIR_N2H && chance(12))
        b.bucket(n);
      else if (b.c.keyed_ok && chance(25))
        b.keyed(n, rand32(), chance(50));
      else
        b.data(n, chance(50));
      have += n;
      if (have < total && chance(4))
        b.data(0);
    end

    error_kind = chance(error_percent) ? rand_range(0, 9) : -1;
    case (error_kind)
      0: begin
        int i;
        i = rand_range(0, b.descriptors.size() - 1);
        b.descriptors[i][127:124] = 4'(rand_range(5, 15));
      end
      1: begin
        int i;
        i = rand_range(0, b.descriptors.size() - 1);
        if (dir == DIR_H2N)
          b.descriptors[i] = desc_bit_bucket(b.descriptors[i][95:64]);
      end
      2: begin
        int i;
        i = rand_range(0, b.descriptors.size() - 1);
        b.c.keyed_ok = 0;
        if (b.descriptors[i][127:124] == DT_DATA)
          b.descriptors[i] = desc_keyed(b.descriptors[i][63:0], b.descriptors[i][87:64], rand32());
      end
      3: begin
        bit [127:0] d;
        d = b.descriptors[$];
        if (d[95:64] > 1 && d[127:124] != DT_KEYED)
          b.descriptors[$][95:64] = d[95:64] - 32'(rand_range(1, d[95:64] - 1));
      end
      4: begin
        if (b.descriptors[$][127:124] != DT_KEYED)
          b.descriptors[$][95:64] = b.descriptors[$][95:64] + 32'(rand_range(1, 40));
      end
      5: b.data(16);
      6, 7, 8, 9: begin
        if (action != ACT_INSERT)
          b.bad_kind[rand_range(0, count - 1)] = rand_range(1, 4);
      end
      default: ;
    endcase
    per_segment = chance(30) ? b.descriptors.size() + 1 : rand_range(1, 6);
    return b.finish(per_segment);
  endfunction

  // BENCH HANDSHAKES
  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic issue(sdm_command c);
    issue_queue.push_back(c);
  endtask

  task automatic wait_done(sdm_command c);
    while (!c.done && fail_count == 0)
      @(tick);
  endtask

  task automatic wait_idle();
    do
      @(tick);
    while ((issue_queue.size() != 0 || bench_busy != 0 || !boards_idle()) && fail_count == 0);
  endtask

  task automatic reset_design(int length, bit scramble, sdm_command present);
    reset_length = length;
    reset_scramble = scramble;
    reset_present.delete();
    if (present != null)
      reset_present.push_back(present);
    reset_request = 1;
    wait (reset_request == 0);
  endtask

  function automatic void measure_start(int tile);
    boards[tile].block_cycles.delete();
    boards[tile].noc_in_block_ends.delete();
    boards[tile].measure = 1;
    return_wait[tile] = 0;
  endfunction

  function automatic real measure_result(int tile, int warm, output int intervals);
    longint unsigned first;
    longint unsigned last;
    boards[tile].measure = 0;
    $display("tile %0d host reads waited at most %0d cycles for their return", tile, return_wait[tile]);
    intervals = boards[tile].block_cycles.size() - 1 - warm;
    if (intervals < 1)
      return 0.0;
    first = boards[tile].block_cycles[warm];
    last = boards[tile].block_cycles[boards[tile].block_cycles.size() - 1];
    return real'(last - first) / real'(intervals);
  endfunction

  // WORKLOAD
  // The rate leaves out the first 16 blocks (two segments), because every tile starts at once
  // and the first segment fetches of all tiles queue on the one descriptor port.
  localparam int WORKLOAD_WARM_BLOCKS = 16;

  // Host, descriptor and read time that two contexts of eight-block commands cover at full
  // rate (specification, Performance).
  localparam int HANDOFF_LIMIT = 230;

  sdm_command workload_cmds [8][$];

  // Commands of eight blocks alternate between two contexts on every tile; each context
  // takes its next command as soon as its last one has completed.
  task automatic alternate_contexts(int commands);
    sdm_command issued [8][$];
    bit busy;
    do begin
      busy = 0;
      for (int t = 0; t < tile_count; t++) begin
        int i;
        i = issued[t].size();
        if (i < commands) begin
          busy = 1;
          if (i < 2 || issued[t][i - 2].done) begin
            sdm_builder b;
            b = new(t, 6'(2 + i % 2), DIR_H2N, ACT_INSERT, 0, 8);
            b.cursor = b.cursor + 64'h50;
            b.fill(256);
            issued[t].push_back(b.finish(16));
            issue(issued[t][i]);
          end
        end
      end
      @(tick);
    end while (busy && fail_count == 0);
    for (int t = 0; t < tile_count; t++)
      workload_cmds[t] = issued[t];
  endtask

  // Every pause on noc_out between two commands, with the H, D and R of the command after it
  // and the engine's own cycles (9, 16, 9 and 8 when nothing holds it back).
  function automatic void report_handoffs(int tile, longint unsigned measured_from);
    sdm_command list [$];
    int pauses;
    longint paused;
    longint largest;
    list = workload_cmds[tile];
    pauses = 0;
    paused = 0;
    largest = 0;
    for (int i = 2; i < list.size(); i++) begin
      sdm_command c;
      sdm_command ahead;
      sdm_command same;
      longint pause;
      longint host;
      longint desc;
      longint read;
      string when;
      c = list[i];
      ahead = list[i - 1];
      same = list[i - 2];
      if (c.cmd_cycle == 0)
        continue;
      pause = longint'(c.first_out_cycle) - longint'(ahead.output_cycle) - 1;
      host = longint'(c.cmd_cycle) - longint'(same.done_cycle);
      desc = longint'(c.desc_cycle) - longint'(c.fetch_cycle);
      read = longint'(c.data_cycle) - longint'(c.read_cycle);
      if (host + desc + read > largest)
        largest = host + desc + read;
      if (pause <= 0)
        continue;
      when = " in warm-up";
      if (ahead.output_cycle >= measured_from) begin
        pauses++;
        paused += pause;
        when = "";
      end
      $display("tile %0d handoff to command %0d (ctx %0d)%s: noc_out paused %0d cycles; H %0d D %0d R %0d, H + D + R %0d against %0d; engine %0d + %0d + %0d + %0d cycles",
               tile, i, c.ctx, when, pause,
               host, desc, read, host + desc + read, HANDOFF_LIMIT,
               longint'(same.done_cycle) - longint'(same.output_cycle),
               longint'(c.fetch_cycle) - longint'(c.cmd_cycle),
               longint'(c.read_cycle) - longint'(c.desc_cycle),
               longint'(c.first_out_cycle) - longint'(c.data_cycle));
    end
    if (list.size() > 2 && list[2].cmd_cycle != 0)
      $display("tile %0d alternating contexts: %0d pauses of %0d cycles in all after warm-up, largest H + D + R %0d",
               tile, pauses, paused, largest);
  endfunction

  task automatic test_workload();
    real worst;
    string worst_where;
    worst = 0.0;
    worst_where = "";
    for (int t = 0; t < tile_count; t++)
      knobs_fast(t);

    phase_name = "workload single command";
    for (int t = 0; t < tile_count; t++) begin
      sdm_builder b;
      measure_start(t);
      b = new(t, 6'd1, DIR_H2N, ACT_INSERT, 0, 96);
      b.cursor = b.cursor + 64'h30;
      b.fill(256);
      issue(b.finish(16));
    end
    wait_idle();
    for (int t = 0; t < tile_count; t++) begin
      int intervals;
      real value;
      value = measure_result(t, WORKLOAD_WARM_BLOCKS, intervals);
      $display("workload tile %0d single command: %0.2f cycles per block over %0d blocks", t, value, intervals);
      if (intervals < 64)
        fail($sformatf("tile %0d sent too few blocks to measure", t));
      if (value > worst) begin
        worst = value;
        worst_where = $sformatf("tile %0d single command", t);
      end
    end

    phase_name = "workload alternating contexts";
    for (int t = 0; t < tile_count; t++)
      measure_start(t);
    alternate_contexts(12);
    wait_idle();
    for (int t = 0; t < tile_count; t++) begin
      int intervals;
      real value;
      if (boards[t].block_cycles.size() > WORKLOAD_WARM_BLOCKS)
        report_handoffs(t, boards[t].block_cycles[WORKLOAD_WARM_BLOCKS]);
      value = measure_result(t, WORKLOAD_WARM_BLOCKS, intervals);
      $display("workload tile %0d alternating contexts: %0.2f cycles per block over %0d blocks", t, value, intervals);
      if (intervals < 64)
        fail($sformatf("tile %0d sent too few blocks to measure", t));
      if (value > worst) begin
        worst = value;
        worst_where = $sformatf("tile %0d alternating contexts", t);
      end
    end
    $display("worst block rate: %s", worst_where);
    $display("FIGURE cycles_per_block %0.2f", worst);
    if (worst > CYCLES_PER_BLOCK_LIMIT)
      fail($sformatf("%0.2f cycles per block is over the limit of %0.1f", worst, CYCLES_PER_BLOCK_LIMIT));
  endtask

  // NOC TO HOST
  task automatic test_noc_to_host(int tile);
    sdm_builder b;
    phase_name = "noc to host";
    knobs_stress(tile);

    b = new(tile, 6'd10, DIR_N2H, ACT_STRIP, 1, 2);
    b.fill(1024);
    issue(b.finish(3));

    b = new(tile, 6'd11, DIR_N2H, ACT_STRIP, 1, 1);
    b.data(100, 1);
    b.skip_to_page_end(40);
    b.data(3000, 1);
    b.fill(4096, 1);
    issue(b.finish(8));

    b = new(tile, 6'd12, DIR_N2H, ACT_PASS, 1, 1);
    b.data(4104, 1);
    issue(b.finish(4));

    b = new(tile, 6'd13, DIR_N2H, ACT_STRIP, 1, 2);
    b.data(500);
    b.bucket(3596);
    b.fill(2048, 1);
    issue(b.finish(2));

    b = new(tile, 6'd14, DIR_N2H, ACT_STRIP, 0, 5);
    b.c.appmask = 16'h0ff0;
    b.fill(700, 1);
    issue(b.finish(16));
    wait_idle();

    // Directions alternate on a NoC that serves reads and writes in one order, so each pull
    // meets the last blocks of the command ahead of it on noc_out.
    phase_name = "mixed directions on a one-order noc";
    knobs_fast(tile);
    knobs[tile].noc_one_order = 1;
    knobs[tile].noc_out_ready = 70;
    knobs[tile].noc_in_latency = 12;
    knobs[tile].noc_in_gap = 10;
    order_stalls[tile] = 0;
    for (int i = 0; i < 8; i++) begin
      bit dir;
      bit [1:0] action;
      dir = 1'(i % 2);
      action = (i % 4 >= 2) ? ACT_PASS : dir ? ACT_STRIP : ACT_INSERT;
      b = new(tile, 6'(40 + i), dir, action, i == 5, i == 5 ? 1 : 2 + i % 3);
      b.fill(i % 3 == 0 ? 256 : 700, i % 3 == 2);
      issue(b.finish(6));
    end
    wait_idle();
    $display("tile %0d one-order NoC held noc_out writes behind a read for %0d cycles", tile, order_stalls[tile]);
    if (order_stalls[tile] == 0)
      fail("the one-order NoC never held a write beat behind a read");
    knobs[tile].noc_one_order = 0;

    test_noc_to_host_rate(tile);
    test_boundary_rate(tile);
    test_short_boundary_rate(tile);
    test_mixed_rate(tile);
    test_noc_latency_rate(tile);
  endtask

  // NOC-TO-HOST RATE ACROSS COMMANDS
  // Commands on contexts of their own are queued back to back and the NoC returns each pull 60
  // cycles after its request. noc_in then sets the pace, so a cycle lost at any command boundary
  // shows in the time from each command's first host_wdat beat to the next command's. Every
  // shape is measured before any miss fails the run.
  localparam int RATE_NOC_LATENCY = 60;
  localparam int RATE_DESC_LATENCY = 10;
  localparam int RATE_WARM_COMMANDS = 3;

  task automatic noc_to_host_rate(int tile, bit [1:0] action, bit size4k, int count, int commands,
                                  inout string misses);
    sdm_command list [$];
    string shape;
    shape = action == ACT_PASS ? "pass" : "strip";
    shape = $sformatf("%s commands of %0d x %0d bytes", shape, count, size4k ? 4104 : 520);
    if (knobs[tile].noc_in_latency != RATE_NOC_LATENCY)
      shape = $sformatf("%s, NoC at %0d cycles", shape, knobs[tile].noc_in_latency);
    phase_name = {"noc to host rate, ", shape};
    for (int i = 0; i < commands; i++) begin
      sdm_builder b;
      b = new(tile, 6'(i), DIR_N2H, action, size4k, count);
      b.fill(512);
      list.push_back(b.finish_single(1));
      issue(list[i]);
    end
    command_rate(tile, shape, list, misses);
  endtask

  // Waits for the queued commands and takes the rate from the first host_wdat beat of each
  // command after the warm-up to the next.
  task automatic command_rate(int tile, string shape, sdm_command list [$], inout string misses);
    longint spread;
    longint shortest;
    longint longest;
    int commands;
    int blocks;
    int full_rate;
    real value;
    wait_idle();
    if (fail_count != 0)
      return;

    commands = list.size();
    if (commands < RATE_WARM_COMMANDS + 2) begin
      misses = {misses, $sformatf("; %s with %0d commands, too few to measure", shape, commands)};
      return;
    end
    shortest = 0;
    longest = 0;
    for (int i = RATE_WARM_COMMANDS; i < commands - 1; i++) begin
      longint interval;
      interval = longint'(list[i + 1].first_out_cycle) - longint'(list[i].first_out_cycle);
      if (shortest == 0 || interval < shortest)
        shortest = interval;
      if (interval > longest)
        longest = interval;
    end
    blocks = (commands - 1 - RATE_WARM_COMMANDS) * int'(list[0].count);
    full_rate = list[0].beats_per_block();
    spread = longint'(list[commands - 1].first_out_cycle) - longint'(list[RATE_WARM_COMMANDS].first_out_cycle);
    value = real'(spread) / real'(blocks);
    $display("tile %0d noc to host %s: %0.3f cycles per block over %0d blocks, %0d to %0d cycles a command",
             tile, shape, value, blocks, shortest, longest);
    if (spread != longint'(blocks * full_rate))
      misses = {misses, $sformatf("; %s at %0.3f", shape, value)};
  endtask

  task automatic test_noc_to_host_rate(int tile);
    string misses;
    knobs_fast(tile);
    knobs[tile].noc_in_latency = RATE_NOC_LATENCY;
    desc_shuffle = 0;
    desc_latency_min = RATE_DESC_LATENCY;
    desc_latency_max = RATE_DESC_LATENCY;
    tcmd_steady = 1;
    misses = "";
    noc_to_host_rate(tile, ACT_STRIP, 0, 8, 10, misses);
    noc_to_host_rate(tile, ACT_PASS, 0, 8, 10, misses);
    noc_to_host_rate(tile, ACT_STRIP, 0, 1, 20, misses);
    noc_to_host_rate(tile, ACT_STRIP, 1, 2, 8, misses);
    if (misses != "")
      fail({"noc to host across command boundaries is below full rate, 33 cycles per block of 520 bytes and 257 of 4104",
            misses});
    tcmd_steady = 0;
    desc_shuffle = 1;
    desc_latency_min = 2;
    knobs_fast(tile);
  endtask

  // MIXED DIRECTIONS RATE
  // Insert and strip commands are queued back to back on contexts 0 to 59 of one tile, and every
  // neighbour returns in order after a fixed latency. The rate runs from the first output beat of
  // the command on context 4 to that of the command on context 58, on noc_out or host_wdat by
  // direction. Both leave stage 8 of the one datapath, so a change of direction shifts neither.
  // Every shape is measured before any miss fails the run.
  localparam int MIXED_COMMANDS = 60;
  localparam int MIXED_FIRST = 4;
  localparam int MIXED_LAST = 58;
  localparam int MIXED_DESC_LATENCY = 30;
  localparam int MIXED_LATENCY = 60;
  localparam int MIXED_RANDOM_DRAWS = 4;

  typedef enum {
    MIXED_ALTERNATE, MIXED_PAIRS, MIXED_RANDOM, MIXED_HOST_TO_NOC, MIXED_NOC_TO_HOST
  } mixed_order_t;

  task automatic mixed_rate(int tile, mixed_order_t order, int blocks_min, int blocks_max, int host_latency,
                            int noc_latency, inout string misses, input int draw = 0);
    sdm_command list [$];
    string shape;
    longint spread;
    longint lost [2][2];
    int blocks;
    real value;

    case (order)
      MIXED_ALTERNATE:   shape = "alternating";
      MIXED_PAIRS:       shape = "two of each in turn";
      MIXED_RANDOM:      shape = "random directions";
      MIXED_HOST_TO_NOC: shape = "host to NoC alone";
      MIXED_NOC_TO_HOST: shape = "NoC to host alone";
    endcase
    if (blocks_min == blocks_max)
      shape = $sformatf("%s, %0d x 520 bytes", shape, blocks_min);
    else
      shape = $sformatf("%s, %0d to %0d x 520 bytes", shape, blocks_min, blocks_max);
    if (host_latency != MIXED_LATENCY || noc_latency != MIXED_LATENCY)
      shape = $sformatf("%s, host %0d and NoC %0d cycles", shape, host_latency, noc_latency);
    if (draw != 0)
      shape = $sformatf("%s, draw %0d", shape, draw);
    phase_name = {"mixed rate, ", shape};
    knobs[tile].rdat_shuffle = 0;
    knobs[tile].rdat_latency_min = host_latency;
    knobs[tile].rdat_latency_max = host_latency;
    knobs[tile].noc_in_latency = noc_latency;

    for (int i = 0; i < MIXED_COMMANDS; i++) begin
      sdm_builder b;
      bit dir;
      int count;
      case (order)
        MIXED_ALTERNATE:   dir = 1'(i % 2);
        MIXED_PAIRS:       dir = 1'(i / 2 % 2);
        MIXED_RANDOM:      dir = 1'(rand32());
        MIXED_HOST_TO_NOC: dir = DIR_H2N;
        MIXED_NOC_TO_HOST: dir = DIR_N2H;
      endcase

      // The count is drawn ahead of the constructor, because Verilator 5.046 loses the value of a
      // function call among its arguments.
      count = rand_range(blocks_min, blocks_max);
      b = new(tile, 6'(i), dir, dir == DIR_N2H ? ACT_STRIP : ACT_INSERT, 0, count);
      b.fill(512);
      list.push_back(b.finish_single(1));
      issue(list[i]);
    end
    wait_idle();
    if (fail_count != 0)
      return;

    // Cycles over full rate at each handoff, by the directions on either side
    lost = '{'{0, 0}, '{0, 0}};
    blocks = 0;
    for (int i = MIXED_FIRST; i < MIXED_LAST; i++) begin
      longint interval;
      interval = longint'(list[i + 1].first_out_cycle) - longint'(list[i].first_out_cycle);
      lost[list[i].dir][list[i + 1].dir] += interval - longint'(list[i].count) * list[i].beats_per_block();
      blocks += int'(list[i].count);
    end
    spread = longint'(list[MIXED_LAST].first_out_cycle) - longint'(list[MIXED_FIRST].first_out_cycle);
    value = real'(spread) / real'(blocks);
    $display("tile %0d mixed rate, %s: %0.3f cycles per block over %0d blocks, cycles over full rate %0d at host-to-NoC into NoC-to-host handoffs, %0d at NoC-to-host into host-to-NoC, %0d at the others",
             tile, shape, value, blocks, lost[DIR_H2N][DIR_N2H], lost[DIR_N2H][DIR_H2N],
             lost[DIR_H2N][DIR_H2N] + lost[DIR_N2H][DIR_N2H]);
    if (spread != longint'(blocks) * list[0].beats_per_block())
      misses = {misses, $sformatf("; %s at %0.3f", shape, value)};
  endtask

  task automatic mixed_rate_setup(int tile);
    knobs_fast(tile);
    desc_shuffle = 0;
    desc_latency_min = MIXED_DESC_LATENCY;
    desc_latency_max = MIXED_DESC_LATENCY;
    tcmd_steady = 1;
  endtask

  // Fails with every miss of a rate test, then puts the neighbours back as mixed_rate_setup found them
  task automatic rate_verdict(int tile, string rule, string misses);
    if (misses != "")
      fail({rule, misses});
    tcmd_steady = 0;
    desc_shuffle = 1;
    desc_latency_min = 2;
    knobs_fast(tile);
  endtask

  task automatic mixed_rate_verdict(int tile, string misses);
    rate_verdict(tile, "commands of both directions on one tile are below full rate, 33 cycles per block of 520 bytes",
                 misses);
  endtask

  task automatic test_mixed_rate(int tile);
    string misses;
    mixed_rate_setup(tile);
    misses = "";

    // One direction
    mixed_rate(tile, MIXED_HOST_TO_NOC, 1, 1, MIXED_LATENCY, MIXED_LATENCY, misses);
    mixed_rate(tile, MIXED_HOST_TO_NOC, 8, 8, MIXED_LATENCY, MIXED_LATENCY, misses);
    mixed_rate(tile, MIXED_NOC_TO_HOST, 1, 1, MIXED_LATENCY, MIXED_LATENCY, misses);
    mixed_rate(tile, MIXED_NOC_TO_HOST, 8, 8, MIXED_LATENCY, MIXED_LATENCY, misses);

    // Both directions
    mixed_rate(tile, MIXED_ALTERNATE, 1, 1, MIXED_LATENCY, MIXED_LATENCY, misses);
    mixed_rate(tile, MIXED_ALTERNATE, 8, 8, MIXED_LATENCY, MIXED_LATENCY, misses);
    mixed_rate(tile, MIXED_ALTERNATE, 8, 8, 100, 20, misses);
    mixed_rate(tile, MIXED_PAIRS, 1, 1, MIXED_LATENCY, MIXED_LATENCY, misses);

    // The other tiles of the engine
    // The rate tests run on one tile, so a fault in the turns of another tile's reorder would
    // show nowhere. Alternating one-block commands catch the turn at the end of a pull.
    for (int t = 0; t < tile_count; t++) begin
      if (t != tile) begin
        knobs_fast(t);
        mixed_rate(t, MIXED_ALTERNATE, 1, 1, MIXED_LATENCY, MIXED_LATENCY, misses);
        knobs_fast(t);
      end
    end
    mixed_rate_verdict(tile, misses);
  endtask

  // The orders that still miss full rate, directions at random. They run outside sign-off until
  // they reach it, and the specification's Performance section gives their figures and causes.
  task automatic test_mixed_rate_open(int tile);
    string misses;
    mixed_rate_setup(tile);
    misses = "";
    mixed_rate(tile, MIXED_RANDOM, 1, 1, MIXED_LATENCY, MIXED_LATENCY, misses, 1);
    mixed_rate(tile, MIXED_RANDOM, 1, 8, MIXED_LATENCY, MIXED_LATENCY, misses);

    // More one-block orders
    // These draws come last because every shape takes its directions from the bench's one random
    // stream, and the shapes above must keep their orders.
    for (int draw = 2; draw <= MIXED_RANDOM_DRAWS; draw++)
      mixed_rate(tile, MIXED_RANDOM, 1, 1, MIXED_LATENCY, MIXED_LATENCY, misses, draw);
    mixed_rate_verdict(tile, misses);
  endtask

  // NOC-TO-HOST RATE ON A SLOW NOC
  // One strip command of 512-byte spans at 512-byte boundaries, with the NoC returning the first
  // beat of each pull a fixed time after its request and descriptors 30 cycles after the fetch.
  // The rate is taken on noc_in, from the last beat of the seventh block to that of the third
  // block from the end, because the datapath reads a pulled block only once it is in and so
  // ends its blocks at the same pace. Every shape is measured before any miss fails the run.
  localparam int SLOW_NOC_FIRST = 6;
  localparam int SLOW_NOC_TAIL = 2;
  localparam int SLOW_NOC_BLOCKS = 200;
  localparam int SLOW_NOC_BLOCKS_4K = 30;
  localparam int SLOW_NOC_TILE_BLOCKS = 160;
  localparam int SLOW_NOC_BOUNDARY_LATENCY = 150;

  function automatic longint slow_noc_spread(int tile, output int blocks);
    int ends;
    boards[tile].measure = 0;
    ends = boards[tile].noc_in_block_ends.size();
    blocks = ends - 1 - SLOW_NOC_TAIL - SLOW_NOC_FIRST;
    if (blocks < 1) begin
      blocks = 0;
      return 0;
    end
    return longint'(boards[tile].noc_in_block_ends[ends - 1 - SLOW_NOC_TAIL]) -
           longint'(boards[tile].noc_in_block_ends[SLOW_NOC_FIRST]);
  endfunction

  task automatic slow_noc_strip(int tile, bit size4k, int count, int latency, inout string misses);
    sdm_builder b;
    string shape;
    longint spread;
    int blocks;
    real value;
    shape = $sformatf("strip of %0d x %0d bytes, NoC at %0d cycles", count, size4k ? 4104 : 520, latency);
    phase_name = {"noc latency rate, ", shape};
    knobs[tile].noc_in_latency = latency;
    measure_start(tile);
    b = new(tile, 6'd20, DIR_N2H, ACT_STRIP, size4k, count);
    b.fill(512);
    issue(b.finish_single(1));
    wait_idle();
    if (fail_count != 0)
      return;

    spread = slow_noc_spread(tile, blocks);
    value = blocks > 0 ? real'(spread) / real'(blocks) : 0.0;
    $display("tile %0d noc latency rate, %s: %0.3f cycles per block over %0d blocks", tile, shape, value, blocks);
    if (blocks == 0 || spread != longint'(blocks) * b.c.beats_per_block())
      misses = {misses, $sformatf("; %s at %0.3f", shape, value)};
  endtask

  // Every tile of the engine at once, each NoC returning in order, with host, NoC and descriptor
  // times drawn per request. The figure is that of the slowest tile.
  task automatic slow_noc_every_tile(inout string misses);
    sdm_knobs saved [8];
    string shape;
    longint spread [8];
    int blocks [8];
    int worst;
    real value;
    shape = $sformatf("strip of %0d x 520 bytes on every tile, host and NoC at 20 to 150 cycles",
                      SLOW_NOC_TILE_BLOCKS);
    phase_name = {"noc latency rate, ", shape};
    for (int t = 0; t < tile_count; t++) begin
      saved[t] = knobs[t];
      knobs_fast(t);
      knobs[t].rdat_latency_min = 20;
      knobs[t].rdat_latency_max = 150;
      knobs[t].noc_in_latency = 20;
      knobs[t].noc_in_latency_max = 150;
    end
    desc_shuffle = 1;
    desc_latency_min = 10;
    desc_latency_max = 100;

    for (int t = 0; t < tile_count; t++) begin
      sdm_builder b;
      measure_start(t);
      b = new(t, 6'd21, DIR_N2H, ACT_STRIP, 0, SLOW_NOC_TILE_BLOCKS);
      b.fill(512);
      issue(b.finish_single(1));
    end
    wait_idle();
    for (int t = 0; t < tile_count; t++)
      knobs[t] = saved[t];
    if (fail_count != 0)
      return;

    worst = 0;
    for (int t = 0; t < tile_count; t++) begin
      spread[t] = slow_noc_spread(t, blocks[t]);
      if (blocks[t] == 0 || spread[t] * blocks[worst] > spread[worst] * blocks[t])
        worst = t;
    end
    value = blocks[worst] > 0 ? real'(spread[worst]) / real'(blocks[worst]) : 0.0;
    $display("noc latency rate, %s: %0.2f cycles per block on tile %0d, the slowest, over %0d blocks",
             shape, value, worst, blocks[worst]);
    if (blocks[worst] == 0 || spread[worst] != longint'(blocks[worst]) * 33)
      misses = {misses, $sformatf("; %s at %0.2f on tile %0d", shape, value, worst)};
  endtask

  task automatic test_noc_latency_rate(int tile);
    string misses;
    mixed_rate_setup(tile);
    misses = "";
    slow_noc_strip(tile, 0, SLOW_NOC_BLOCKS, 140, misses);
    slow_noc_strip(tile, 0, SLOW_NOC_BLOCKS, 160, misses);
    slow_noc_strip(tile, 0, SLOW_NOC_BLOCKS, 180, misses);
    slow_noc_strip(tile, 0, SLOW_NOC_BLOCKS, 200, misses);
    slow_noc_strip(tile, 0, SLOW_NOC_BLOCKS, 300, misses);
    slow_noc_strip(tile, 0, SLOW_NOC_BLOCKS, 420, misses);
    slow_noc_strip(tile, 1, SLOW_NOC_BLOCKS_4K, 200, misses);
    slow_noc_strip(tile, 1, SLOW_NOC_BLOCKS_4K, 240, misses);
    mixed_rate(tile, MIXED_ALTERNATE, 8, 8, 150, 150, misses);

    // Command boundaries
    knobs[tile].noc_in_latency = SLOW_NOC_BOUNDARY_LATENCY;
    noc_to_host_rate(tile, ACT_STRIP, 0, 8, 10, misses);
    noc_to_host_rate(tile, ACT_STRIP, 0, 1, 20, misses);
    for (int latency = 160; latency <= 200; latency += 40) begin
      knobs[tile].noc_in_latency = latency;
      noc_to_host_rate(tile, ACT_STRIP, 0, 1, 20, misses);
    end

    // The every-tile phase leaves the descriptor source shuffled, so it comes last.
    if (tile_count == 8)
      slow_noc_every_tile(misses);
    rate_verdict(tile, "noc to host below full rate with NoC returns up to 200 cycles, 33 cycles per block of 520 bytes and 257 of 4104",
                 misses);
  endtask

  // Command boundaries on a NoC slower than SLOW_NOC_BOUNDARY_LATENCY, outside sign-off. The
  // one-block shapes also run in noc_latency_rate.
  task automatic test_slow_noc_open(int tile);
    string misses;
    mixed_rate_setup(tile);
    misses = "";
    for (int latency = 160; latency <= 200; latency += 40) begin
      knobs[tile].noc_in_latency = latency;
      noc_to_host_rate(tile, ACT_STRIP, 0, 8, 10, misses);
      noc_to_host_rate(tile, ACT_STRIP, 0, 1, 20, misses);
      noc_to_host_rate(tile, ACT_STRIP, 1, 2, 8, misses);
    end
    rate_verdict(tile, "noc to host across command boundaries on a slow NoC is below full rate, 33 cycles per block of 520 bytes and 257 of 4104",
                 misses);
  endtask

  // NOC-TO-HOST RATE ACROSS BOUNDARIES
  // Back-to-back commands of eight blocks as in the rate across commands, on the neighbours that
  // mixed_rate_setup leaves, with spans of other sizes and a slower NoC.
  localparam int BOUNDARY_COMMANDS = 24;
  localparam int BOUNDARY_BLOCKS = 8;

  task automatic boundary_rate(int tile, bit [1:0] action, int span, int latency, inout string misses);
    sdm_command list [$];
    string shape;
    shape = action == ACT_PASS ? "pass" : "strip";
    shape = $sformatf("%s commands of %0d x 520 bytes on %0d-byte spans, NoC at %0d cycles",
                      shape, BOUNDARY_BLOCKS, span, latency);
    phase_name = {"boundary rate, ", shape};
    knobs[tile].noc_in_latency = latency;
    for (int i = 0; i < BOUNDARY_COMMANDS; i++) begin
      sdm_builder b;
      b = new(tile, 6'(i), DIR_N2H, action, 0, BOUNDARY_BLOCKS);
      b.fill_long_tail(span);
      list.push_back(b.finish_single(1));
      issue(list[i]);
    end
    command_rate(tile, shape, list, misses);
  endtask

  task automatic test_boundary_rate(int tile);
    string misses;
    mixed_rate_setup(tile);
    misses = "";
    boundary_rate(tile, ACT_PASS, 512, 150, misses);
    boundary_rate(tile, ACT_STRIP, 256, 80, misses);
    boundary_rate(tile, ACT_STRIP, 256, 100, misses);
    boundary_rate(tile, ACT_STRIP, 256, 150, misses);
    rate_verdict(tile, "noc to host across command boundaries is below full rate, 33 cycles per block of 520 bytes",
                 misses);
  endtask

  // NOC-TO-HOST RATE ACROSS SHORT COMMANDS
  // NoC-to-host commands of one to eight blocks on spans of 256 bytes or more, queued on
  // contexts 0 to 59 with the neighbours of the mixed directions rate. The rate is taken as
  // there, from the first host_wdat beat of context 4 to that of context 58.
  task automatic short_boundary_rate(int tile, bit [1:0] action, int blocks_min, int blocks_max, int span,
                                     int latency, inout string misses);
    sdm_command list [$];
    string shape;
    longint spread;
    longint worst;
    int late;
    int blocks;
    real value;

    shape = action == ACT_PASS ? "pass" : "strip";
    if (blocks_min == blocks_max)
      shape = $sformatf("%s commands of %0d x 520 bytes", shape, blocks_min);
    else
      shape = $sformatf("%s commands of %0d to %0d x 520 bytes", shape, blocks_min, blocks_max);
    shape = $sformatf("%s on %0d-byte spans, NoC at %0d cycles", shape, span, latency);
    phase_name = {"short boundary rate, ", shape};
    knobs[tile].noc_in_latency = latency;

    for (int i = 0; i < MIXED_COMMANDS; i++) begin
      sdm_builder b;
      int count;
      count = rand_range(blocks_min, blocks_max);
      b = new(tile, 6'(i), DIR_N2H, action, 0, count);
      b.fill_long_tail(span);
      list.push_back(b.finish_single(1));
      issue(list[i]);
    end
    wait_idle();
    if (fail_count != 0)
      return;

    // Boundaries over full rate
    worst = 0;
    late = 0;
    blocks = 0;
    for (int i = MIXED_FIRST; i < MIXED_LAST; i++) begin
      longint over;
      over = longint'(list[i + 1].first_out_cycle) - longint'(list[i].first_out_cycle) -
             longint'(list[i].count) * list[i].beats_per_block();
      if (over > 0)
        late++;
      if (over > worst)
        worst = over;
      blocks += int'(list[i].count);
    end
    spread = longint'(list[MIXED_LAST].first_out_cycle) - longint'(list[MIXED_FIRST].first_out_cycle);
    value = real'(spread) / real'(blocks);
    $display("tile %0d short boundary rate, %s: %0.3f cycles per block over %0d blocks, %0d of %0d boundaries over full rate, by at most %0d cycles",
             tile, shape, value, blocks, late, MIXED_LAST - MIXED_FIRST, worst);
    if (spread != longint'(blocks) * list[0].beats_per_block())
      misses = {misses, $sformatf("; %s at %0.3f", shape, value)};
  endtask

  // The eight-block shapes come last as controls.
  task automatic test_short_boundary_rate(int tile);
    string misses;
    mixed_rate_setup(tile);
    misses = "";
    for (int latency = 110; latency <= SLOW_NOC_BOUNDARY_LATENCY; latency += 10)
      short_boundary_rate(tile, ACT_STRIP, 1, 1, 256, latency, misses);
    short_boundary_rate(tile, ACT_PASS, 2, 2, 256, SLOW_NOC_BOUNDARY_LATENCY, misses);
    short_boundary_rate(tile, ACT_STRIP, 1, 8, 256, SLOW_NOC_BOUNDARY_LATENCY, misses);
    short_boundary_rate(tile, ACT_STRIP, 8, 8, 256, SLOW_NOC_BOUNDARY_LATENCY, misses);
    short_boundary_rate(tile, ACT_PASS, 8, 8, 512, SLOW_NOC_BOUNDARY_LATENCY, misses);
    rate_verdict(tile, "noc to host across boundaries of short commands is below full rate, 33 cycles per block of 520 bytes",
                 misses);
  endtask

  // HOST READS
  task automatic test_host_reads(int tile);
    sdm_builder b;
    sdm_command c;
    int intervals;
    real value;
    phase_name = "host reads";
    knobs_fast(tile);
    knobs[tile].rdat_gather = 6;
    knobs[tile].rdat_latency_min = 1;
    knobs[tile].rdat_latency_max = 30;

    for (int order = 0; order < 2; order++) begin
      knobs[tile].rdat_shuffle = (order == 0);
      b = new(tile, 6'(20 + 3 * order), DIR_H2N, ACT_INSERT, 0, 4);
      for (int i = 0; i < 6; i++) begin
        b.data(48);
        b.data(16);
        b.data(37, 1);
        b.data(1, 1);
        b.skip_to_page_end(16 * rand_range(1, 3));
        b.data(80);
        b.skip_to_page_end(rand_range(1, 40));
        b.data(99, 1);
      end
      b.fill(16);
      issue(b.finish(7));

      b = new(tile, 6'(21 + 3 * order), DIR_H2N, ACT_PASS, 1, 1);
      b.skip_to_page_end(8);
      b.data(24, 1);
      b.data(15, 1);
      b.fill(333, 1);
      issue(b.finish(5));

      b = new(tile, 6'(22 + 3 * order), DIR_H2N, ACT_INSERT, 1, 1);
      b.skip_to_page_end(4080);
      b.data(4096);
      issue(b.finish(2));
      wait_idle();
    end

    phase_name = "272-byte spans";
    knobs_fast(tile);
    measure_start(tile);
    b = new(tile, 6'd26, DIR_H2N, ACT_INSERT, 0, 48);
    b.cursor = b.cursor + 64'h40;
    b.fill(272);
    issue(b.finish(16));
    wait_idle();
    value = measure_result(tile, 6, intervals);
    $display("tile %0d on 272-byte spans: %0.2f cycles per block over %0d blocks", tile, value, intervals);
    if (value > CYCLES_PER_BLOCK_LIMIT)
      fail($sformatf("272-byte spans run at %0.2f cycles per block, over %0.1f", value, CYCLES_PER_BLOCK_LIMIT));
  endtask

  // CHUNKS OF ONE CONTEXT
  task automatic test_chunks(int tile);
    sdm_builder b;
    sdm_command a;
    sdm_command other;
    sdm_command again;
    int sizes [3] = '{16, 32, 64};
    phase_name = "chunks";
    knobs_fast(tile);
    knobs[tile].rdat_gather = 12;
    knobs[tile].rdat_latency_min = 2;
    knobs[tile].rdat_latency_max = 6;

    // A-A in both directions, 1-, 2- and 4-beat chunks
    b = new(tile, 6'd5, DIR_H2N, ACT_INSERT, 0, 5);
    for (int i = 0; i < 60; i++)
      b.data(sizes[i % 3]);
    b.fill(64);
    issue(b.finish(12));
    b = new(tile, 6'd6, DIR_H2N, ACT_PASS, 0, 3);
    for (int i = 0; i < 40; i++)
      b.data(sizes[(i / 2) % 3]);
    b.fill(16);
    issue(b.finish(40));
    b = new(tile, 6'd7, DIR_N2H, ACT_STRIP, 0, 5);
    for (int i = 0; i < 60; i++)
      b.data(sizes[i % 3]);
    b.fill(32);
    issue(b.finish(9));
    b = new(tile, 6'd8, DIR_N2H, ACT_PASS, 0, 2);
    for (int i = 0; i < 20; i++)
      b.data(sizes[2 - i % 3], 1);
    b.fill(64);
    issue(b.finish(30));
    wait_idle();

    // A-B-A, the second A issued as soon as the first completes
    for (int direction = 0; direction < 2; direction++) begin
      bit dir;
      bit [1:0] action;
      dir = 1'(direction);
      action = dir ? ACT_STRIP : ACT_INSERT;
      b = new(tile, 6'd5, dir, action, 0, 1);
      b.fill(32);
      a = b.finish(40);
      b = new(tile, 6'd9, dir, action, 0, 3);
      b.fill(32);
      other = b.finish(10);
      b = new(tile, 6'd5, dir, action, 0, 3);
      for (int i = 0; i < 40; i++)
        b.data(sizes[i % 3]);
      b.fill(16);
      again = b.finish(40);
      issue(a);
      issue(other);
      wait_done(a);
      issue(again);
      wait_idle();
    end

    // A-B-A across directions
    b = new(tile, 6'd5, DIR_H2N, ACT_INSERT, 0, 1);
    b.fill(16);
    a = b.finish(40);
    b = new(tile, 6'd9, DIR_N2H, ACT_STRIP, 0, 2);
    b.fill(64);
    other = b.finish(40);
    b = new(tile, 6'd5, DIR_H2N, ACT_PASS, 0, 1);
    b.fill(32);
    again = b.finish(40);
    issue(a);
    issue(other);
    wait_done(a);
    issue(again);
    wait_idle();
  endtask

  // SGL AND PI ERRORS
  function automatic sdm_command pi_case(int tile, bit [5:0] ctx, bit dir, bit [1:0] action,
                                         int count, int bad [int]);
    sdm_builder b;
    b = new(tile, ctx, dir, action, 0, count);
    b.bad_kind = bad;
    b.fill(256 + 16 * rand_range(0, 8), 1);
    return b.finish(6);
  endfunction

  task automatic test_errors(int tile);
    sdm_builder b;
    sdm_command c;
    int bad [int];
    phase_name = "sgl types and errors";
    knobs_stress(tile);

    // every descriptor type
    b = new(tile, 6'd30, DIR_N2H, ACT_STRIP, 0, 2);
    b.data(300, 1);
    b.bucket(200);
    b.keyed(12, 32'hfeed_0001);
    b.data(0);
    b.bucket(1);
    b.fill(100, 1);
    issue(b.finish(3));
    b = new(tile, 6'd31, DIR_H2N, ACT_INSERT, 0, 2);
    b.keyed(500, 32'h1234_5678, 1);
    b.data(0);
    b.keyed(524, 32'h8765_4321, 1);
    issue(b.finish(2));
    b = new(tile, 6'd32, DIR_N2H, ACT_PASS, 0, 1);
    b.keyed(520, 32'h0bad_cafe, 1);
    issue(b.finish(1));

    // descriptor errors
    b = new(tile, 6'd33, DIR_H2N, ACT_INSERT, 0, 2);
    b.data(512);
    b.bucket(256);
    b.fill(256);
    issue(b.finish(4));
    b = new(tile, 6'd34, DIR_H2N, ACT_INSERT, 0, 2);
    b.c.keyed_ok = 0;
    b.data(700);
    b.keyed(324, 32'h5555_aaaa);
    issue(b.finish(4));
    b = new(tile, 6'd35, DIR_N2H, ACT_STRIP, 0, 2);
    b.c.keyed_ok = 0;
    b.keyed(1024, 32'h5555_aaaa);
    issue(b.finish(4));
    for (int kind = 5; kind <= 15; kind += 10) begin
      b = new(tile, 6'(36 + kind / 10), DIR_N2H, ACT_STRIP, 0, 2);
      b.data(600);
      b.raw({4'(kind), 4'h0, 24'h0, 32'd424, 64'h0});
      issue(b.finish(4));
    end

    // length rules
    b = new(tile, 6'd38, DIR_H2N, ACT_INSERT, 0, 2);
    b.data(1000);
    issue(b.finish(4));
    b = new(tile, 6'd39, DIR_H2N, ACT_PASS, 0, 2);
    b.data(600);
    b.data(600);
    issue(b.finish(4));
    b = new(tile, 6'd40, DIR_N2H, ACT_STRIP, 0, 1);
    b.data(512);
    b.data(16);
    issue(b.finish(4));
    wait_idle();

    // segment rules
    phase_name = "segment errors";
    b = new(tile, 6'd41, DIR_H2N, ACT_INSERT, 0, 2);
    b.data(512);
    b.raw(desc_link(1, b.sgl_base + 64'h1000, 32'd16));
    b.data(512);
    issue(b.finish_single(0));
    b = new(tile, 6'd42, DIR_H2N, ACT_INSERT, 0, 2);
    b.data(512);
    b.raw(desc_link(0, b.sgl_base + 64'h1000, 32'd16));
    issue(b.finish_single(1));
    for (int k = 0; k < 3; k++) begin
      int lengths [3] = '{0, 24, 65552};
      b = new(tile, 6'(43 + k), DIR_N2H, ACT_STRIP, 0, 2);
      b.data(700);
      b.raw(desc_link(1, b.sgl_base + 64'h1000, 32'(lengths[k])));
      issue(b.finish_single(0));
    end
    b = new(tile, 6'd46, DIR_H2N, ACT_INSERT, 0, 2);
    b.data(300);
    b.data(0);
    issue(b.finish_single(0));

    // short SGL ending in a zero-length span
    b = new(tile, 6'd47, DIR_H2N, ACT_INSERT, 0, 2);
    b.data(300);
    b.data(0);
    issue(b.finish_single(1));
    b = new(tile, 6'd48, DIR_N2H, ACT_STRIP, 0, 2);
    b.data(700);
    b.data(0);
    issue(b.finish_single(1));
    wait_idle();

    // PI checks
    phase_name = "pi errors";
    bad.delete();
    bad[1] = 1;
    issue(pi_case(tile, 6'd50, DIR_N2H, ACT_STRIP, 3, bad));
    bad.delete();
    bad[2] = 2;
    c = pi_case(tile, 6'd51, DIR_N2H, ACT_STRIP, 3, bad);
    issue(c);
    bad.delete();
    bad[0] = 3;
    issue(pi_case(tile, 6'd52, DIR_N2H, ACT_PASS, 2, bad));
    bad.delete();
    bad[0] = 4;
    issue(pi_case(tile, 6'd53, DIR_N2H, ACT_STRIP, 2, bad));
    bad.delete();
    bad[1] = 3;
    bad[2] = 1;
    issue(pi_case(tile, 6'd54, DIR_N2H, ACT_STRIP, 3, bad));
    bad.delete();
    bad[1] = 1;
    issue(pi_case(tile, 6'd55, DIR_H2N, ACT_PASS, 2, bad));
    bad.delete();
    bad[0] = 2;
    bad[1] = 3;
    issue(pi_case(tile, 6'd56, DIR_H2N, ACT_PASS, 2, bad));
    bad.delete();
    bad[0] = 4;
    issue(pi_case(tile, 6'd57, DIR_H2N, ACT_PASS, 1, bad));

    // mask hides the application tag, disabled checks
    b = new(tile, 6'd58, DIR_N2H, ACT_STRIP, 0, 2);
    b.c.appmask = 16'h00f0;
    b.c.check_guard = 0;
    b.bad_kind[0] = 1;
    b.bad_kind[1] = 2;
    b.fill(512);
    issue(b.finish(2));
    b = new(tile, 6'd59, DIR_N2H, ACT_STRIP, 0, 2);
    b.c.check_app = 0;
    b.c.check_ref = 0;
    b.bad_kind[0] = 2;
    b.bad_kind[1] = 3;
    b.fill(512);
    issue(b.finish(2));

    // a block with a bad guard and a bad reference tag reports the guard
    b = new(tile, 6'd60, DIR_N2H, ACT_STRIP, 0, 1);
    b.fill(512);
    b.prepare();
    c = b.c;
    begin
      bit [127:0] last_beat;
      last_beat = c.source[32];
      last_beat[7:0] = ~last_beat[7:0];
      last_beat[63:56] = ~last_beat[63:56];
      c.source[32] = last_beat;
    end
    link_segments(c, b.descriptors, 4, b.sgl_base);
    c.predict();
    issue(c);

    // SGL error wins over an earlier PI error
    b = new(tile, 6'd61, DIR_N2H, ACT_STRIP, 0, 3);
    b.bad_kind[0] = 1;
    b.data(1100);
    issue(b.finish(2));
    wait_idle();

    test_completion_order(tile);
    test_full_reorder(tile);
    test_long_segments(tile);
    test_every_tile();
    test_error_after_pull(tile);
  endtask

  // SGL ERROR AFTER THE FIRST PULL
  // A NoC-to-host command of 16 blocks pulls its first eight blocks for one 100-byte span that
  // crosses a 4 KB boundary, and its walk then stops on an SGL error. The spans already sent need
  // no second pull, and the command must complete after the span's two writes. In the 4104-byte
  // form the first span crosses a 4 KB boundary, so three writes wait on a held host_wreq_ready
  // while the tile pulls. A good command follows each case on the tile.
  localparam int PULL_ERROR_WREQ_HOLD = 100;

  function automatic sdm_command error_after_pull(int tile, bit [5:0] ctx, bit [1:0] action, int kind,
                                                  int distance);
    sdm_builder b;
    sdm_command c;
    b = new(tile, ctx, DIR_N2H, action, 0, 16);
    b.skip_to_page_end(distance);
    b.data(100);
    case (kind)
      0: b.raw({4'd9, 4'h0, 24'h0, 32'd16, 64'h0});
      2: begin
        b.c.keyed_ok = 0;
        b.keyed(64, 32'h7e57_0000 + 32'(ctx));
      end
      default: b.data(int'(b.c.host_length()) - 100 + 16);
    endcase
    c = b.finish_single(1);
    if (c.exp_status != partial_status(kind, DIR_N2H) || c.exp_first != 0 || c.exp_wreq.size() != 2)
      fail($sformatf("tile %0d %s: the prediction gives status %0d first %0d and %0d writes, the interface %0d, 0 and 2",
                     tile, c.describe(), c.exp_status, c.exp_first, c.exp_wreq.size(),
                     partial_status(kind, DIR_N2H)));
    return c;
  endfunction

  task automatic test_error_after_pull(int tile);
    sdm_builder b;
    sdm_command c;
    int kinds [3] = '{0, 2, 4};
    int context_number;
    phase_name = "sgl error after the first pull";
    knobs_fast(tile);
    desc_shuffle = 0;
    desc_latency_min = RATE_DESC_LATENCY;
    desc_latency_max = RATE_DESC_LATENCY;
    context_number = 0;

    // 16 blocks of 520 bytes
    for (int pass = 0; pass < 2; pass++)
      foreach (kinds[k]) begin
        bit [1:0] action;
        action = pass ? ACT_PASS : ACT_STRIP;
        issue(error_after_pull(tile, 6'(context_number), action, kinds[k], 16 + 32 * k));
        issue(partial_next(tile, 6'(context_number + 1), DIR_N2H, action, 0));
        context_number += 2;
        wait_idle();
      end

    // three blocks of 4104 bytes behind a held host_wreq_ready
    b = new(tile, 6'(context_number), DIR_N2H, ACT_STRIP, 1, 3);
    b.c.keyed_ok = 0;
    b.skip_to_page_end(496);
    b.data(1000);
    b.bucket(640);
    b.data(1000);
    b.keyed(1000, 32'h7e57_ffff);
    c = b.finish_single(1);
    if (c.exp_status != ST_SGL_KEY_NOT_ALLOWED || c.exp_first != 0)
      fail($sformatf("tile %0d %s: the prediction gives status %0d first %0d, the interface %0d and 0",
                     tile, c.describe(), c.exp_status, c.exp_first, ST_SGL_KEY_NOT_ALLOWED));
    knobs[tile].wreq_ready = 0;
    issue(c);
    issue(partial_next(tile, 6'(context_number + 1), DIR_N2H, ACT_STRIP, 1));
    while (c.cmd_cycle == 0 && fail_count == 0)
      @(tick);
    cycles(PULL_ERROR_WREQ_HOLD);
    knobs[tile].wreq_ready = 100;
    wait_idle();
    desc_shuffle = 1;
    desc_latency_min = 2;
    knobs_fast(tile);
  endtask

  // EVERY TILE
  // The engine's tiles are separate instances, so these phases run on all of them at once.
  task automatic test_every_tile();
    test_queued_pulls();
    test_prefetch_slots();
    test_prefetch_three_parts();
    test_error_prefetch();
    test_segment_errors();
    test_partial_blocks();
    test_pi_errors();
    test_held_last_beat();
    test_start_on_pop();
    test_link_at_close();
    test_link_after_close();
  endtask

  // PARTIAL BLOCKS
  // A walk that stops on an SGL error moves the spans before the descriptor in error. In a
  // host-to-NoC command the block that the error cuts reaches noc_out only if the tile had
  // started it, and then as a whole block with zero bytes in place of the missing ones. In a
  // NoC-to-host command only the spans before the error are written. Each case is followed on
  // its tile by a good command of the same kind, whose first block must not take bytes left over
  // from the case.
  localparam int PARTIAL_KINDS = 6;

  // Status of an error kind: 0 bad type, 1 bit bucket in a write (a bad type in a read), 2 key not
  // allowed, 3 link inside a last segment, 4 span past the host-side length, 5 spans that end short.
  function automatic bit [3:0] partial_status(int kind, bit dir);
    case (kind)
      0: return ST_SGL_BAD_TYPE;
      1: return dir == DIR_H2N ? ST_SGL_BIT_BUCKET : ST_SGL_BAD_TYPE;
      2: return ST_SGL_KEY_NOT_ALLOWED;
      3: return ST_SGL_BAD_SEGMENT;
      default: return ST_SGL_LENGTH_MISMATCH;
    endcase
  endfunction

  // The command has one or two blocks more than its spans fill, so every kind applies at its
  // place in the walk.
  function automatic sdm_command partial_case(int tile, bit [5:0] ctx, bit dir, bit [1:0] action,
                                              bit size4k, int spans, int size, bit unaligned, int kind);
    sdm_builder b;
    sdm_command c;
    int host_block;
    int moved;
    int count;
    bit chained;
    host_block = action == ACT_PASS ? (size4k ? 4104 : 520) : (size4k ? 4096 : 512);
    moved = spans * size;
    count = moved / host_block + 1 + (spans + kind) % 2;
    b = new(tile, ctx, dir, action, size4k, count);
    for (int i = 0; i < spans; i++)
      b.data(size, unaligned);
    chained = (kind != 3 && kind != 5 && spans % 3 == 0);
    case (kind)
      0: b.raw({4'(5 + (spans + size) % 11), 4'h0, 24'h0, 32'(size), 64'h0});
      1: begin
        if (dir == DIR_H2N)
          b.bucket(size);
        else
          b.raw({4'd9, 4'h0, 24'h0, 32'(size), 64'h0});
      end
      2: begin
        b.c.keyed_ok = 0;
        b.keyed(size, 32'hc0de_0000 + 32'(spans));
      end
      3: begin
        b.raw(desc_link(1, b.sgl_base + 64'h10000, 32'd16));
        b.data(size);
      end
      4: b.data(count * host_block - moved + 1 + size % 64, unaligned);
      default: ;
    endcase
    c = chained ? b.finish(7 + spans % 5) : b.finish_single(1);

    // The interface gives the status, and the first block in error as the bytes moved over the
    // host-side block size.
    if (c.exp_status != partial_status(kind, dir) || c.exp_first != 16'(moved / host_block))
      fail($sformatf("tile %0d partial case of %0d spans of %0d bytes, kind %0d: the prediction gives status %0d first %0d, the interface %0d and %0d",
                     tile, spans, size, kind, c.exp_status, c.exp_first, partial_status(kind, dir), moved / host_block));
    if (dir == DIR_H2N && c.exp_noc.size() != moved / host_block * c.beats_per_block())
      fail($sformatf("tile %0d partial case of %0d spans of %0d bytes: %0d noc_out beats predicted for %0d whole blocks",
                     tile, spans, size, c.exp_noc.size(), moved / host_block));
    if (dir == DIR_H2N && c.exp_fill.size() != (moved % host_block != 0 ? c.beats_per_block() : 0))
      fail($sformatf("tile %0d partial case of %0d spans of %0d bytes: %0d beats predicted for the cut block",
                     tile, spans, size, c.exp_fill.size()));
    return c;
  endfunction

  function automatic sdm_command partial_next(int tile, bit [5:0] ctx, bit dir, bit [1:0] action, bit size4k);
    sdm_builder b;
    b = new(tile, ctx, dir, action, size4k, size4k ? 1 : 2);
    b.fill(size4k ? 1000 : 200, 1);
    return b.finish(6);
  endfunction

  typedef struct {
    bit dir;
    bit [1:0] action;
    bit size4k;
    int spans;
    int size;
    bit unaligned;
    int kind;                     // -1 to take every kind in turn
  } partial_t;

  task automatic test_partial_blocks();
    partial_t cases [$];
    int around [9] = '{8, 15, 17, 23, 24, 25, 31, 32, 33};
    int early [8][3] = '{'{5, 100, 1}, '{1, 511, 0}, '{3, 170, 1}, '{2, 260, 0}, '{7, 72, 1}, '{1, 496, 0},
                         '{3, 344, 1}, '{1, 1000, 1}};
    int short_spans [5][3] = '{'{24, 17, 0}, '{30, 15, 1}, '{20, 21, 1}, '{40, 11, 0}, '{57, 16, 0}};
    int spans_4k [4] = '{8, 15, 16, 17};
    int near_end [3] = '{255, 256, 257};
    int read_spans [4] = '{15, 24, 32, 33};
    int held [3][3] = '{'{32, 16, 0}, '{40, 13, 1}, '{24, 17, 0}};
    int next_context [8];
    int fills_before [8];
    int drops_before [8];
    int turn;

    // 512-byte blocks on 16-byte spans: bad type, then every other kind
    foreach (around[i])
      cases.push_back('{DIR_H2N, ACT_INSERT, 0, around[i], 16, 0, 0});
    foreach (around[i])
      cases.push_back('{DIR_H2N, ACT_INSERT, 0, around[i], 16, 0, 1 + i % (PARTIAL_KINDS - 1)});
    foreach (around[i])
      cases.push_back('{DIR_H2N, ACT_PASS, 0, around[i], 16, 0, -1});

    // spans of other sizes that end a block early
    foreach (early[i]) begin
      cases.push_back('{DIR_H2N, ACT_INSERT, 0, early[i][0], early[i][1], early[i][2], -1});
      cases.push_back('{DIR_H2N, ACT_PASS, 0, early[i][0], early[i][1], early[i][2], -1});
    end

    // More spans than the datapath queues records, so the cut block starts, and a cut that is
    // not on a beat boundary, so its first fill beat still carries bytes
    foreach (short_spans[i]) begin
      cases.push_back('{DIR_H2N, ACT_INSERT, 0, short_spans[i][0], short_spans[i][1], short_spans[i][2], -1});
      cases.push_back('{DIR_H2N, ACT_PASS, 0, short_spans[i][0], short_spans[i][1], short_spans[i][2], -1});
    end

    // 4096-byte blocks
    foreach (spans_4k[i])
      cases.push_back('{DIR_H2N, ACT_INSERT, 1, spans_4k[i], 256, 0, 0});
    foreach (near_end[i]) begin
      cases.push_back('{DIR_H2N, ACT_INSERT, 1, near_end[i], 16, 0, -1});
      cases.push_back('{DIR_H2N, ACT_PASS, 1, near_end[i] + 1, 16, 0, -1});
    end
    cases.push_back('{DIR_H2N, ACT_PASS, 1, 4, 1000, 1, -1});
    cases.push_back('{DIR_H2N, ACT_PASS, 1, 5, 1000, 1, -1});

    // NoC to host
    foreach (read_spans[i]) begin
      cases.push_back('{DIR_N2H, ACT_STRIP, 0, read_spans[i], 16, 0, -1});
      cases.push_back('{DIR_N2H, ACT_PASS, 0, read_spans[i], 16, 0, -1});
    end
    foreach (spans_4k[i])
      cases.push_back('{DIR_N2H, ACT_STRIP, 1, spans_4k[i], 256, 1, -1});
    cases.push_back('{DIR_N2H, ACT_STRIP, 0, 3, 170, 1, -1});

    // The second pass repeats the 512-byte cases on stressed neighbours, with the kinds moved on.
    for (int pass = 0; pass < 2; pass++) begin
      phase_name = pass == 0 ? "partial blocks after an sgl error"
                             : "partial blocks after an sgl error, stressed";
      for (int t = 0; t < tile_count; t++) begin
        if (pass == 0)
          knobs_fast(t);
        else
          knobs_stress(t);
        next_context[t] = 0;
        fills_before[t] = boards[t].fills_seen;
        drops_before[t] = boards[t].drops_seen;
      end
      turn = pass;
      foreach (cases[i]) begin
        int kind;
        if (pass == 1 && cases[i].size4k)
          continue;
        kind = cases[i].kind;
        if (kind < 0) begin
          kind = turn % PARTIAL_KINDS;
          turn++;
        end
        for (int t = 0; t < tile_count; t++) begin
          issue(partial_case(t, 6'(next_context[t]), cases[i].dir, cases[i].action, cases[i].size4k,
                             cases[i].spans, cases[i].size, cases[i].unaligned, kind));
          issue(partial_next(t, 6'(next_context[t] + 1), cases[i].dir, cases[i].action, cases[i].size4k));
          next_context[t] = (next_context[t] + 2) % 64;
        end
        if (next_context[0] % 16 == 0)
          wait_idle();
      end
      wait_idle();

      // Cut blocks of 24 or more 16-byte spans need more records than the datapath queues, so
      // they start early and are filled, while those of 8 spans wait and are dropped.
      for (int t = 0; t < tile_count; t++) begin
        int filled;
        int dropped;
        filled = boards[t].fills_seen - fills_before[t];
        dropped = boards[t].drops_seen - drops_before[t];
        $display("tile %0d %s: %0d cut blocks filled, %0d dropped", t, phase_name, filled, dropped);
        if (filled == 0 || dropped == 0)
          fail($sformatf("tile %0d saw %0d filled and %0d dropped cut blocks, where both must occur",
                         t, filled, dropped));
      end
    end

    // HELD NOC OUTPUT
    // The port stops for a while at one beat of every block, so the planning of a block's last
    // beats stalls while the walk reaches the error. Spans that end on a block boundary must
    // then still close a whole block, and the first beat of a fill must still carry the bytes
    // left over.
    phase_name = "partial blocks after an sgl error, noc_out held";
    for (int t = 0; t < tile_count; t++) begin
      fills_before[t] = boards[t].fills_seen;
      drops_before[t] = boards[t].drops_seen;
    end
    // Spans that end short make the end known with the last span, the other kinds one
    // descriptor later.
    for (int beat = 16; beat < 32; beat++) begin
      foreach (held[i])
        for (int late = 0; late < 2; late++)
          for (int t = 0; t < tile_count; t++) begin
            knobs_fast(t);
            knobs[t].noc_out_pause_beat = beat;
            knobs[t].noc_out_pause_cycles = 80;
            issue(partial_case(t, 6'(4 * i + 2 * late), DIR_H2N, i == 1 ? ACT_PASS : ACT_INSERT, 0,
                               held[i][0], held[i][1], held[i][2], late ? (beat + i) % 5 : 5));
            issue(partial_next(t, 6'(4 * i + 2 * late + 1), DIR_H2N, i == 1 ? ACT_PASS : ACT_INSERT, 0));
          end
      wait_idle();
    end
    for (int t = 0; t < tile_count; t++) begin
      knobs_fast(t);
      $display("tile %0d %s: %0d cut blocks filled, %0d dropped", t, phase_name,
               boards[t].fills_seen - fills_before[t], boards[t].drops_seen - drops_before[t]);
    end
  endtask

  // A nine-block command pulls twice. Behind three short commands on a held noc_in, its second
  // pull is the fourth that waits for data, and on a held noc_out both of its pulls wait behind
  // the requests of the short commands. Host-to-NoC commands go first, and a pull into the last
  // free slots behind a held host_wdat comes last.
  localparam int REORDER_SLOTS = 512;
  localparam int HELD_PULL_BLOCKS = REORDER_SLOTS / 33 - 1;
  localparam int HELD_PULL_CYCLES = 600;
  localparam int HELD_READ_COMMANDS = 8;
  localparam int HELD_READ_CYCLES = 400;

  task automatic test_queued_pulls();
    sdm_builder b;
    sdm_command behind [8];
    sdm_command held_reads [8][HELD_READ_COMMANDS];

    // Host-to-NoC commands of one to four blocks queue on a held noc_out, so the datapath holds
    // the totals of three commands when the first leaves.
    phase_name = "host-to-noc commands queued on a held noc_out";
    for (int t = 0; t < tile_count; t++) begin
      knobs_fast(t);
      knobs[t].noc_out_hold = 1;
      for (int i = 0; i < 4; i++) begin
        b = new(t, 6'(16 + i), DIR_H2N, i % 2 ? ACT_PASS : ACT_INSERT, 0, i + 1);
        b.fill(256 + 32 * i, i == 3);
        issue(b.finish(8));
      end
    end
    watchdog_hold = 1;
    cycles(300);
    for (int t = 0; t < tile_count; t++)
      knobs[t].noc_out_hold = 0;
    watchdog_hold = 0;
    wait_idle();

    // Eight one-block insert commands on a held noc_out. The sequencer keeps the totals of six
    // host-to-NoC commands, and a host read waits only while eight command ends are queued, so
    // the seventh command's read goes out while its end waits for a total, and the eighth
    // command waits behind that end (specification, NoC pull).
    phase_name = "host reads behind six host-to-noc ends on a held noc_out";
    for (int t = 0; t < tile_count; t++) begin
      knobs_fast(t);
      knobs[t].noc_out_hold = 1;
      for (int i = 0; i < HELD_READ_COMMANDS; i++) begin
        b = new(t, 6'(32 + i), DIR_H2N, ACT_INSERT, 0, 1);
        b.fill(512);
        held_reads[t][i] = b.finish_single(1);
        issue(held_reads[t][i]);
      end
    end
    watchdog_hold = 1;
    cycles(HELD_READ_CYCLES);
    for (int t = 0; t < tile_count; t++) begin
      int reads;
      reads = 0;
      for (int i = 0; i < HELD_READ_COMMANDS; i++)
        reads += int'(held_reads[t][i].read_cycle != 0);
      if (reads != HELD_READ_COMMANDS - 1)
        fail($sformatf("tile %0d issued the host reads of %0d of %0d one-block insert commands on a held noc_out, against %0d",
                       t, reads, HELD_READ_COMMANDS, HELD_READ_COMMANDS - 1));
      knobs[t].noc_out_hold = 0;
    end
    watchdog_hold = 0;
    wait_idle();

    for (int side = 0; side < 2; side++) begin
      phase_name = side == 0 ? "pulls queued on a held noc_in" : "pulls queued on a held noc_out";
      for (int t = 0; t < tile_count; t++) begin
        knobs_fast(t);
        knobs[t].noc_in_hold = (side == 0);
        knobs[t].noc_out_hold = (side == 1);
      end
      watchdog_hold = 1;
      for (int t = 0; t < tile_count; t++) begin
        for (int i = 0; i < 3; i++) begin
          b = new(t, 6'(10 + i), DIR_N2H, ACT_STRIP, 0, 1);
          b.fill(512);
          issue(b.finish(4));
        end
        b = new(t, 6'd13, DIR_N2H, ACT_STRIP, 0, 9);
        b.fill(4096);
        issue(b.finish(4));
        for (int i = 0; i < 2; i++) begin
          b = new(t, 6'(14 + i), DIR_N2H, ACT_STRIP, 0, 1);
          b.fill(512);
          issue(b.finish(4));
        end
      end
      cycles(300);
      for (int t = 0; t < tile_count; t++) begin
        knobs[t].noc_in_hold = 0;
        knobs[t].noc_out_hold = 0;
      end
      watchdog_hold = 0;
      wait_idle();
    end

    // PULL INTO THE LAST FREE SLOTS
    // While host_wdat is held, the 14 blocks of the first command keep 462 reorder slots, and the
    // datapath frees only the few beats that its stages hold. The 50 slots left take one block,
    // so the one-block command behind must be pulled before host_wdat moves again.
    phase_name = "pull into the last free slots behind a held host_wdat";
    for (int t = 0; t < tile_count; t++) begin
      knobs_fast(t);
      knobs[t].wdat_hold = 1;
      b = new(t, 6'd16, DIR_N2H, ACT_STRIP, 0, HELD_PULL_BLOCKS);
      b.fill(4096);
      issue(b.finish_single(1));
      b = new(t, 6'd17, DIR_N2H, ACT_STRIP, 0, 1);
      b.fill(512);
      behind[t] = b.finish_single(1);
      issue(behind[t]);
    end
    cycles(HELD_PULL_CYCLES);
    for (int t = 0; t < tile_count; t++) begin
      if (behind[t].pulled == 0)
        fail($sformatf("tile %0d did not pull %s behind a held host_wdat, with %0d of the %0d reorder slots free",
                       t, behind[t].describe(), REORDER_SLOTS - 33 * HELD_PULL_BLOCKS, REORDER_SLOTS));
      knobs[t].wdat_hold = 0;
    end
    wait_idle();
  endtask

  // A segment of 19 descriptors links to one of 60 while the next command's first segment has
  // 100, so the prefetch must leave the current command a slot.
  task automatic test_prefetch_slots();
    sdm_builder b;
    phase_name = "prefetch slots";
    for (int t = 0; t < tile_count; t++) begin
      knobs_fast(t);
      b = new(t, 6'd24, DIR_H2N, ACT_INSERT, 0, 10);
      for (int i = 0; i < 78; i++)
        b.data(64);
      b.data(128);
      issue(b.finish_sizes('{19, 60}));
      b = new(t, 6'd25, DIR_N2H, ACT_STRIP, 0, 10);
      for (int i = 0; i < 99; i++)
        b.data(48);
      b.data(368);
      issue(b.finish_sizes('{100}));
      b = new(t, 6'd26, DIR_H2N, ACT_PASS, 0, 4);
      b.fill(65);
      issue(b.finish_sizes('{7, 25}));
    end
    wait_idle();
  endtask

  // A last segment of 80 descriptors holds three slots while a slow descriptor source returns
  // its parts, and the next command must not prefetch into the fourth. One to four one-part
  // commands ahead of it move the slots that it takes.
  task automatic test_prefetch_three_parts();
    sdm_builder b;
    phase_name = "prefetch behind three parts in flight";
    for (int t = 0; t < tile_count; t++)
      knobs_fast(t);
    desc_latency_min = 30;
    desc_latency_max = 40;
    for (int round = 0; round < 4; round++) begin
      for (int t = 0; t < tile_count; t++) begin
        for (int i = 0; i <= round; i++) begin
          b = new(t, 6'(32 + i), DIR_H2N, ACT_INSERT, 0, 1);
          b.fill(512);
          issue(b.finish(4));
        end
        b = new(t, 6'd36, DIR_H2N, ACT_INSERT, 0, 10);
        b.fill(64);
        issue(b.finish(80));
        b = new(t, 6'd37, DIR_N2H, ACT_STRIP, 0, 1);
        b.fill(512);
        issue(b.finish(4));
      end
      wait_idle();
    end
    desc_latency_min = 2;
  endtask

  // A walk that stops on an SGL error closes its generation while the first part of the next
  // command may still be arriving in a prefetch slot, and the part that ends the first segment
  // may arrive in the cycle of the close. The first segment grows by one descriptor every other
  // time, and a spare command after every third pair moves the slot and the generation that the
  // next error meets. The second pass repeats it on stressed neighbours, which moves the first
  // beat of each command against the end of the command ahead.
  task automatic test_error_prefetch();
    sdm_builder b;
    int next_context [8];
    for (int pass = 0; pass < 2; pass++) begin
      phase_name = pass == 0 ? "sgl errors with the next command prefetched"
                             : "sgl errors with the next command prefetched, stressed";
      for (int t = 0; t < tile_count; t++) begin
        if (pass == 0)
          knobs_fast(t);
        else
          knobs_stress(t);
        next_context[t] = 0;
      end
      for (int i = 0; i < 24; i++) begin
        for (int t = 0; t < tile_count; t++) begin
          bit dir;
          bit [1:0] action;
          dir = 1'(i % 2);
          action = dir ? ACT_STRIP : ACT_INSERT;
          b = new(t, 6'(next_context[t]++), dir, action, 0, 2);
          for (int k = 0; k <= i % 3; k++)
            b.data(32 + 48 * ((i + k) % 4), k == 1);
          b.raw({4'(5 + i % 11), 4'h0, 24'h0, 32'd64, 64'h0});
          b.fill(32);
          issue(b.finish(i % 2 == 0 ? 40 : 3 + i / 2));
          for (int k = 0; k < (i % 3 == 2 ? 2 : 1); k++) begin
            b = new(t, 6'(next_context[t]++), dir, action, 0, 1);
            b.fill(32);
            issue(b.finish(12));
          end
        end
      end
      wait_idle();
    end
  endtask

  // Bad links and short segments behind commands of the other direction. A host-to-NoC command
  // that stops inside its first block must drop that block, also when its first beat reaches the
  // block tracker one cycle after the command ahead ends.
  task automatic test_segment_errors();
    sdm_builder b;
    int lengths [3] = '{0, 24, 65552};
    phase_name = "segment errors on every tile";
    for (int t = 0; t < tile_count; t++) begin
      knobs_stress(t);
      for (int k = 0; k < 3; k++) begin
        b = new(t, 6'(43 + k), DIR_N2H, ACT_STRIP, 0, 2);
        b.data(700);
        b.raw(desc_link(1, b.sgl_base + 64'h1000, 32'(lengths[k])));
        issue(b.finish_single(0));
      end
      b = new(t, 6'd46, DIR_H2N, ACT_INSERT, 0, 2);
      b.data(300);
      b.data(0);
      issue(b.finish_single(0));
      b = new(t, 6'd47, DIR_H2N, ACT_INSERT, 0, 2);
      b.data(300);
      b.data(0);
      issue(b.finish_single(1));
      b = new(t, 6'd48, DIR_N2H, ACT_STRIP, 0, 2);
      b.data(700);
      b.data(0);
      issue(b.finish_single(1));
    end
    wait_idle();
  endtask

  // The last write beats of a command wait on a held host_wdat while the next command, a single
  // host beat, reaches the output. Beats are then let through one at a time until only the last
  // one waits, and the next command's end must stay behind it. The first command has an odd and
  // then an even number of beats, so its last beat waits in either entry of the output buffer.
  // The second command's beat is ended by an SGL error, or is the last of a pass block whose
  // other bytes go to a bit bucket.
  task automatic test_held_last_beat();
    sdm_builder b;
    sdm_command first [8];
    bit held [8];
    bit waiting;
    phase_name = "completion behind a held last beat";
    for (int round = 0; round < 8; round++) begin
      int layout;
      bit pass;
      bit error_end;
      layout = round % 4;
      pass = layout < 2;
      error_end = round >= 4;
      for (int t = 0; t < tile_count; t++) begin
        knobs_fast(t);
        held[t] = 0;
        b = new(t, 6'(20 + 2 * layout), DIR_N2H, pass ? ACT_PASS : ACT_STRIP, 0, 1);
        case (layout)
          0: b.data(520);
          1: begin
            b.data(8);
            b.data(8);
            b.data(504);
          end
          2: begin
            b.data(8);
            b.data(504);
          end
          default: b.data(512);
        endcase
        first[t] = b.finish_single(1);
        issue(first[t]);
        if (error_end) begin
          b = new(t, 6'(21 + 2 * layout), DIR_N2H, ACT_STRIP, 0, 1);
          b.data(16);
          b.raw({4'(6 + layout), 4'h0, 24'h0, 32'd16, 64'h0});
        end else begin
          b = new(t, 6'(21 + 2 * layout), DIR_N2H, ACT_PASS, 0, 1);
          b.bucket(504);
          b.data(16);
        end
        issue(b.finish_single(1));
      end
      watchdog_hold = 1;
      do begin
        waiting = 0;
        for (int t = 0; t < tile_count; t++)
          if (!held[t] && first[t].output_left <= 3) begin
            knobs[t].wdat_hold = 1;
            held[t] = 1;
          end else if (!held[t]) begin
            waiting = 1;
          end
        @(tick);
      end while (waiting && fail_count == 0);
      cycles(150);

      // One cycle of ready takes one beat.
      do begin
        waiting = 0;
        for (int t = 0; t < tile_count; t++)
          if (first[t].output_left > 1) begin
            knobs[t].wdat_hold = 0;
            waiting = 1;
          end
        @(tick);
        for (int t = 0; t < tile_count; t++)
          knobs[t].wdat_hold = 1;
        cycles(3);
      end while (waiting && fail_count == 0);
      cycles(100);
      for (int t = 0; t < tile_count; t++)
        knobs[t].wdat_hold = 0;
      watchdog_hold = 0;
      wait_idle();
    end
  endtask

  // Two commands open in the request queue hold back the start of a third until the first
  // leaves. When the second is one descriptor ended by an error, it can leave in the cycle in
  // which the third starts, and the third must still take its own block count. The start of the
  // first command moves by a cycle each round.
  task automatic test_start_on_pop();
    sdm_builder b;
    phase_name = "command start against the pop of the command ahead";
    for (int t = 0; t < tile_count; t++)
      knobs_fast(t);
    for (int round = 0; round < 12; round++) begin
      for (int t = 0; t < tile_count; t++) begin
        b = new(t, 6'd28, round % 2 ? DIR_N2H : DIR_H2N, round % 2 ? ACT_STRIP : ACT_INSERT, 0, 1 + round % 3);
        b.fill(512);
        issue(b.finish(4));
        b = new(t, 6'd29, DIR_H2N, ACT_INSERT, 0, 3);
        b.raw({4'(5 + round), 4'h0, 24'h0, 32'd512, 64'h0});
        issue(b.finish_single(1));
        b = new(t, 6'd30, DIR_N2H, ACT_STRIP, 0, 1 + (round + 1) % 2);
        b.fill(512);
        issue(b.finish(4));
      end
      wait_idle();
      cycles(round);
    end
  endtask

  // An SGL error closes a command while the part that ends its first segment, with a link, is
  // still arriving, and the link must not be followed. The error comes after 4, 8 or 12 spans,
  // the second part grows by one descriptor each time, and the descriptor source interleaves
  // the two parts, so some link arrives in the cycle of the close. A link decoded in that cycle
  // would only load fetch fields that the next load of its generation rewrites, and hold back
  // a prefetch by one cycle, which the next phase times.
  task automatic test_link_at_close();
    sdm_builder b;
    phase_name = "link arriving at the close of its command";
    for (int t = 0; t < tile_count; t++)
      knobs_fast(t);
    desc_interleave = 30;
    desc_gap = 10;
    for (int lead = 4; lead <= 12; lead += 4)
      for (int size = 1; size <= 31; size++) begin
        for (int t = 0; t < tile_count; t++) begin
          b = new(t, 6'(size), DIR_H2N, ACT_INSERT, 0, 2);
          for (int i = 0; i < lead; i++)
            b.data(16);
          b.raw({4'(5 + size % 11), 4'h0, 24'h0, 32'd16, 64'h0});
          while (b.descriptors.size() < 31 + size)
            b.data(16);
          b.raw(desc_link(1, b.sgl_base + 64'h1000, 32'd16));
          issue(b.finish_single(0));
        end
        if (size % 8 == 0)
          wait_idle();
      end
    wait_idle();
  endtask

  // LINK AFTER THE CLOSE
  // A command ends on an SGL error after eight spans, and the source holds back the link that
  // ends its only part. A link that arrives before the close is followed. One that arrives once
  // the command has closed is not, so it must not delay the first fetch of the next command.
  // Each tile first searches for the longest hold at which the link is still followed. The next
  // command is then sent so that its first fetch, on time, leaves 0 to 10 cycles after a link
  // held two or three cycles longer, and it must take as many cycles from its command as on an
  // idle tile. A link held one cycle longer is decoded in the cycle before the close and may keep
  // the prefetch back for that cycle, so it is not checked.
  localparam int CLOSE_LEAD_SPANS = 8;
  localparam int CLOSE_HOLD_LIMIT = 40;
  localparam int CLOSE_OFFSET_LAST = 10;

  function automatic sdm_command closing_command(int tile);
    sdm_builder b;
    b = new(tile, 6'd54, DIR_H2N, ACT_INSERT, 0, 1);
    for (int i = 0; i < CLOSE_LEAD_SPANS; i++)
      b.data(16);
    b.raw({4'd9, 4'h0, 24'h0, 32'd16, 64'h0});
    b.raw(desc_link(1, b.sgl_base + 64'h1000, 32'd16));
    return b.finish_single(0);
  endfunction

  function automatic sdm_command following_command(int tile);
    sdm_builder b;
    b = new(tile, 6'd55, DIR_H2N, ACT_INSERT, 0, 1);
    b.data(512);
    return b.finish_single(1);
  endfunction

  // The send delay and the reference latency place the next command's first fetch offset cycles
  // after the link arrives.
  task automatic close_trial(int tile, int hold, bit send_next, int offset, int reference, int send_delay,
                             output sdm_command closing, output sdm_command next);
    longint send_cycle;
    desc_last_hold = hold;
    closing = closing_command(tile);
    next = null;
    issue(closing);
    if (send_next) begin
      while (closing.desc_cycle == 0 && fail_count == 0)
        @(tick);
      send_cycle = longint'(closing.desc_cycle) + CLOSE_LEAD_SPANS + 1 + hold + offset - reference - send_delay;
      if (send_cycle < longint'(cycle))
        fail($sformatf("tile %0d: the next command was due at cycle %0d, before the first descriptor of %s",
                       tile, send_cycle, closing.describe()));
      while (longint'(cycle) < send_cycle && fail_count == 0)
        @(tick);
      next = following_command(tile);
      issue(next);
    end
    wait_idle();
    desc_last_hold = 0;
  endtask

  task automatic test_link_after_close();
    sdm_command closing;
    sdm_command next;
    phase_name = "link after the close of its command";
    tcmd_steady = 1;
    for (int t = 0; t < tile_count && fail_count == 0; t++) begin
      int low;
      int high;
      int reference;
      int send_delay;
      int trials;
      longint unsigned sent;
      knobs_fast(t);

      // Longest hold with the link followed
      close_trial(t, 0, 0, 0, 0, 0, closing, next);
      if (closing.fetches < 2)
        fail($sformatf("tile %0d: the link of %s is not followed even without a hold", t, closing.describe()));
      close_trial(t, CLOSE_HOLD_LIMIT, 0, 0, 0, 0, closing, next);
      if (closing.fetches > 1)
        fail($sformatf("tile %0d: the link of %s is followed after a hold of %0d cycles", t, closing.describe(),
                       CLOSE_HOLD_LIMIT));
      low = 0;
      high = CLOSE_HOLD_LIMIT;
      while (high - low > 1 && fail_count == 0) begin
        int middle;
        middle = (low + high) / 2;
        close_trial(t, middle, 0, 0, 0, 0, closing, next);
        if (closing.fetches > 1)
          low = middle;
        else
          high = middle;
      end

      // Reference on the idle tile
      cycles(10);
      next = following_command(t);
      sent = cycle;
      issue(next);
      wait_idle();
      reference = int'(next.fetch_cycle - next.cmd_cycle);
      send_delay = int'(next.cmd_cycle - sent);

      trials = 0;
      for (int hold = low + 2; hold <= low + 3; hold++)
        for (int offset = 0; offset <= CLOSE_OFFSET_LAST && fail_count == 0; offset++) begin
          close_trial(t, hold, 1, offset, reference, send_delay, closing, next);
          trials++;
          if (closing.fetches > 1)
            fail($sformatf("tile %0d: the link of %s held %0d cycles is followed, though the search found none followed past %0d",
                           t, closing.describe(), hold, low));
          else if (next.fetch_cycle == 0 || next.fetch_cycle - next.cmd_cycle != longint'(reference))
            fail($sformatf("tile %0d: the first fetch of %s left %0d cycles after its command, %0d on an idle tile, with the link of the closed command ahead held %0d cycles (%0d past the last one followed)",
                           t, next.describe(), longint'(next.fetch_cycle) - longint'(next.cmd_cycle), reference,
                           hold, hold - low));
        end
      if (fail_count == 0)
        $display("tile %0d: link followed up to a hold of %0d cycles; first fetch of the next command %0d cycles after it, on an idle tile and in %0d trials behind a closed link",
                 t, low, reference, trials);
    end
    tcmd_steady = 0;
  endtask

  // The first block in error is the second or third, so it is not the block that ends the
  // command.
  task automatic test_pi_errors();
    int bad [int];
    phase_name = "pi errors on every tile";
    for (int t = 0; t < tile_count; t++) begin
      knobs_fast(t);
      bad.delete();
      bad[1] = 1;
      issue(pi_case(t, 6'd50, DIR_N2H, ACT_STRIP, 3, bad));
      bad.delete();
      bad[2] = 2;
      bad[3] = 1;
      issue(pi_case(t, 6'd51, DIR_N2H, ACT_PASS, 4, bad));
      bad.delete();
      bad[1] = 3;
      issue(pi_case(t, 6'd52, DIR_H2N, ACT_PASS, 3, bad));
    end
    wait_idle();
  endtask

  // COMPLETION ORDER
  task automatic test_completion_order(int tile);
    sdm_builder b;
    sdm_command c;
    phase_name = "completion order";
    knobs_fast(tile);

    b = new(tile, 6'd62, DIR_H2N, ACT_INSERT, 0, 2);
    b.fill(256);
    c = b.finish(8);
    issue(c);
    while (c.output_left > 3 && fail_count == 0)
      @(tick);
    knobs[tile].noc_out_hold = 1;
    watchdog_hold = 1;
    cycles(400);
    knobs[tile].noc_out_hold = 0;
    watchdog_hold = 0;
    wait_done(c);

    b = new(tile, 6'd63, DIR_N2H, ACT_STRIP, 0, 2);
    b.fill(256);
    c = b.finish(8);
    issue(c);
    while (c.output_left > 2 && fail_count == 0)
      @(tick);
    knobs[tile].wdat_hold = 1;
    watchdog_hold = 1;
    cycles(400);
    knobs[tile].wdat_hold = 0;
    watchdog_hold = 0;
    wait_done(c);
    wait_idle();

    // Short commands finish while the completion side returns no credit, so their
    // completions queue up behind the two that the credits allow.
    phase_name = "completion credits held";
    cpl_hold = 1;
    watchdog_hold = 1;
    for (int i = 0; i < 6; i++) begin
      bit dir;
      dir = 1'(i % 2);
      b = new(tile, 6'(33 + i), dir, dir ? ACT_STRIP : ACT_INSERT, 0, 1);
      b.fill(512);
      issue(b.finish(4));
    end
    cycles(600);
    cpl_hold = 0;
    watchdog_hold = 0;
    wait_idle();
  endtask

  // FULL REORDER BUFFER
  // Held outputs let the returns of a long command fill every reorder slot, and a held NoC
  // leaves the pulls of short commands waiting one behind another. Two 4 KB reads fill the
  // slots, and the reads of 1 to 8 beats behind them each need just the room that is left.
  task automatic test_full_reorder(int tile);
    sdm_builder b;
    phase_name = "full reorder buffer";
    knobs_fast(tile);

    knobs[tile].noc_out_hold = 1;
    watchdog_hold = 1;
    b = new(tile, 6'd18, DIR_H2N, ACT_INSERT, 0, 24);
    b.data(4096);
    b.data(4096);
    for (int i = 0; i < 56; i++)
      b.data(16 * (i % 8 + 1));
    b.fill(16);
    issue(b.finish(16));
    cycles(700);
    knobs[tile].noc_out_hold = 0;
    watchdog_hold = 0;
    wait_idle();

    knobs[tile].wdat_hold = 1;
    watchdog_hold = 1;
    b = new(tile, 6'd19, DIR_N2H, ACT_STRIP, 0, 24);
    b.fill(512);
    issue(b.finish(16));
    cycles(700);
    knobs[tile].wdat_hold = 0;
    watchdog_hold = 0;
    wait_idle();

    knobs[tile].noc_in_hold = 1;
    watchdog_hold = 1;
    for (int i = 0; i < 6; i++) begin
      b = new(tile, 6'(10 + i), DIR_N2H, ACT_STRIP, 0, 1);
      b.fill(512);
      issue(b.finish(4));
    end
    cycles(300);
    knobs[tile].noc_in_hold = 0;
    watchdog_hold = 0;
    wait_idle();
  endtask

  // LONG AND CHAINED SEGMENTS
  // With one walker the token comes back to the walker by the edge at which it could next wait
  // for it, and no descriptor of a command reaches the walker before the command starts. The
  // token's valid flag is low at the walker only after an SGL error, where the walker holds the
  // next descriptor until the close.
  task automatic test_long_segments(int tile);
    sdm_builder b;
    sdm_command first;
    sdm_command second;
    int intervals;
    real value;
    phase_name = "long segments";
    knobs_fast(tile);

    b = new(tile, 6'd24, DIR_H2N, ACT_INSERT, 0, 10);
    for (int i = 0; i < 78; i++)
      b.data(64);
    b.data(128);
    first = b.finish_sizes('{19, 60});
    b = new(tile, 6'd25, DIR_H2N, ACT_INSERT, 0, 10);
    for (int i = 0; i < 99; i++)
      b.data(48);
    b.data(368);
    second = b.finish_sizes('{100});
    issue(first);
    issue(second);
    wait_idle();

    b = new(tile, 6'd26, DIR_N2H, ACT_STRIP, 0, 6);
    for (int i = 0; i < 95; i++)
      b.data(32);
    b.fill(32);
    issue(b.finish_sizes('{40, 8, 48}));
    wait_idle();

    phase_name = "chained segments at full rate";
    measure_start(tile);
    b = new(tile, 6'd27, DIR_H2N, ACT_INSERT, 0, 48);
    b.fill(256);
    issue(b.finish(8));
    wait_idle();
    value = measure_result(tile, 6, intervals);
    $display("tile %0d with a link every 8 descriptors: %0.2f cycles per block over %0d blocks", tile, value, intervals);
    if (value > CYCLES_PER_BLOCK_LIMIT)
      fail($sformatf("chained segments run at %0.2f cycles per block, over %0.1f", value, CYCLES_PER_BLOCK_LIMIT));
  endtask

  // LATENCY
  // Returns the tile's fetch-to-read figure, and checks both port-to-port figures.
  task automatic test_port_latency(int tile, output int fetch_cycles);
    sdm_builder b;
    sdm_command c;
    int cycles_seen;
    phase_name = "latency";
    knobs[tile] = new();
    knobs[tile].rdat_latency_min = 1;
    knobs[tile].rdat_latency_max = 1;
    knobs[tile].noc_in_latency = 1;
    wait_idle();
    cycles(20);

    probe_arm(tile);
    fetch_probe_arm(tile);
    b = new(tile, 6'd3, DIR_H2N, ACT_INSERT, 0, 1);
    b.data(512);
    c = b.finish_single(1);
    issue(c);
    wait_done(c);
    cycles_seen = int'(probe_out[tile] - probe_in[tile]);
    fetch_cycles = int'(fetch_probe_out[tile] - fetch_probe_in[tile]);
    $display("tile %0d host_rdat to noc_out: %0d cycles", tile, cycles_seen);
    if (probe_in[tile] == 0 || probe_out[tile] == 0 || cycles_seen > PORT_LATENCY_LIMIT)
      fail($sformatf("tile %0d host_rdat to noc_out took %0d cycles, limit %0d", tile, cycles_seen,
                     PORT_LATENCY_LIMIT));
    probe_armed[tile] = 0;
    fetch_probe_armed[tile] = 0;
    wait_idle();
    cycles(20);

    probe_arm(tile);
    b = new(tile, 6'd4, DIR_N2H, ACT_STRIP, 0, 1);
    b.data(512);
    c = b.finish_single(1);
    issue(c);
    wait_done(c);
    cycles_seen = int'(probe_out[tile] - probe_in[tile]);
    $display("tile %0d noc_in to host_wdat: %0d cycles", tile, cycles_seen);
    if (probe_in[tile] == 0 || probe_out[tile] == 0 || cycles_seen > PORT_LATENCY_LIMIT)
      fail($sformatf("tile %0d noc_in to host_wdat took %0d cycles, limit %0d", tile, cycles_seen,
                     PORT_LATENCY_LIMIT));
    probe_armed[tile] = 0;
    wait_idle();
  endtask

  // RANDOM TRAFFIC
  task automatic test_random(int commands, int error_percent);
    sdm_command running [8][$];
    bit [5:0] next_ctx [8] = '{default: 0};
    phase_name = "random";
    for (int t = 0; t < tile_count; t++)
      knobs_stress(t);
    for (int i = 0; i < commands; i++) begin
      int t;
      t = rand_range(0, tile_count - 1);
      while (running[t].size() >= 6 && fail_count == 0) begin
        @(tick);
        while (running[t].size() > 0 && running[t][0].done)
          void'(running[t].pop_front());
      end
      running[t].push_back(random_command(t, next_ctx[t], error_percent));
      issue(running[t][$]);
      next_ctx[t] = next_ctx[t] + 6'd1;
      if (chance(10))
        cycles(rand_range(1, 200));
      for (int k = 0; k < tile_count; k++)
        while (running[k].size() > 0 && running[k][0].done)
          void'(running[k].pop_front());
    end
    wait_idle();
  endtask

  // Traffic that a reset may cut at any point.
  task automatic start_traffic(int per_tile);
    for (int t = 0; t < tile_count; t++)
      for (int i = 0; i < per_tile; i++)
        issue(random_command(t, 6'(16 + i), 0));
  endtask

  // The design sees rst_n rise one edge after the sequence releases it, and the count is
  // taken at the edge after that.
  task automatic check_reset_length(int expected);
    cycles(3);
    if (reset_edges != expected)
      fail($sformatf("rst_n was low at %0d rising edges instead of %0d", reset_edges, expected));
  endtask

  // Waits a bounded time for a descriptor fetch that has not fully returned.
  task automatic wait_fetch_open();
    for (int i = 0; i < 1000 && fetches_open == 0 && fail_count == 0; i++)
      @(tick);
    if (fetches_open == 0)
      fail("no descriptor fetch open for the reset to cut");
  endtask

  // A reset that a phase places in traffic must find commands open.
  function automatic void check_cut(string what);
    int open;
    open = issue_queue.size();
    for (int t = 0; t < tile_count; t++)
      open += boards[t].open_cmds.size();
    $display("%s: reset with %0d commands open or queued, %0d descriptor fetches open", what, open, fetches_open);
    if (open == 0)
      fail("the reset found no traffic to cut");
  endfunction

  task automatic test_reset(int minimum);
    sdm_command present;
    int length;
    phase_name = "reset at power-up";
    check_reset_length(minimum);

    // The reset cuts a descriptor fetch, whose descriptors must not reach the commands after it.
    phase_name = "reset in traffic";
    for (int t = 0; t < tile_count; t++)
      knobs_stress(t);
    start_traffic(3);
    cycles(rand_range(0, 60));
    wait_fetch_open();
    check_cut(phase_name);
    length = minimum + rand_range(0, 12);
    reset_design(length, 0, null);
    check_reset_length(length);
    start_traffic(2);
    wait_idle();

    phase_name = "transfer in the first cycle after reset";
    start_traffic(3);
    cycles(rand_range(0, 60));
    wait_fetch_open();
    check_cut(phase_name);
    present = random_command(0, 6'd40, 0);
    length = minimum + rand_range(0, 12);
    reset_design(length, 0, present);
    check_reset_length(length);
    wait_idle();

    for (int round = 0; round < 4; round++) begin
      phase_name = $sformatf("minimum reset from a random state %0d", round);
      start_traffic(3);
      cycles(rand_range(0, 150));
      check_cut(phase_name);
      present = random_command(rand_range(0, tile_count - 1), 6'd41, 0);
      reset_design(minimum, 1, present);
      check_reset_length(minimum);
      wait_idle();
    end
    phase_name = "reset while idle";
    reset_design(minimum, 1, null);
    check_reset_length(minimum);
    start_traffic(2);
    wait_idle();

    reset_each_cycle(0, minimum);
  endtask

  // RESET IN EACH CYCLE OF A COMMAND
  // The cut command walks 8 spans on two segments and the two after the reset walk spans of other
  // sizes on one segment, so every walker holds a part of each SGL.
  function automatic sdm_command sweep_command(int tile, int which);
    sdm_builder b;
    case (which)
      0: begin
        b = new(tile, 6'd50, DIR_H2N, ACT_INSERT, 0, 1);
        b.fill(64);
        return b.finish(4);
      end
      1: begin
        b = new(tile, 6'd51, DIR_N2H, ACT_STRIP, 0, 1);
        b.data(48);
        b.data(112);
        b.data(160);
        b.fill(64);
        return b.finish(8);
      end
      default: begin
        b = new(tile, 6'd52, DIR_H2N, ACT_PASS, 0, 1);
        b.data(200);
        b.data(200);
        b.fill(40);
        return b.finish(8);
      end
    endcase
  endfunction

  // The neighbours run without random stalls or latencies, so every trial repeats the last one up
  // to its cut and the cuts fall in consecutive cycles of the same command.
  task automatic reset_each_cycle(int tile, int minimum);
    int offset;
    sdm_command cut;
    phase_name = "reset in each cycle of a command";
    knobs_fast(tile);
    knobs[tile] = new();
    desc_latency_min = 6;
    desc_latency_max = 6;
    desc_shuffle = 0;
    tcmd_steady = 1;
    reset_design(minimum, 0, null);
    check_reset_length(minimum);
    issue(sweep_command(tile, 1));
    issue(sweep_command(tile, 2));
    wait_idle();
    offset = 0;
    while (fail_count == 0) begin
      cut = sweep_command(tile, 0);
      issue(cut);
      cycles(offset);
      if (cut.done)
        break;
      reset_design(minimum, 0, null);
      check_reset_length(minimum);
      issue(sweep_command(tile, 1));
      issue(sweep_command(tile, 2));
      wait_idle();
      offset++;
    end
    wait_idle();
    $display("%s: resets in %0d consecutive cycles from the command's issue", phase_name, offset);
    if (fail_count == 0 && offset < 40)
      fail("the command ended before the reset could cut it in 40 cycles");
  endtask

endpackage
