`timescale 1ns / 1ps

// Connects the host and NoC ports of tile N to element N of the bench's port arrays.
`define SDM_TILE_PORTS(N) \
    .host``N``_rreq_valid (host_rreq_valid[N]), \
    .host``N``_rreq_ready (host_rreq_ready[N]), \
    .host``N``_rreq_addr  (host_rreq_addr[N]), \
    .host``N``_rreq_len   (host_rreq_len[N]), \
    .host``N``_rreq_tag   (host_rreq_tag[N]), \
    .host``N``_rreq_keyed (host_rreq_keyed[N]), \
    .host``N``_rreq_key   (host_rreq_key[N]), \
    .host``N``_rdat_valid (host_rdat_valid[N]), \
    .host``N``_rdat_ready (host_rdat_ready[N]), \
    .host``N``_rdat_data  (host_rdat_data[N]), \
    .host``N``_rdat_tag   (host_rdat_tag[N]), \
    .host``N``_rdat_last  (host_rdat_last[N]), \
    .host``N``_wreq_valid (host_wreq_valid[N]), \
    .host``N``_wreq_ready (host_wreq_ready[N]), \
    .host``N``_wreq_addr  (host_wreq_addr[N]), \
    .host``N``_wreq_len   (host_wreq_len[N]), \
    .host``N``_wreq_keyed (host_wreq_keyed[N]), \
    .host``N``_wreq_key   (host_wreq_key[N]), \
    .host``N``_wdat_valid (host_wdat_valid[N]), \
    .host``N``_wdat_ready (host_wdat_ready[N]), \
    .host``N``_wdat_data  (host_wdat_data[N]), \
    .host``N``_wdat_strb  (host_wdat_strb[N]), \
    .host``N``_wdat_last  (host_wdat_last[N]), \
    .noc``N``_out_valid  (noc_out_valid[N]), \
    .noc``N``_out_ready  (noc_out_ready[N]), \
    .noc``N``_out_data   (noc_out_data[N]), \
    .noc``N``_out_rd     (noc_out_rd[N]), \
    .noc``N``_out_ctx    (noc_out_ctx[N]), \
    .noc``N``_out_last   (noc_out_last[N]), \
    .noc``N``_in_valid   (noc_in_valid[N]), \
    .noc``N``_in_ready   (noc_in_ready[N]), \
    .noc``N``_in_data    (noc_in_data[N]), \
    .noc``N``_in_last    (noc_in_last[N]),

module sdm_engine_tb;
  import sdm_tb_pkg::*;
  import sdm_test_pkg::*;

  localparam int RESET_MINIMUM = 8;
  localparam int FIRST_READY_LIMIT = 6;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam longint unsigned CYCLE_BUDGET = 400000;

  logic clk = 0;
  logic rst_n = 0;
  logic neighbour_reset = 1;
  logic scramble = 0;
  real period_ns = 0.888;
  string test_name;

  // SHARED PORTS
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         cmd_last;
  logic         desc_req_valid;
  logic         desc_req_ready;
  logic [63:0]  desc_req_addr;
  logic [5:0]   desc_req_count;
  logic [4:0]   desc_req_tag;
  logic         desc_rsp_valid;
  logic         desc_rsp_ready;
  logic [127:0] desc_rsp_data;
  logic [4:0]   desc_rsp_tag;
  logic         desc_rsp_last;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;
  logic         scan_en = 0;
  logic [33:0]  scan_in = 0;
  logic [33:0]  scan_out;

  // TILE PORTS
  logic         host_rreq_valid [8];
  logic         host_rreq_ready [8];
  logic [63:0]  host_rreq_addr [8];
  logic [12:0]  host_rreq_len [8];
  logic [8:0]   host_rreq_tag [8];
  logic         host_rreq_keyed [8];
  logic [31:0]  host_rreq_key [8];
  logic         host_rdat_valid [8];
  logic         host_rdat_ready [8];
  logic [127:0] host_rdat_data [8];
  logic [8:0]   host_rdat_tag [8];
  logic         host_rdat_last [8];
  logic         host_wreq_valid [8];
  logic         host_wreq_ready [8];
  logic [63:0]  host_wreq_addr [8];
  logic [12:0]  host_wreq_len [8];
  logic         host_wreq_keyed [8];
  logic [31:0]  host_wreq_key [8];
  logic         host_wdat_valid [8];
  logic         host_wdat_ready [8];
  logic [127:0] host_wdat_data [8];
  logic [15:0]  host_wdat_strb [8];
  logic         host_wdat_last [8];
  logic         noc_out_valid [8];
  logic         noc_out_ready [8];
  logic [127:0] noc_out_data [8];
  logic         noc_out_rd [8];
  logic [5:0]   noc_out_ctx [8];
  logic         noc_out_last [8];
  logic         noc_in_valid [8];
  logic         noc_in_ready [8];
  logic [127:0] noc_in_data [8];
  logic         noc_in_last [8];

  sdm_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_last       (cmd_last),
    .desc_req_valid (desc_req_valid),
    .desc_req_ready (desc_req_ready),
    .desc_req_addr  (desc_req_addr),
    .desc_req_count (desc_req_count),
    .desc_req_tag   (desc_req_tag),
    .desc_rsp_valid (desc_rsp_valid),
    .desc_rsp_ready (desc_rsp_ready),
    .desc_rsp_data  (desc_rsp_data),
    .desc_rsp_tag   (desc_rsp_tag),
    .desc_rsp_last  (desc_rsp_last),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    `SDM_TILE_PORTS(0)
    `SDM_TILE_PORTS(1)
    `SDM_TILE_PORTS(2)
    `SDM_TILE_PORTS(3)
    `SDM_TILE_PORTS(4)
    `SDM_TILE_PORTS(5)
    `SDM_TILE_PORTS(6)
    `SDM_TILE_PORTS(7)
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  for (genvar t = 0; t < 8; t++) begin : g_tile
    sdm_host_model #(.TILE(t)) u_host (
      .clk        (clk),
      .reset      (neighbour_reset),
      .scramble   (scramble),
      .rreq_valid (host_rreq_valid[t]),
      .rreq_ready (host_rreq_ready[t]),
      .rreq_addr  (host_rreq_addr[t]),
      .rreq_len   (host_rreq_len[t]),
      .rreq_tag   (host_rreq_tag[t]),
      .rreq_keyed (host_rreq_keyed[t]),
      .rreq_key   (host_rreq_key[t]),
      .rdat_valid (host_rdat_valid[t]),
      .rdat_ready (host_rdat_ready[t]),
      .rdat_data  (host_rdat_data[t]),
      .rdat_tag   (host_rdat_tag[t]),
      .rdat_last  (host_rdat_last[t]),
      .wreq_valid (host_wreq_valid[t]),
      .wreq_ready (host_wreq_ready[t]),
      .wreq_addr  (host_wreq_addr[t]),
      .wreq_len   (host_wreq_len[t]),
      .wreq_keyed (host_wreq_keyed[t]),
      .wreq_key   (host_wreq_key[t]),
      .wdat_valid (host_wdat_valid[t]),
      .wdat_ready (host_wdat_ready[t]),
      .wdat_data  (host_wdat_data[t]),
      .wdat_strb  (host_wdat_strb[t]),
      .wdat_last  (host_wdat_last[t])
    );

    sdm_noc_model #(.TILE(t)) u_noc (
      .clk       (clk),
      .reset     (neighbour_reset),
      .scramble  (scramble),
      .out_valid (noc_out_valid[t]),
      .out_ready (noc_out_ready[t]),
      .out_data  (noc_out_data[t]),
      .out_rd    (noc_out_rd[t]),
      .out_ctx   (noc_out_ctx[t]),
      .out_last  (noc_out_last[t]),
      .in_valid  (noc_in_valid[t]),
      .in_ready  (noc_in_ready[t]),
      .in_data   (noc_in_data[t]),
      .in_last   (noc_in_last[t])
    );
  end

  sdm_case_reader u_cases ();

  sdm_random rng_cmd;
  sdm_random rng_desc;
  sdm_random rng_cpl;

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

  // COMMAND SOURCE
  typedef struct {
    bit [127:0] data;
    bit         last;
    bit         wait_before;
    int         serial;               // command that this beat ends, 0 for none
    int         tile;
  } cmd_beat_t;

  typedef struct {
    bit       valid;
    bit       dir;
    bit [1:0] action;
    bit [2:0] format;
    bit       check_guard;
    bit       check_app;
    bit       check_ref;
    bit       keyed_ok;
    bit [15:0] apptag;
    bit [15:0] appmask;
  } template_t;

  localparam int CACHED_TEMPLATES = 12;   // templates 12 to 15 are left to the configuration tests

  cmd_beat_t cmd_beats [$];
  bit [63:0] exp_decode [$];
  template_t templates [16];
  int template_next;
  bit formats_written;
  bit packet_open;
  int packets_sent;
  int completions_seen;
  bit cmd_driving;
  bit cmd_fresh;                  // first cycle after reset, which takes no random gap

  function automatic bit [127:0] format_packet(int entry, bit valid, bit size4k);
    bit [127:0] beat;
    beat = '0;
    beat[3:0] = 4'd2;
    beat[6:4] = 3'(entry);
    beat[8] = valid;
    beat[9] = size4k;
    return beat;
  endfunction

  function automatic bit [127:0] template_packet(int index, template_t t);
    bit [127:0] beat;
    beat = '0;
    beat[3:0] = 4'd3;
    beat[7:4] = 4'(index);
    beat[8] = t.valid;
    beat[9] = t.dir;
    beat[11:10] = t.action;
    beat[14:12] = t.format;
    beat[15] = t.check_guard;
    beat[16] = t.check_app;
    beat[17] = t.check_ref;
    beat[18] = t.keyed_ok;
    beat[47:32] = t.apptag;
    beat[63:48] = t.appmask;
    templates[index] = t;
    return beat;
  endfunction

  function automatic template_t template_of(sdm_command c);
    template_t t;
    t.valid = 1;
    t.dir = c.dir;
    t.action = c.action;
    t.format = c.size4k ? 3'd1 : 3'd0;
    t.check_guard = c.check_guard;
    t.check_app = c.check_app;
    t.check_ref = c.check_ref;
    t.keyed_ok = c.keyed_ok;
    t.apptag = c.apptag;
    t.appmask = c.appmask;
    return t;
  endfunction

  function automatic bit [127:0] command_beat(int template_index, int tile, bit [5:0] ctx, bit [15:0] id,
                                              bit [15:0] count, bit [31:0] reftag);
    bit [127:0] beat;
    beat = '0;
    beat[3:0] = 4'd1;
    beat[7:4] = 4'(template_index);
    beat[16:8] = {3'(tile), ctx};
    beat[47:32] = id;
    beat[63:48] = count;
    beat[95:64] = reftag;
    return beat;
  endfunction

  function automatic bit [127:0] sgl1_beat(sdm_command c);
    return {c.sgl_last ? DT_LAST_SEGMENT : DT_SEGMENT, 4'(c.serial), 24'h0, 32'(c.sgl_len), c.sgl_addr};
  endfunction

  function automatic void push_beat(bit [127:0] data, bit last, bit wait_before);
    cmd_beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.wait_before = wait_before;
    beat.serial = 0;
    beat.tile = 0;
    cmd_beats.push_back(beat);
  endfunction

  function automatic void write_formats();
    if (formats_written)
      return;
    push_beat(format_packet(0, 1, 0), 1, 0);
    push_beat(format_packet(1, 1, 1), 1, 0);
    formats_written = 1;
  endfunction

  // Queues a command, writing a template for it unless one already matches.
  function automatic void encode(sdm_command c, int forced_template);
    template_t wanted;
    int index;
    write_formats();
    wanted = template_of(c);
    index = forced_template;
    if (index < 0)
      for (int i = 0; i < CACHED_TEMPLATES; i++)
        if (templates[i] == wanted)
          index = i;
    if (index < 0 || forced_template >= 0) begin
      if (index < 0) begin
        index = template_next;
        template_next = (template_next + 1) % CACHED_TEMPLATES;
      end
      push_beat(template_packet(index, wanted), 1, 0);
    end
    push_beat(command_beat(index, c.tile, c.ctx, c.id, c.count, c.reftag), 0, 0);
    push_beat(sgl1_beat(c), 1, 0);
    cmd_beats[$].serial = c.serial;
    cmd_beats[$].tile = c.tile;
    boards[c.tile].add(c);
  endfunction

  always @(posedge clk) begin
    if (neighbour_reset) begin
      cmd_beats.delete();
      formats_written = 0;
      foreach (templates[i])
        templates[i] = '{default: 0};
      template_next = 0;
      packet_open = 0;
      packets_sent = 0;
      completions_seen = 0;
      cmd_driving = 0;
      cmd_fresh = 1;
      if (scramble) begin
        cmd_valid <= 1'(rng_cmd.next());
        cmd_data <= rng_cmd.wide();
        cmd_last <= 1'(rng_cmd.next());
      end else begin
        cmd_valid <= 0;
      end
    end else begin
      if (cmd_driving && cmd_valid && cmd_ready) begin
        cmd_beat_t beat;
        beat = cmd_beats.pop_front();
        if (!packet_open && beat.data[3:0] == 4'd1)
          packets_sent++;
        if (beat.serial != 0 && boards[beat.tile].by_serial.exists(beat.serial))
          boards[beat.tile].by_serial[beat.serial].cmd_cycle = cycle;
        packet_open = !beat.last;
        note_progress();
      end
      while (cmd_beats.size() < 4 && issue_queue.size() > 0)
        encode(issue_queue.pop_front(), -1);
      if (cmd_driving && cmd_valid && !cmd_ready) begin
      end else if (cmd_beats.size() > 0 && !(cmd_beats[0].wait_before && completions_seen < packets_sent) &&
                   (!rng_cmd.chance(cmd_gap) || cmd_fresh)) begin
        cmd_driving = 1;
        cmd_valid <= 1;
        cmd_data <= cmd_beats[0].data;
        cmd_last <= cmd_beats[0].last;
      end else begin
        cmd_driving = 0;
        cmd_valid <= 0;
        cmd_data <= rng_cmd.wide();
        cmd_last <= 1'(rng_cmd.next());
      end
      cmd_fresh = 0;
    end
  end

  // DESCRIPTOR SOURCE
  typedef struct {
    bit [63:0]       addr;
    int              count;
    bit [4:0]        tag;
    int              sent;
    longint unsigned requested;
    longint unsigned due;
    int              held;
    sdm_command      first_of;        // command whose first part this is
  } desc_t;

  desc_t desc_open [$];
  desc_t desc_current;
  bit desc_returning;
  bit tag_busy [32];
  bit desc_waiting;
  bit desc_heard;
  bit [74:0] desc_held;

  always @(posedge clk) begin
    if (neighbour_reset) begin
      desc_open.delete();
      desc_heard = 0;
      desc_returning = 0;
      desc_waiting = 0;
      fetches_open = 0;
      foreach (tag_busy[i])
        tag_busy[i] = 0;
      if (scramble) begin
        desc_req_ready <= 1'(rng_desc.next());
        desc_rsp_valid <= 1'(rng_desc.next());
        desc_rsp_data <= rng_desc.wide();
        desc_rsp_tag <= 5'(rng_desc.next());
        desc_rsp_last <= 1'(rng_desc.next());
      end else begin
        desc_req_ready <= 0;
        desc_rsp_valid <= 0;
      end
    end else begin
      if (desc_waiting && (!desc_req_valid || desc_held != {desc_req_addr, desc_req_count, desc_req_tag}))
        fail("descriptor request changed before it was taken");
      desc_waiting = desc_heard && desc_req_valid && !desc_req_ready;
      desc_held = {desc_req_addr, desc_req_count, desc_req_tag};
      if (desc_heard && desc_req_valid && desc_req_ready) begin
        desc_t d;
        if (desc_req_count == 0 || desc_req_count > 32)
          fail($sformatf("descriptor request for %0d descriptors", desc_req_count));
        if (desc_req_addr[3:0] != 0)
          fail($sformatf("descriptor request address %h is not a multiple of 16", desc_req_addr));
        if (tag_busy[desc_req_tag])
          fail($sformatf("descriptor request tag %h reused while open", desc_req_tag));
        boards[desc_req_tag[4:2]].check_fetch(desc_req_addr);
        begin
          bit [63:0] returning [$];
          returning.delete();
          foreach (desc_open[i])
            if (desc_open[i].tag[4:2] == desc_req_tag[4:2])
              returning.push_back(desc_open[i].addr);
          if (desc_returning && desc_current.tag[4:2] == desc_req_tag[4:2])
            returning.push_back(desc_current.addr);
          boards[desc_req_tag[4:2]].check_prefetch(desc_req_addr, returning);
        end
        d.first_of = boards[desc_req_tag[4:2]].command_at(desc_req_addr);
        if (d.first_of != null && (d.first_of.fetch_cycle != 0 || desc_req_addr != d.first_of.sgl_addr))
          d.first_of = null;
        if (d.first_of != null)
          d.first_of.fetch_cycle = cycle;
        tag_busy[desc_req_tag] = 1;
        d.addr = desc_req_addr;
        d.count = int'(desc_req_count);
        d.tag = desc_req_tag;
        d.sent = 0;
        d.requested = cycle;
        d.due = cycle + rng_desc.range(desc_latency_min, desc_latency_max);
        d.held = 0;
        desc_open.push_back(d);
        note_progress();
      end
      desc_req_ready <= rng_desc.chance(desc_ready_percent);

      if (desc_returning && desc_rsp_valid && desc_rsp_ready) begin
        fetch_probe_start(int'(desc_rsp_tag[4:2]));
        if (desc_current.sent == 0 && desc_current.first_of != null)
          desc_current.first_of.desc_cycle = cycle;
        desc_current.sent++;
        note_progress();
        if (desc_current.sent == desc_current.count) begin
          desc_returning = 0;
          tag_busy[desc_current.tag] = 0;
        end
      end

      // Returns of different requests may interleave between descriptors, never within a
      // descriptor that waits for ready.
      if (desc_open.size() > 0 && !(desc_returning && desc_rsp_valid && !desc_rsp_ready) &&
          (!desc_returning || (desc_interleave > 0 && rng_desc.chance(desc_interleave)))) begin
        int eligible [$];
        eligible.delete();
        if (desc_returning)
          desc_open.push_back(desc_current);
        desc_returning = 0;
        foreach (desc_open[i])
          if (desc_open[i].due <= cycle)
            eligible.push_back(i);
        if (eligible.size() > 0) begin
          int pick;
          int oldest;
          pick = desc_shuffle ? eligible[rng_desc.next() % eligible.size()] : eligible[0];

          // Under a bound, a random pick that would hold the oldest fetch past the bound gives
          // way to it.
          oldest = eligible[0];
          foreach (eligible[i])
            if (desc_open[eligible[i]].requested < desc_open[oldest].requested)
              oldest = eligible[i];
          if (desc_bound > 0 && pick != oldest &&
              cycle + 64'(desc_open[pick].count - desc_open[pick].sent) >=
              desc_open[oldest].requested + 64'(desc_bound))
            pick = oldest;
          desc_current = desc_open[pick];
          desc_open.delete(pick);
          desc_returning = 1;
        end
      end
      if (desc_returning && desc_rsp_valid && !desc_rsp_ready) begin
      end else if (desc_returning && desc_current.sent == desc_current.count - 1 &&
                   desc_current.held < desc_last_hold) begin
        desc_current.held++;
        desc_rsp_valid <= 0;
      end else if (desc_returning && !rng_desc.chance(desc_gap)) begin
        desc_rsp_valid <= 1;
        desc_rsp_data <= host_memory.read_word(desc_current.addr + 64'(16 * desc_current.sent));
        desc_rsp_tag <= desc_current.tag;
        desc_rsp_last <= (desc_current.sent == desc_current.count - 1);
      end else begin
        desc_rsp_valid <= 0;
        desc_rsp_data <= rng_desc.wide();
        desc_rsp_tag <= 5'(rng_desc.next());
        desc_rsp_last <= 1'(rng_desc.next());
      end
      fetches_open = desc_open.size() + int'(desc_returning);
      desc_heard = 1;
    end
  end

  // COMPLETION SINK
  bit cpl_waiting;
  bit cpl_heard;
  bit [63:0] cpl_held;

  always @(posedge clk) begin
    if (neighbour_reset) begin
      cpl_waiting = 0;
      cpl_heard = 0;
      cpl_ready <= scramble ? 1'(rng_cpl.next()) : 1'b0;
    end else begin
      if (cpl_waiting && (!cpl_valid || cpl_held != cpl_data))
        fail("completion changed before it was taken");
      cpl_waiting = cpl_heard && cpl_valid && !cpl_ready;
      cpl_held = cpl_data;
      if (cpl_heard && cpl_valid && cpl_ready) begin
        bit [3:0] status;
        status = cpl_data[31:28];
        completions_seen++;
        note_progress();
        if (cpl_data[63:48] != 0)
          fail($sformatf("completion %h has nonzero bits 63:48", cpl_data));
        if (status >= ST_BAD_PACKET && status <= ST_CONTEXT_BUSY) begin
          bit [63:0] e;
          if (exp_decode.size() == 0) begin
            fail($sformatf("unexpected decode completion %h", cpl_data));
          end else begin
            e = exp_decode.pop_front();
            if (e[15:0] != cpl_data[15:0] || e[24:16] != cpl_data[24:16] || e[31:28] != status ||
                e[47:32] != cpl_data[47:32])
              fail($sformatf("decode completion: expected id %h context %0d status %0d, seen id %h context %0d status %0d",
                             e[15:0], e[24:16], e[31:28], cpl_data[15:0], cpl_data[24:16], status));
          end
        end else begin
          boards[cpl_data[24:22]].check_completion(cpl_data[15:0], cpl_data[21:16], status, cpl_data[47:32]);
        end
      end
      cpl_ready <= !cpl_hold && rng_cpl.chance(cpl_ready_percent);
      cpl_heard = 1;
    end
  end

  always @(posedge clk)
    bench_busy = cmd_beats.size() + exp_decode.size();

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
      exp_decode.delete();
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

  // Outputs are judged quiet once rst_n has been low for the synchronizer, fan-out, station
  // and tile stages, plus one cycle for a metastable first synchronizer stage, and until those
  // stages have seen it high again.
  bit [7:0] reset_history = 8'hff;
  int high_edges = 0;
  bit ready_seen = 1;

  function automatic bit any_tile_output();
    for (int t = 0; t < 8; t++)
      if (host_rreq_valid[t] || host_wreq_valid[t] || host_wdat_valid[t] || noc_out_valid[t] ||
          host_rdat_ready[t] || noc_in_ready[t])
        return 1;
    return 0;
  endfunction

  int low_edges = 0;

  always @(posedge clk) begin
    reset_history = {reset_history[6:0], rst_n};
    if (!rst_n) begin
      low_edges++;
    end else if (low_edges > 0) begin
      reset_edges = low_edges;
      low_edges = 0;
    end

    // The neighbours leave reset with rst_n, so the command source offers its first beat in the
    // first cycle that rst_n is high.
    if (present_due && reset_history[1:0] == 2'b01) begin
      if (!cmd_valid)
        fail("no command beat offered in the first cycle after reset");
      present_due = 0;
    end
    if (reset_history[7:3] == 5'b00000) begin
      if (desc_req_valid || cpl_valid || any_tile_output())
        fail("an output valid or a tile input ready is high while the engine is in reset");
      if (cmd_ready || desc_rsp_ready)
        fail("cmd_ready or desc_rsp_ready is high while the engine is in reset");
    end
    if (!rst_n) begin
      high_edges = 0;
      ready_seen = 0;
    end else begin
      high_edges++;
      if (cmd_ready)
        ready_seen = 1;
      if (!ready_seen && high_edges > FIRST_READY_LIMIT && !reset_history[7]) begin
        fail($sformatf("cmd_ready did not rise within %0d cycles of rst_n rising", FIRST_READY_LIMIT));
        ready_seen = 1;
      end
      if (high_edges > 8 && reset_history == 8'hff && !desc_rsp_ready)
        fail("desc_rsp_ready is low while the engine is out of reset");
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (!in_reset && !watchdog_hold && (issue_queue.size() != 0 || bench_busy != 0 || !boards_idle()) &&
        cycle - last_progress > WATCHDOG_CYCLES) begin
      string open_work;
      open_work = "";
      for (int t = 0; t < 8; t++)
        if (!boards[t].idle())
          open_work = {open_work, $sformatf(" tile %0d: %0d reads %0d NoC beats %0d writes %0d write beats %0d commands;",
                                            t, boards[t].exp_rreq.size(), boards[t].exp_noc.size(),
                                            boards[t].exp_wreq.size(), boards[t].exp_wdat.size(),
                                            boards[t].open_cmds.size())};
      fail($sformatf("no progress for %0d cycles, %0d stream beats and %0d decode completions due;%s",
                     WATCHDOG_CYCLES, cmd_beats.size(), exp_decode.size(), open_work));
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

  // CONFIGURATION PACKETS
  task automatic wait_stream_free();
    while (issue_queue.size() != 0)
      @(tick);
  endtask

  function automatic bit [63:0] decode_completion(bit [15:0] id, int tile, bit [5:0] ctx, bit [3:0] status);
    return {16'h0, 16'h0, status, 3'h0, 3'(tile), ctx, id};
  endfunction

  task automatic send_packet(bit [127:0] beats [$]);
    wait_stream_free();
    write_formats();
    foreach (beats[i])
      push_beat(beats[i], i == beats.size() - 1, 0);
  endtask

  // A command packet that the decoder must complete with the given status.
  task automatic send_rejected(int template_index, int tile, bit [5:0] ctx, bit [15:0] count,
                               bit [127:0] sgl1, int beats, bit [3:0] status);
    bit [15:0] id;
    bit [127:0] packet [$];
    id = 16'(rand32());
    packet.push_back(command_beat(template_index, tile, ctx, id, count, rand32()));
    if (beats >= 2)
      packet.push_back(sgl1);
    if (beats >= 3)
      packet.push_back(rand128());
    exp_decode.push_back(decode_completion(id, tile, ctx, status));
    send_packet(packet);
  endtask

  // A real command that the decoder must refuse, with its template written first.
  task automatic send_refused(sdm_command c, bit [3:0] status);
    template_t wanted;
    int index;
    wait_stream_free();
    write_formats();
    wanted = template_of(c);
    index = -1;
    for (int i = 0; i < CACHED_TEMPLATES; i++)
      if (templates[i] == wanted)
        index = i;
    if (index < 0) begin
      index = template_next;
      template_next = (template_next + 1) % CACHED_TEMPLATES;
      push_beat(template_packet(index, wanted), 1, 0);
    end
    exp_decode.push_back(decode_completion(c.id, c.tile, c.ctx, status));
    push_beat(command_beat(index, c.tile, c.ctx, c.id, c.count, c.reftag), 0, 0);
    push_beat(sgl1_beat(c), 1, 0);
  endtask

  task automatic send_forced(sdm_command c, int template_index);
    wait_stream_free();
    encode(c, template_index);
  endtask

  task automatic test_config();
    template_t good;
    template_t other;
    bit [127:0] sgl1;
    bit [127:0] packet [$];
    sdm_test_pkg::sdm_builder b;
    sdm_command c;
    sdm_command held;
    sdm_command later;
    phase_name = "template and packet checks";
    for (int t = 0; t < 8; t++)
      knobs_fast(t);
    good = '{valid: 1, dir: DIR_H2N, action: ACT_INSERT, format: 0, check_guard: 1, check_app: 1,
             check_ref: 1, keyed_ok: 0, apptag: 16'h1234, appmask: 16'hffff};
    sgl1 = {DT_LAST_SEGMENT, 4'h0, 24'h0, 32'd16, 64'h0000_5000_0000_0000};
    send_packet('{template_packet(12, good)});

    // template checks
    send_rejected(15, 0, 6'd1, 16'd1, sgl1, 2, ST_BAD_TEMPLATE);
    other = good;
    other.valid = 0;
    send_packet('{template_packet(13, other)});
    send_rejected(13, 1, 6'd1, 16'd1, sgl1, 2, ST_BAD_TEMPLATE);
    other = good;
    other.format = 3'd5;
    send_packet('{template_packet(14, other)});
    send_rejected(14, 2, 6'd1, 16'd1, sgl1, 2, ST_BAD_TEMPLATE);
    other = good;
    other.dir = DIR_N2H;
    send_packet('{template_packet(13, other)});
    send_rejected(13, 3, 6'd1, 16'd1, sgl1, 2, ST_BAD_TEMPLATE);
    other = good;
    other.action = ACT_STRIP;
    send_packet('{template_packet(13, other)});
    send_rejected(13, 4, 6'd1, 16'd1, sgl1, 2, ST_BAD_TEMPLATE);
    other = good;
    other.action = 2'd3;
    send_packet('{template_packet(13, other)});
    send_rejected(13, 5, 6'd1, 16'd1, sgl1, 2, ST_BAD_TEMPLATE);

    // the format entry is judged when a command is decoded
    other = good;
    other.format = 3'd2;
    send_packet('{format_packet(2, 1, 0)});
    send_packet('{template_packet(14, other)});
    b = new(6, 6'd2, DIR_H2N, ACT_INSERT, 0, 1);
    b.c.apptag = other.apptag;
    b.c.keyed_ok = 0;
    b.fill(512);
    c = b.finish(4);
    wait_stream_free();
    push_beat(command_beat(14, c.tile, c.ctx, c.id, c.count, c.reftag), 0, 0);
    push_beat(sgl1_beat(c), 1, 0);
    boards[c.tile].add(c);
    send_packet('{format_packet(2, 0, 0)});
    send_rejected(14, 6, 6'd3, 16'd1, sgl1, 2, ST_BAD_TEMPLATE);

    // count, SGL1 and packet length
    send_rejected(12, 7, 6'd1, 16'd0, sgl1, 2, ST_BAD_COUNT);
    for (int k = 0; k < 4; k++) begin
      bit [3:0] kinds [4] = '{4'd0, 4'd1, 4'd4, 4'd7};
      send_rejected(12, k, 6'd4, 16'd1, {kinds[k], 4'h0, 24'h0, 32'd16, 64'h0000_5000_0000_0000}, 2, ST_BAD_SGL1);
    end
    send_rejected(12, 4, 6'd4, 16'd1, {DT_SEGMENT, 4'h0, 24'h0, 32'd0, 64'h0000_5000_0000_0000}, 2, ST_BAD_SGL1);
    send_rejected(12, 5, 6'd4, 16'd1, {DT_LAST_SEGMENT, 4'h0, 24'h0, 32'd24, 64'h0000_5000_0000_0000}, 2, ST_BAD_SGL1);
    send_rejected(12, 6, 6'd4, 16'd1, {DT_SEGMENT, 4'h0, 24'h0, 32'd65552, 64'h0000_5000_0000_0000}, 2, ST_BAD_SGL1);
    send_rejected(12, 0, 6'd5, 16'd1, sgl1, 1, ST_BAD_PACKET);
    send_rejected(12, 1, 6'd5, 16'd1, sgl1, 3, ST_BAD_PACKET);

    // the first failing check wins
    send_rejected(15, 2, 6'd5, 16'd0, sgl1, 1, ST_BAD_PACKET);
    send_rejected(15, 3, 6'd5, 16'd0, {4'd0, 4'h0, 24'h0, 32'd16, 64'h0}, 2, ST_BAD_TEMPLATE);
    send_rejected(12, 4, 6'd5, 16'd0, {4'd0, 4'h0, 24'h0, 32'd16, 64'h0}, 2, ST_BAD_COUNT);
    wait_idle();

    // malformed configuration packets and unknown opcodes change nothing
    phase_name = "malformed packets";
    packet.delete();
    packet.push_back(format_packet(6, 1, 0));
    packet.push_back(rand128());
    send_packet(packet);
    other = good;
    other.format = 3'd6;
    packet.delete();
    packet.push_back(template_packet(15, other));
    send_packet(packet);
    send_rejected(15, 7, 6'd6, 16'd1, sgl1, 2, ST_BAD_TEMPLATE);
    packet.delete();
    packet.push_back(template_packet(13, good));
    packet.push_back(rand128());
    templates[13].valid = 0;
    send_packet(packet);
    send_rejected(13, 0, 6'd6, 16'd1, sgl1, 2, ST_BAD_TEMPLATE);
    for (int opcode = 0; opcode < 16; opcode += 5) begin
      packet.delete();
      for (int k = 0; k <= opcode % 3; k++) begin
        bit [127:0] beat;
        beat = rand128();
        beat[3:0] = (opcode == 5) ? 4'd4 : 4'(opcode);
        packet.push_back(beat);
      end
      send_packet(packet);
    end
    for (int t = 0; t < 8; t++) begin
      b = new(t, 6'd7, DIR_H2N, ACT_INSERT, 0, 1);
      b.fill(512);
      issue(b.finish(4));
    end
    wait_idle();

    // busy until the completion leaves cpl_
    phase_name = "context busy";
    b = new(3, 6'd9, DIR_H2N, ACT_INSERT, 0, 2);
    b.fill(256);
    held = b.finish(4);
    knobs[3].rdat_hold = 1;
    watchdog_hold = 1;
    issue(held);
    cycles(80);
    b = new(3, 6'd9, DIR_H2N, ACT_INSERT, 0, 1);
    b.fill(512);
    send_refused(b.finish(4), ST_CONTEXT_BUSY);
    send_rejected(12, 3, 6'd9, 16'd1, {4'd1, 4'h0, 24'h0, 32'd16, 64'h0}, 2, ST_BAD_SGL1);
    b = new(4, 6'd9, DIR_H2N, ACT_INSERT, 0, 1);
    b.fill(512);
    issue(b.finish(4));
    cycles(200);
    cpl_hold = 1;
    knobs[3].rdat_hold = 0;
    while (held.output_left > 0 && fail_count == 0)
      @(tick);
    cycles(60);
    b = new(3, 6'd9, DIR_N2H, ACT_STRIP, 0, 1);
    b.fill(512);
    send_refused(b.finish(4), ST_CONTEXT_BUSY);
    cycles(60);
    cpl_hold = 0;
    watchdog_hold = 0;
    wait_done(held);
    b = new(3, 6'd9, DIR_N2H, ACT_STRIP, 0, 1);
    b.fill(512);
    later = b.finish(4);
    issue(later);
    wait_idle();

    // a template rewritten while a command that uses it is in flight
    phase_name = "configuration in flight";
    knobs[5].rdat_hold = 1;
    watchdog_hold = 1;
    b = new(5, 6'd20, DIR_H2N, ACT_INSERT, 0, 2);
    b.c.apptag = 16'h0a0a;
    b.fill(256);
    held = b.finish(4);
    send_forced(held, 12);
    b = new(5, 6'd21, DIR_H2N, ACT_INSERT, 0, 2);
    b.c.apptag = 16'h0b0b;
    b.fill(128);
    later = b.finish(4);
    send_forced(later, 12);
    b = new(5, 6'd22, DIR_N2H, ACT_STRIP, 0, 2);
    b.c.check_app = 1;
    b.bad_kind[1] = 2;
    b.fill(512);
    c = b.finish(4);
    send_forced(c, 13);
    b = new(5, 6'd23, DIR_N2H, ACT_STRIP, 0, 2);
    b.c.check_app = 0;
    b.c.apptag = c.apptag;
    b.c.appmask = c.appmask;
    b.bad_kind[1] = 2;
    b.fill(512);
    send_forced(b.finish(4), 13);
    cycles(100);
    knobs[5].rdat_hold = 0;
    watchdog_hold = 0;
    wait_idle();
  endtask

  // STATE AFTER RESET
  // Formats and templates written before a reset are invalid after it. Template 0 was written
  // by the traffic before the reset, and no format is written until the last command.
  task automatic test_state_after_reset();
    template_t good;
    bit [127:0] sgl1;
    sdm_test_pkg::sdm_builder b;
    phase_name = "state after reset";
    reset_design(RESET_MINIMUM, 1, null);
    formats_written = 1;
    sgl1 = {DT_LAST_SEGMENT, 4'h0, 24'h0, 32'd16, 64'h0000_5000_0000_0000};
    send_rejected(0, 2, 6'd1, 16'd1, sgl1, 2, ST_BAD_TEMPLATE);
    good = '{valid: 1, dir: DIR_H2N, action: ACT_INSERT, format: 0, check_guard: 1, check_app: 1,
             check_ref: 1, keyed_ok: 0, apptag: 16'h4321, appmask: 16'hffff};
    send_packet('{template_packet(12, good)});
    send_rejected(12, 3, 6'd1, 16'd1, sgl1, 2, ST_BAD_TEMPLATE);
    wait_idle();

    formats_written = 0;
    b = new(3, 6'd1, DIR_H2N, ACT_INSERT, 0, 1);
    b.fill(512);
    issue(b.finish(4));
    wait_idle();
  endtask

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
      int beats;
      reset_design(RESET_MINIMUM, 0, null);
      u_cases.load(u_cases.names[n]);
      phase_name = u_cases.names[n];
      for (int t = 0; t < 8; t++)
        foreach (u_cases.tile_cmds[t][k])
          boards[t].add(u_cases.tile_cmds[t][k]);
      foreach (u_cases.decode_cpl[i])
        exp_decode.push_back(u_cases.decode_cpl[i]);
      beats = int'(u_cases.head[1]);
      formats_written = 1;
      for (int i = 0; i < beats; i++)
        push_beat(u_cases.cmd_words[i][127:0], u_cases.cmd_words[i][128], u_cases.cmd_words[i][132]);
      wait_idle();
      $display("case %s: %0d stream beats", u_cases.names[n], beats);
    end
  endtask

  // LATENCY
  task automatic run_latency();
    int figures [8];
    for (int t = 0; t < 8; t++) begin
      test_port_latency(t, figures[t]);
      $display("tile %0d: engine desc_rsp to host%0d_rreq_valid %0d cycles, tile alone %0d, shared logic adds %0d",
               t, t, figures[t], TILE_FETCH_TO_RREQ_CYCLES, figures[t] - TILE_FETCH_TO_RREQ_CYCLES);
      if (figures[t] - TILE_FETCH_TO_RREQ_CYCLES > SHARED_LATENCY_LIMIT)
        fail($sformatf("shared logic adds %0d cycles to tile %0d, limit %0d",
                       figures[t] - TILE_FETCH_TO_RREQ_CYCLES, t, SHARED_LATENCY_LIMIT));
      if (figures[t] != figures[0])
        fail($sformatf("tile %0d fetch latency %0d differs from tile 0 (%0d)", t, figures[t], figures[0]));
    end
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
    rng_cmd = new(seed, 1);
    rng_desc = new(seed, 2);
    rng_cpl = new(seed, 3);
    boards_init();
    knobs_init();
    tile_count = 8;
    if (!crc_self_test())
      fail("guard CRC of \"123456789\" is not d0db");
    // The reset test starts from the power-up state with the shortest reset.
    reset_design(test_name == "reset" ? RESET_MINIMUM : RESET_MINIMUM + 4, 1, null);
    case (test_name)
      "workload":    test_workload();
      "noc_to_host": test_noc_to_host(5);
      "mixed_rate":  test_mixed_rate(5);
      "mixed_rate_open": test_mixed_rate_open(5);
      "slow_noc_open": test_slow_noc_open(5);
      "boundary_rate": test_boundary_rate(5);
      "short_boundary_rate": test_short_boundary_rate(5);
      "noc_latency_rate": test_noc_latency_rate(5);
      "host_reads":  test_host_reads(2);
      "reset": begin
        test_reset(RESET_MINIMUM);
        test_state_after_reset();
      end
      "chunks":      test_chunks(6);
      "errors":      test_errors(1);
      "config":      test_config();
      "latency":     run_latency();
      "cases":       run_cases();
      "random":      test_random(100, error_percent);
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    cycles(40);
    if (!boards_idle() || exp_decode.size() != 0)
      fail("expected traffic still outstanding at the end");
    if (fail_count == 0) begin
      $display("test %s done after %0d cycles", test_name, cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
