`timescale 1ns / 1ps

package sdm_tb_pkg;

  // STATUS CODES
  localparam bit [3:0] ST_OK                   = 4'd0;
  localparam bit [3:0] ST_BAD_PACKET           = 4'd1;
  localparam bit [3:0] ST_BAD_TEMPLATE         = 4'd2;
  localparam bit [3:0] ST_BAD_COUNT            = 4'd3;
  localparam bit [3:0] ST_BAD_SGL1             = 4'd4;
  localparam bit [3:0] ST_CONTEXT_BUSY         = 4'd5;
  localparam bit [3:0] ST_SGL_BAD_TYPE         = 4'd6;
  localparam bit [3:0] ST_SGL_BIT_BUCKET       = 4'd7;
  localparam bit [3:0] ST_SGL_KEY_NOT_ALLOWED  = 4'd8;
  localparam bit [3:0] ST_SGL_LENGTH_MISMATCH  = 4'd9;
  localparam bit [3:0] ST_SGL_BAD_SEGMENT      = 4'd10;
  localparam bit [3:0] ST_GUARD_ERROR          = 4'd11;
  localparam bit [3:0] ST_APP_TAG_ERROR        = 4'd12;
  localparam bit [3:0] ST_REF_TAG_ERROR        = 4'd13;

  // DESCRIPTOR TYPES
  localparam bit [3:0] DT_DATA         = 4'd0;
  localparam bit [3:0] DT_BIT_BUCKET   = 4'd1;
  localparam bit [3:0] DT_SEGMENT      = 4'd2;
  localparam bit [3:0] DT_LAST_SEGMENT = 4'd3;
  localparam bit [3:0] DT_KEYED        = 4'd4;

  // TEMPLATE ENCODINGS
  localparam bit DIR_H2N = 1'b0;
  localparam bit DIR_N2H = 1'b1;
  localparam bit [1:0] ACT_INSERT = 2'd0;
  localparam bit [1:0] ACT_STRIP  = 2'd1;
  localparam bit [1:0] ACT_PASS   = 2'd2;

  // Fetch response to host read request of the tile on an idle datapath. The tile bench
  // checks its own measurement against this value and the engine bench subtracts it from
  // the engine's figure, so both must be updated together when the tile changes.
  localparam int TILE_FETCH_TO_RREQ_CYCLES = 7;

  localparam int PORT_LATENCY_LIMIT = 9;
  localparam int SHARED_LATENCY_LIMIT = 4;
  localparam real CYCLES_PER_BLOCK_LIMIT = 33.0;
  localparam int READY_LOW_LIMIT = 32;     // cycles a stream input may refuse a waiting beat
  localparam int HOST_RETURN_BOUND = 200;  // cycles from a host read to the start of its return at full rate

  // Built commands keep their segments in 4 MB of their own from here on, so a fetch address
  // names its command.
  localparam bit [63:0] SGL_AREA = 64'h0000_5000_0000_0000;

  typedef struct {
    bit [63:0]   addr;
    int unsigned len;
    bit          keyed;
    bit [31:0]   key;
    int          serial;
  } sdm_req_t;

  typedef struct {
    bit [127:0] data;
    bit [15:0]  mask;      // bytes compared, and the strobe on host writes
    bit         last;
    bit [5:0]   ctx;
    int         serial;
    bit         fill;      // beat of a cut block, due only once the tile has started it
  } sdm_beat_t;

  // RUN STATE
  longint unsigned cycle = 0;
  longint unsigned last_progress = 0;
  int fail_count = 0;
  bit watchdog_hold = 0;
  bit in_reset = 1;
  string phase_name = "start";

  int fail_print_limit = 12;
  bit run_over = 0;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= fail_print_limit && !run_over)
      $display("BENCH FAIL: cycle %0d [%s] %s", cycle, phase_name, message);
  endfunction

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  // RANDOM NUMBERS
  bit [63:0] rng_state = 64'h2545_f491_4f6c_dd1d;

  function automatic void rng_seed(bit [63:0] seed);
    rng_state = seed * 64'h9e37_79b9_7f4a_7c15 ^ 64'h2545_f491_4f6c_dd1d;
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic bit [31:0] rand32();
    bit [63:0] x;
    x = rng_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state = x;
    x = x * 64'h2545_f491_4f6c_dd1d;
    return x[63:32];
  endfunction

  function automatic bit [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  function automatic int unsigned rand_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + rand32() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic bit [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // Each neighbour model draws from its own stream, so the order in which the simulator runs
  // the models at a clock edge does not change the traffic.
  class sdm_random;
    bit [63:0] state;

    function new(int seed, int stream);
      state = (64'(seed) + 64'(stream) * 64'h632b_e59b_d9b4_e019) * 64'h9e37_79b9_7f4a_7c15 ^ 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      bit [63:0] x;
      x = state;
      x = x ^ (x >> 12);
      x = x ^ (x << 25);
      x = x ^ (x >> 27);
      state = x;
      x = x * 64'h2545_f491_4f6c_dd1d;
      return x[63:32];
    endfunction

    function bit [63:0] next64();
      return {next(), next()};
    endfunction

    function bit [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      if (high <= low)
        return low;
      return low + next() % (high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  int run_seed = 1;

  // Deterministic fill for memory that no test has written.
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  // GUARD CRC
  bit [15:0] crc_table [256];
  bit crc_ready = 0;

  function automatic void crc_init();
    for (int i = 0; i < 256; i++) begin
      bit [15:0] crc;
      crc = 16'(i) << 8;
      for (int b = 0; b < 8; b++)
        crc = crc[15] ? ((crc << 1) ^ 16'h8bb7) : (crc << 1);
      crc_table[i] = crc;
    end
    crc_ready = 1;
  endfunction

  function automatic bit [15:0] crc_byte(bit [15:0] crc, bit [7:0] value);
    return (crc << 8) ^ crc_table[crc[15:8] ^ value];
  endfunction

  function automatic bit crc_self_test();
    bit [15:0] crc;
    string text;
    if (!crc_ready)
      crc_init();
    text = "123456789";
    crc = 0;
    for (int i = 0; i < text.len(); i++)
      crc = crc_byte(crc, text[i]);
    return crc == 16'hd0db;
  endfunction

  // HOST MEMORY
  class sdm_memory;
    bit [127:0] words [bit [59:0]];
    bit zero_fill = 0;

    function void clear(bit zero);
      words.delete();
      zero_fill = zero;
    endfunction

    function bit [127:0] fill_word(bit [59:0] index);
      if (zero_fill)
        return '0;
      return {mix64({4'h1, index}), mix64({4'h2, index})};
    endfunction

    function bit [127:0] read_word(bit [63:0] addr);
      if (words.exists(addr[63:4]))
        return words[addr[63:4]];
      return fill_word(addr[63:4]);
    endfunction

    function void write_word(bit [63:0] addr, bit [127:0] value);
      words[addr[63:4]] = value;
    endfunction

    function bit [7:0] read_byte(bit [63:0] addr);
      bit [127:0] word;
      word = read_word(addr);
      return word[8 * addr[3:0] +: 8];
    endfunction

    function void write_byte(bit [63:0] addr, bit [7:0] value);
      bit [127:0] word;
      word = read_word(addr);
      word[8 * addr[3:0] +: 8] = value;
      words[addr[63:4]] = word;
    endfunction
  endclass

  sdm_memory host_memory = new();

  // DESCRIPTORS
  // The subtype is ignored by definition, so it carries random values.
  function automatic bit [127:0] desc_data(bit [63:0] addr, bit [31:0] length);
    return {DT_DATA, 4'(rand32()), 24'h0, length, addr};
  endfunction

  function automatic bit [127:0] desc_bit_bucket(bit [31:0] length);
    return {DT_BIT_BUCKET, 4'(rand32()), 24'h0, length, rand64()};
  endfunction

  function automatic bit [127:0] desc_keyed(bit [63:0] addr, bit [23:0] length, bit [31:0] key);
    return {DT_KEYED, 4'(rand32()), key, length, addr};
  endfunction

  function automatic bit [127:0] desc_link(bit last, bit [63:0] addr, bit [31:0] length);
    return {last ? DT_LAST_SEGMENT : DT_SEGMENT, 4'(rand32()), 24'h0, length, addr};
  endfunction

  function automatic void write_segment(bit [63:0] addr, bit [127:0] descriptors [$]);
    foreach (descriptors[i])
      host_memory.write_word(addr + 64'(16 * i), descriptors[i]);
  endfunction

  // COMMAND AND ITS EXPECTED RESULT
  class sdm_command;
    static int next_serial = 1;

    int serial;
    int tile;
    bit [5:0] ctx;
    bit dir;
    bit [1:0] action;
    bit size4k;
    bit check_guard;
    bit check_app;
    bit check_ref;
    bit keyed_ok;
    bit [15:0] apptag;
    bit [15:0] appmask;
    bit [15:0] id;
    bit [15:0] count;
    bit [31:0] reftag;
    bit [63:0] sgl_addr;
    bit [16:0] sgl_len;
    bit sgl_last;

    bit [127:0] source [$];        // NoC-side beats of every block, NoC to host only

    sdm_req_t  exp_rreq [$];
    sdm_beat_t exp_noc [$];
    sdm_beat_t exp_fill [$];       // the block that an SGL error cuts, completed with zero bytes
    sdm_req_t  exp_wreq [$];
    sdm_beat_t exp_wdat [$];
    bit [3:0]  exp_status;
    bit [15:0] exp_first;
    int        blocks_full;
    bit        fill_settled;       // the cut block was seen to start on noc_out, or not
    int        output_left;
    int        output_done;
    longint unsigned output_cycle;     // cycle of the last output beat taken
    int        pulled;
    int        fetches;            // descriptor fetches of its segments
    int        tile_order;         // position among the commands sent to its tile
    bit        done;

    // handoff timing, cycles of the first transfer of each kind
    longint unsigned cmd_cycle;        // last beat taken on cmd_
    longint unsigned fetch_cycle;      // desc_req of the first part
    longint unsigned desc_cycle;       // its first descriptor
    longint unsigned read_cycle;       // first host read request
    longint unsigned data_cycle;       // first beat of that read
    longint unsigned first_out_cycle;  // first output beat
    longint unsigned done_cycle;       // completion taken

    function new();
      serial = next_serial++;
      exp_status = ST_OK;
      exp_first = 0;
      blocks_full = 0;
      fill_settled = 0;
      output_left = 0;
      output_done = 0;
      output_cycle = 0;
      pulled = 0;
      fetches = 0;
      done = 0;
      cmd_cycle = 0;
      fetch_cycle = 0;
      desc_cycle = 0;
      read_cycle = 0;
      data_cycle = 0;
      first_out_cycle = 0;
      done_cycle = 0;
      dir = DIR_H2N;
      action = ACT_INSERT;
      reftag = rand32();
      apptag = 16'(rand32());
      if (apptag == 16'hffff)
        apptag = 16'h0;
      appmask = 16'hffff;
      id = 16'(rand32());
    endfunction

    function int data_bytes();
      return size4k ? 4096 : 512;
    endfunction

    function int ext_bytes();
      return data_bytes() + 8;
    endfunction

    function int beats_per_block();
      return size4k ? 257 : 33;
    endfunction

    function int host_block();
      return (action == ACT_PASS) ? ext_bytes() : data_bytes();
    endfunction

    function longint host_length();
      return longint'(count) * host_block();
    endfunction

    function bit [191:0] tcmd();
      bit [191:0] t;
      t = '0;
      t[5:0] = ctx;
      t[6] = dir;
      t[8:7] = action;
      t[9] = size4k;
      t[10] = check_guard;
      t[11] = check_app;
      t[12] = check_ref;
      t[13] = keyed_ok;
      t[29:14] = apptag;
      t[45:30] = appmask;
      t[61:46] = id;
      t[77:62] = count;
      t[109:78] = reftag;
      t[173:110] = sgl_addr;
      t[190:174] = sgl_len;
      t[191] = sgl_last;
      return t;
    endfunction

    function void from_tcmd(bit [191:0] t);
      ctx = t[5:0];
      dir = t[6];
      action = t[8:7];
      size4k = t[9];
      check_guard = t[10];
      check_app = t[11];
      check_ref = t[12];
      keyed_ok = t[13];
      apptag = t[29:14];
      appmask = t[45:30];
      id = t[61:46];
      count = t[77:62];
      reftag = t[109:78];
      sgl_addr = t[173:110];
      sgl_len = t[190:174];
      sgl_last = t[191];
    endfunction

    // Completion as the tile reports it on tcpl_data.
    function bit [47:0] tile_completion();
      bit [47:0] c;
      c = '0;
      c[15:0] = id;
      c[21:16] = ctx;
      c[27:24] = exp_status;
      c[43:28] = exp_first;
      return c;
    endfunction

    // Completion as the engine reports it on cpl_data.
    function bit [63:0] engine_completion();
      bit [63:0] c;
      c = '0;
      c[15:0] = id;
      c[24:16] = {3'(tile), ctx};
      c[31:28] = exp_status;
      c[47:32] = exp_first;
      return c;
    endfunction

    function string describe();
      return $sformatf("cmd#%0d (tile %0d ctx %0d id %04h %s %s %0dx%0d, expected status %0d first %0d)",
                       serial, tile, ctx, id, dir ? "n2h" : "h2n",
                       action == ACT_INSERT ? "insert" : action == ACT_STRIP ? "strip" : "pass",
                       count, ext_bytes(), exp_status, exp_first);
    endfunction

    // The SGL as the walk meets it, for failure reports.
    function string sgl_text();
      string text;
      bit [63:0] seg_addr;
      int seg_count;
      bit seg_last;
      int shown;
      text = $sformatf("SGL1 %s %0d bytes at %h:", sgl_last ? "last segment" : "segment", sgl_len, sgl_addr);
      seg_addr = sgl_addr;
      seg_count = int'(sgl_len) / 16;
      seg_last = sgl_last;
      shown = 0;
      while (shown < 40) begin
        bit linked;
        linked = 0;
        for (int i = 0; i < seg_count && shown < 40; i++) begin
          bit [127:0] d;
          d = host_memory.read_word(seg_addr + 64'(16 * i));
          shown++;
          text = {text, $sformatf(" [type %0d len %0d addr %h%s]", d[127:124],
                                  d[127:124] == DT_KEYED ? d[87:64] : d[95:64], d[63:0],
                                  d[127:124] == DT_KEYED ? $sformatf(" key %h", d[119:88]) : "")};
          if ((d[127:124] == DT_SEGMENT || d[127:124] == DT_LAST_SEGMENT) && i == seg_count - 1 && !seg_last &&
              d[95:64] != 0 && d[95:64] <= 65536 && d[69:64] == 0) begin
            seg_addr = d[63:0];
            seg_count = int'(d[95:64]) / 16;
            seg_last = (d[127:124] == DT_LAST_SEGMENT);
            linked = 1;
            text = {text, " ->"};
          end
        end
        if (!linked)
          break;
      end
      return text;
    endfunction

    function bit [3:0] check_pi(bit [7:0] block [], int index);
      int ds;
      bit [15:0] guard;
      bit [15:0] app;
      bit [31:0] ref_tag;
      bit [15:0] crc;
      ds = data_bytes();
      guard = {block[ds], block[ds + 1]};
      app = {block[ds + 2], block[ds + 3]};
      ref_tag = {block[ds + 4], block[ds + 5], block[ds + 6], block[ds + 7]};
      if (app == 16'hffff)
        return ST_OK;
      if (check_guard) begin
        crc = 0;
        for (int i = 0; i < ds; i++)
          crc = crc_byte(crc, block[i]);
        if (crc != guard)
          return ST_GUARD_ERROR;
      end
      if (check_app && (((app ^ apptag) & appmask) != 0))
        return ST_APP_TAG_ERROR;
      if (check_ref && (ref_tag != reftag + 32'(index)))
        return ST_REF_TAG_ERROR;
      return ST_OK;
    endfunction

    // NoC-side block: data from the generator with PI; kind 0 good, 1 guard,
    // 2 application tag, 3 reference tag, 4 escape with a bad guard.
    function void make_block(ref bit [7:0] block [], input int index, input int kind);
      int ds;
      bit [15:0] crc;
      bit [15:0] app;
      bit [31:0] ref_tag;
      ds = data_bytes();
      block = new[ext_bytes()];
      for (int i = 0; i < ds; i += 8) begin
        bit [63:0] word;
        word = mix64({16'(serial), 16'(index), 32'(i)});
        for (int k = 0; k < 8; k++)
          block[i + k] = word[8 * k +: 8];
      end
      crc = 0;
      for (int i = 0; i < ds; i++)
        crc = crc_byte(crc, block[i]);
      app = (apptag & appmask) | (16'(rand32()) & ~appmask);
      if (app == 16'hffff)
        app = apptag;
      ref_tag = reftag + 32'(index);
      case (kind)
        1: crc = crc ^ (16'h1 << (rand32() % 16));
        2: begin
          for (int k = 0; k < 16; k++)
            if (appmask[k] && (app ^ (16'h1 << k)) != 16'hffff) begin
              app = app ^ (16'h1 << k);
              break;
            end
        end
        3: ref_tag = ref_tag ^ (32'h1 << (rand32() % 32));
        4: begin
          app = 16'hffff;
          crc = ~crc;
          ref_tag = ~ref_tag;
        end
        default: ;
      endcase
      block[ds] = crc[15:8];
      block[ds + 1] = crc[7:0];
      block[ds + 2] = app[15:8];
      block[ds + 3] = app[7:0];
      block[ds + 4] = ref_tag[31:24];
      block[ds + 5] = ref_tag[23:16];
      block[ds + 6] = ref_tag[15:8];
      block[ds + 7] = ref_tag[7:0];
    endfunction

    // NoC source of a NoC-to-host command; bad_kind[i] injects a PI error in block i.
    function void make_source(int bad_kind [int]);
      bit [7:0] block [];
      source.delete();
      for (int b = 0; b < count; b++) begin
        make_block(block, b, bad_kind.exists(b) ? bad_kind[b] : 0);
        for (int k = 0; k < beats_per_block(); k++) begin
          bit [127:0] beat;
          beat = '0;
          for (int j = 0; j < 16; j++)
            if (16 * k + j < ext_bytes())
              beat[8 * j +: 8] = block[16 * k + j];
          source.push_back(beat);
        end
      end
    endfunction

    function void source_block(int index, ref bit [7:0] block []);
      int base;
      base = index * beats_per_block();
      block = new[ext_bytes()];
      for (int i = 0; i < ext_bytes(); i++) begin
        bit [127:0] beat;
        beat = source[base + i / 16];
        block[i] = beat[8 * (i % 16) +: 8];
      end
    endfunction

    // Host-side stream of a pass command from host to NoC, written into its spans.
    function void place_pass_stream(int bad_kind [int], bit [63:0] span_addr [$], int span_len [$]);
      bit [7:0] block [];
      bit [7:0] stream [$];
      int offset;
      for (int b = 0; b < count; b++) begin
        make_block(block, b, bad_kind.exists(b) ? bad_kind[b] : 0);
        foreach (block[i])
          stream.push_back(block[i]);
      end
      offset = 0;
      foreach (span_addr[s])
        for (int i = 0; i < span_len[s]; i++) begin
          if (offset < stream.size())
            host_memory.write_byte(span_addr[s] + 64'(i), stream[offset]);
          offset++;
        end
    endfunction

    // PI of a block as insert generates it.
    function void insert_pi(ref bit [7:0] block [], input int index);
      bit [15:0] crc;
      bit [31:0] ref_tag;
      crc = 0;
      for (int i = 0; i < data_bytes(); i++)
        crc = crc_byte(crc, block[i]);
      ref_tag = reftag + 32'(index);
      block[data_bytes()] = crc[15:8];
      block[data_bytes() + 1] = crc[7:0];
      block[data_bytes() + 2] = apptag[15:8];
      block[data_bytes() + 3] = apptag[7:0];
      block[data_bytes() + 4] = ref_tag[31:24];
      block[data_bytes() + 5] = ref_tag[23:16];
      block[data_bytes() + 6] = ref_tag[15:8];
      block[data_bytes() + 7] = ref_tag[7:0];
    endfunction

    function void push_noc_block(ref sdm_beat_t beats [$], input bit [7:0] block [], input bit fill);
      for (int k = 0; k < beats_per_block(); k++) begin
        sdm_beat_t beat;
        beat.data = '0;
        beat.mask = (k == beats_per_block() - 1) ? 16'h00ff : 16'hffff;
        for (int j = 0; j < 16; j++)
          if (beat.mask[j])
            beat.data[8 * j +: 8] = block[16 * k + j];
        beat.last = (k == beats_per_block() - 1);
        beat.ctx = ctx;
        beat.serial = serial;
        beat.fill = fill;
        beats.push_back(beat);
      end
    endfunction

    // SGL walk and the data that every port must show.
    function void predict();
      bit [63:0] seg_addr;
      int seg_count;
      bit seg_last;
      bit walking;
      bit [3:0] sgl_status;
      longint pos;
      longint total;
      bit [63:0] span_addr [$];
      longint span_len [$];
      bit [3:0] span_type [$];
      bit [31:0] span_key [$];
      bit [7:0] stream [$];
      bit [3:0] pi_status;
      int pi_first;

      exp_rreq.delete();
      exp_noc.delete();
      exp_fill.delete();
      exp_wreq.delete();
      exp_wdat.delete();
      total = host_length();
      pos = 0;
      sgl_status = ST_OK;
      seg_addr = sgl_addr;
      seg_count = int'(sgl_len) / 16;
      seg_last = sgl_last;
      walking = 1;
      while (walking) begin
        bit linked;
        linked = 0;
        for (int i = 0; i < seg_count && walking && !linked; i++) begin
          bit [127:0] d;
          bit [3:0] kind;
          longint length;
          d = host_memory.read_word(seg_addr + 64'(16 * i));
          kind = d[127:124];
          // Rules in the order of the interface, the first that applies wins.
          if (kind > DT_KEYED) begin
            sgl_status = ST_SGL_BAD_TYPE;
            walking = 0;
          end else if (pos == total) begin
            sgl_status = ST_SGL_LENGTH_MISMATCH;
            walking = 0;
          end else if (kind == DT_BIT_BUCKET && dir == DIR_H2N) begin
            sgl_status = ST_SGL_BIT_BUCKET;
            walking = 0;
          end else if (kind == DT_KEYED && !keyed_ok) begin
            sgl_status = ST_SGL_KEY_NOT_ALLOWED;
            walking = 0;
          end else if (kind == DT_SEGMENT || kind == DT_LAST_SEGMENT) begin
            length = longint'(d[95:64]);
            if (seg_last || i != seg_count - 1 || length == 0 || length > 65536 || length % 16 != 0) begin
              sgl_status = ST_SGL_BAD_SEGMENT;
              walking = 0;
            end else begin
              seg_addr = d[63:0];
              seg_count = int'(length / 16);
              seg_last = (kind == DT_LAST_SEGMENT);
              linked = 1;
            end
          end else begin
            length = (kind == DT_KEYED) ? longint'(d[87:64]) : longint'(d[95:64]);
            if (i == seg_count - 1 && !seg_last) begin
              sgl_status = ST_SGL_BAD_SEGMENT;
              walking = 0;
            end else if (pos + length > total) begin
              sgl_status = ST_SGL_LENGTH_MISMATCH;
              walking = 0;
            end else begin
              span_addr.push_back(d[63:0]);
              span_len.push_back(length);
              span_type.push_back(kind);
              span_key.push_back(kind == DT_KEYED ? d[119:88] : 32'h0);
              pos += length;
              if (i == seg_count - 1)
                walking = 0;
            end
          end
        end
        if (!linked)
          walking = 0;
      end
      if (sgl_status == ST_OK && pos < total)
        sgl_status = ST_SGL_LENGTH_MISMATCH;

      pi_status = ST_OK;
      pi_first = 0;
      blocks_full = int'(pos / host_block());
      if (dir == DIR_H2N) begin
        foreach (span_addr[s]) begin
          bit [63:0] a;
          longint left;
          a = span_addr[s];
          left = span_len[s];
          while (left > 0) begin
            sdm_req_t r;
            longint n;
            n = 4096 - longint'(a[11:0]);
            if (n > left)
              n = left;
            r.addr = a;
            r.len = int'(n);
            r.keyed = (span_type[s] == DT_KEYED);
            r.key = span_key[s];
            r.serial = serial;
            exp_rreq.push_back(r);
            for (longint i = 0; i < n; i++)
              stream.push_back(host_memory.read_byte(a + 64'(i)));
            a += 64'(n);
            left -= n;
          end
        end
        for (int b = 0; b < blocks_full; b++) begin
          bit [7:0] block [];
          block = new[ext_bytes()];
          if (action == ACT_INSERT) begin
            for (int i = 0; i < data_bytes(); i++)
              block[i] = stream[b * data_bytes() + i];
            insert_pi(block, b);
          end else begin
            for (int i = 0; i < ext_bytes(); i++)
              block[i] = stream[b * ext_bytes() + i];
            if (pi_status == ST_OK) begin
              pi_status = check_pi(block, b);
              pi_first = b;
            end
          end
          push_noc_block(exp_noc, block, 0);
        end

        // CUT BLOCK
        // The bytes that arrived are followed by zero bytes. Insert generates PI over the filled
        // data, and pass sends PI bytes only as far as they arrived.
        if (sgl_status != ST_OK && pos % host_block() != 0) begin
          bit [7:0] block [];
          int base;
          block = new[ext_bytes()];
          base = blocks_full * host_block();
          for (int i = 0; i < int'(pos) - base; i++)
            block[i] = stream[base + i];
          if (action == ACT_INSERT)
            insert_pi(block, blocks_full);
          push_noc_block(exp_fill, block, 1);
        end
      end else begin
        int offset;
        for (int b = 0; b < count; b++) begin
          bit [7:0] block [];
          source_block(b, block);
          if (pi_status == ST_OK) begin
            pi_status = check_pi(block, b);
            pi_first = b;
          end
          for (int i = 0; i < host_block(); i++)
            stream.push_back(block[i]);
        end
        offset = 0;
        foreach (span_addr[s]) begin
          bit [63:0] a;
          longint left;
          a = span_addr[s];
          left = span_len[s];
          if (span_type[s] == DT_BIT_BUCKET) begin
            offset += int'(left);
            left = 0;
          end
          while (left > 0) begin
            sdm_req_t r;
            longint n;
            bit [63:0] end_addr;
            n = 4096 - longint'(a[11:0]);
            if (n > left)
              n = left;
            r.addr = a;
            r.len = int'(n);
            r.keyed = (span_type[s] == DT_KEYED);
            r.key = span_key[s];
            r.serial = serial;
            exp_wreq.push_back(r);
            end_addr = a + 64'(n);
            for (longint row = -longint'(a[3:0]); row < n; row += 16) begin
              sdm_beat_t beat;
              int position;
              bit [7:0] value;
              beat.data = '0;
              beat.mask = '0;
              for (int j = 0; j < 16; j++)
                if (row + j >= 0 && row + j < n) begin
                  beat.mask[j] = 1'b1;
                  position = offset + int'(row) + j;
                  value = stream[position];
                  beat.data[8 * j +: 8] = value;
                end
              beat.last = (row + 16 >= n);
              beat.ctx = ctx;
              beat.serial = serial;
              exp_wdat.push_back(beat);
            end
            offset += int'(n);
            a = end_addr;
            left -= n;
          end
        end
      end

      if (sgl_status != ST_OK) begin
        exp_status = sgl_status;
        exp_first = 16'(pos / host_block());
      end else if (pi_status != ST_OK) begin
        exp_status = pi_status;
        exp_first = 16'(pi_first);
      end else begin
        exp_status = ST_OK;
        exp_first = 0;
      end
      output_left = exp_noc.size() + exp_wdat.size();
    endfunction
  endclass

  // PER-TILE SCOREBOARD
  class sdm_tile_board;
    int tile;
    sdm_req_t  exp_rreq [$];
    sdm_beat_t exp_noc [$];
    sdm_req_t  exp_wreq [$];
    sdm_beat_t exp_wdat [$];
    sdm_command open_cmds [$];     // issued to the tile, not yet completed, in tile order
    sdm_command pull_cmds [$];     // NoC-to-host commands that may still be pulled
    sdm_command by_serial [int];
    int next_order;
    int walking_order;             // latest command in tile order that has fetched past its first part
    int block_beats [64];          // noc_out write beats since the last block end, by context
    int command_beats [64];        // noc_out write beats of the open command, by context
    int fills_seen;                // cut blocks completed with zero bytes
    int drops_seen;                // cut blocks that never started

    // block-rate measurement
    longint unsigned block_cycles [$];
    longint unsigned noc_in_block_ends [$];
    bit measure;

    function new(int index);
      tile = index;
      measure = 0;
      fills_seen = 0;
      drops_seen = 0;
    endfunction

    function void reset();
      next_order = 0;
      walking_order = 0;
      foreach (block_beats[i]) begin
        block_beats[i] = 0;
        command_beats[i] = 0;
      end
      exp_rreq.delete();
      exp_noc.delete();
      exp_wreq.delete();
      exp_wdat.delete();
      open_cmds.delete();
      pull_cmds.delete();
      by_serial.delete();
    endfunction

    function void add(sdm_command c);
      by_serial[c.serial] = c;
      c.tile_order = next_order++;
      open_cmds.push_back(c);
      foreach (c.exp_rreq[i])
        exp_rreq.push_back(c.exp_rreq[i]);
      foreach (c.exp_noc[i])
        exp_noc.push_back(c.exp_noc[i]);
      foreach (c.exp_fill[i])
        exp_noc.push_back(c.exp_fill[i]);
      foreach (c.exp_wreq[i])
        exp_wreq.push_back(c.exp_wreq[i]);
      foreach (c.exp_wdat[i])
        exp_wdat.push_back(c.exp_wdat[i]);
      if (c.dir == DIR_N2H)
        pull_cmds.push_back(c);
    endfunction

    function bit idle();
      return open_cmds.size() == 0 && exp_rreq.size() == 0 && exp_noc.size() == 0 &&
             exp_wreq.size() == 0 && exp_wdat.size() == 0;
    endfunction

    function void check_request(string channel, ref sdm_req_t expected [$], input bit [63:0] addr,
                                input int unsigned len, input bit keyed, input bit [31:0] key);
      sdm_req_t e;
      if (len == 0 || len > 4096)
        fail($sformatf("tile %0d %s length %0d out of range", tile, channel, len));
      if ({52'h0, addr[11:0]} + 64'(len) > 64'd4096)
        fail($sformatf("tile %0d %s at %h length %0d crosses a 4 KB boundary", tile, channel, addr, len));
      if (expected.size() == 0) begin
        fail($sformatf("tile %0d unexpected %s addr %h len %0d", tile, channel, addr, len));
        return;
      end
      e = expected.pop_front();
      if (e.addr != addr || e.len != len || e.keyed != keyed || (keyed && e.key != key))
        fail($sformatf("tile %0d %s of cmd#%0d: expected addr %h len %0d keyed %0d key %h, seen addr %h len %0d keyed %0d key %h",
                       tile, channel, e.serial, e.addr, e.len, e.keyed, e.key, addr, len, keyed, key));
    endfunction

    function string owner_of(bit [5:0] ctx);
      foreach (open_cmds[i])
        if (open_cmds[i].ctx == ctx)
          return $sformatf("; open command on ctx %0d: %s", ctx, open_cmds[i].describe());
      return "";
    endfunction

    // CUT BLOCKS
    // A cut block is due only if the tile started it before its walk stopped, which the port shows
    // as its first beat ahead of the command's completion. The next command's first beat differs
    // in context, or failing that in data.
    function void settle_fill(ref sdm_beat_t expected [$], input bit [127:0] data, input bit [5:0] ctx);
      sdm_command c;
      int beats;
      bit started;
      bit [127:0] mask_bits;
      if (!by_serial.exists(expected[0].serial))
        return;
      c = by_serial[expected[0].serial];
      if (c.fill_settled)
        return;
      beats = 0;
      while (beats < expected.size() && expected[beats].fill && expected[beats].serial == c.serial)
        beats++;
      for (int j = 0; j < 16; j++)
        mask_bits[8 * j +: 8] = {8{expected[0].mask[j]}};
      started = (ctx == c.ctx);
      if (started && beats < expected.size() && expected[beats].ctx == ctx)
        started = ((data ^ expected[0].data) & mask_bits) == 0;
      c.fill_settled = 1;
      if (started) begin
        fills_seen++;
        c.output_left += beats;
      end else begin
        drops_seen++;
        repeat (beats)
          void'(expected.pop_front());
      end
    endfunction

    function void drop_fill(sdm_command c);
      if (c.fill_settled || c.exp_fill.size() == 0)
        return;
      c.fill_settled = 1;
      drops_seen++;
      for (int i = exp_noc.size() - 1; i >= 0; i--)
        if (exp_noc[i].fill && exp_noc[i].serial == c.serial)
          exp_noc.delete(i);
    endfunction

    function void check_beat(string channel, ref sdm_beat_t expected [$], input bit [127:0] data,
                             input bit [15:0] strobe, input bit use_strobe, input bit last,
                             input bit [5:0] ctx, input bit use_ctx);
      sdm_beat_t e;
      bit [127:0] mask_bits;
      if (expected.size() > 0 && expected[0].fill)
        settle_fill(expected, data, ctx);
      if (expected.size() == 0) begin
        fail($sformatf("tile %0d unexpected %s beat %h last %0d ctx %0d%s", tile, channel, data, last, ctx,
                       use_ctx ? owner_of(ctx) : ""));
        return;
      end
      e = expected.pop_front();

      // Bytes outside the strobe, and lanes 8 to 15 of a block's last NoC beat, carry nothing
      // (interface specification, Host writes and NoC streams), so they are not compared.
      for (int j = 0; j < 16; j++)
        mask_bits[8 * j +: 8] = {8{e.mask[j]}};
      if (((data ^ e.data) & mask_bits) != 0 || e.last != last || (use_strobe && strobe != e.mask) ||
          (use_ctx && ctx != e.ctx))
        fail($sformatf("tile %0d %s beat %0d of %s: expected %h strb %h last %0d ctx %0d, seen %h strb %h last %0d ctx %0d%s",
                       tile, channel, by_serial.exists(e.serial) ? by_serial[e.serial].output_done : 0,
                       by_serial.exists(e.serial) ? by_serial[e.serial].describe() : "a command",
                       e.data, e.mask, e.last, e.ctx, data, strobe, last, ctx,
                       (use_ctx && ctx != e.ctx) ? owner_of(ctx) : ""));
      if (by_serial.exists(e.serial)) begin
        if (by_serial[e.serial].output_done == 0)
          by_serial[e.serial].first_out_cycle = cycle;
        by_serial[e.serial].output_left--;
        by_serial[e.serial].output_done++;
        by_serial[e.serial].output_cycle = cycle;
      end
    endfunction

    // Completion in tile order, never ahead of the command's output beats.
    function void check_completion(bit [15:0] id, bit [5:0] ctx, bit [3:0] status, bit [15:0] first);
      sdm_command c;
      if (open_cmds.size() == 0) begin
        fail($sformatf("tile %0d unexpected completion id %h ctx %0d status %0d", tile, id, ctx, status));
        return;
      end
      c = open_cmds.pop_front();
      c.done = 1;
      c.done_cycle = cycle;
      drop_fill(c);
      if (c.id != id || c.ctx != ctx || c.exp_status != status || c.exp_first != first)
        fail($sformatf("tile %0d completion of %s: expected id %h ctx %0d status %0d first %0d, seen id %h ctx %0d status %0d first %0d",
                       tile, c.describe(), c.id, c.ctx, c.exp_status, c.exp_first, id, ctx, status, first));
      // A beat taken on the edge that also shows the completion counts as late, whichever
      // model sees that edge first.
      if (c.output_left != 0)
        fail($sformatf("tile %0d completion of %s ahead of its data: %0d output beats still due",
                       tile, c.describe(), c.output_left));
      else if (c.output_done > 0 && c.output_cycle >= cycle)
        fail($sformatf("tile %0d completion of %s in the cycle of its last output beat", tile, c.describe()));
      if (c.dir == DIR_H2N && block_beats[c.ctx] != 0)
        fail($sformatf("tile %0d completion of %s with %0d beats of an incomplete block on noc_out",
                       tile, c.describe(), block_beats[c.ctx]));
      block_beats[c.ctx] = 0;
      command_beats[c.ctx] = 0;
      for (int i = 0; i < pull_cmds.size(); i++)
        if (pull_cmds[i] == c) begin
          pull_cmds.delete(i);
          break;
        end
    endfunction

    // The NoC takes whole blocks only, each ended by noc_out_last on its 33rd or 257th beat. After
    // an SGL error it takes the blocks that the spans before the error fill, and the block that
    // the error cuts if the tile has started it.
    function void check_block_beat(bit [5:0] ctx, bit last);
      sdm_command c;
      int beats;
      int blocks;
      // A directed case may queue a later command on the same context, so the oldest is taken.
      c = null;
      foreach (open_cmds[i])
        if (c == null && open_cmds[i].ctx == ctx && open_cmds[i].dir == DIR_H2N)
          c = open_cmds[i];
      block_beats[ctx]++;
      command_beats[ctx]++;
      if (c == null) begin
        fail($sformatf("tile %0d noc_out beat on ctx %0d, which has no host-to-NoC command open", tile, ctx));
        return;
      end
      beats = c.beats_per_block();
      blocks = int'(c.count);
      if (c.exp_status >= ST_SGL_BAD_TYPE && c.exp_status <= ST_SGL_BAD_SEGMENT)
        blocks = int'(c.exp_first) + (c.exp_fill.size() > 0 ? 1 : 0);
      if (command_beats[ctx] > blocks * beats)
        fail($sformatf("tile %0d noc_out beat %0d of a block on ctx %0d is past the %0d blocks due from %s",
                       tile, block_beats[ctx], ctx, blocks, c.describe()));
      else if (last && block_beats[ctx] != beats)
        fail($sformatf("tile %0d noc_out block of %0d beats on ctx %0d, where a block has %0d",
                       tile, block_beats[ctx], ctx, beats));
      else if (!last && block_beats[ctx] == beats)
        fail($sformatf("tile %0d noc_out beat %0d of a block on ctx %0d without noc_out_last", tile, beats, ctx));
      if (last)
        block_beats[ctx] = 0;
    endfunction

    // Only the next command's first part is fetched ahead of its walk, so once a command has
    // fetched any other part, no command ahead of it fetches again.
    function sdm_command command_at(bit [63:0] addr);
      int serial;
      if (addr < SGL_AREA || addr - SGL_AREA >= 64'h1 << 40)
        return null;
      serial = int'((addr - SGL_AREA) >> 22);
      if (!by_serial.exists(serial))
        return null;
      return by_serial[serial];
    endfunction

    function void check_fetch(bit [63:0] addr);
      sdm_command c;
      c = command_at(addr);
      if (c == null)
        return;
      c.fetches++;
      if (c.tile_order < walking_order)
        fail($sformatf("tile %0d fetch at %h for %s after a later command fetched past its first part",
                       tile, addr, c.describe()));
      else if (addr != c.sgl_addr)
        walking_order = c.tile_order;
    endfunction

    // A first part fetched while an earlier command still walks is a prefetch, which needs two
    // free slots. Fetches still returning hold their slots for certain, so three of them leave
    // at most one. Commands ended by an SGL error may leave fetches behind and are not counted.
    function void check_prefetch(bit [63:0] addr, bit [63:0] returning [$]);
      sdm_command c;
      int held;
      c = command_at(addr);
      if (c == null || addr != c.sgl_addr)
        return;
      held = 0;
      foreach (returning[i]) begin
        sdm_command owner;
        owner = command_at(returning[i]);
        if (owner != null && owner.tile_order < c.tile_order &&
            !(owner.exp_status >= ST_SGL_BAD_TYPE && owner.exp_status <= ST_SGL_BAD_SEGMENT))
          held++;
      end
      if (held >= 3) begin
        string list;
        list = "";
        foreach (returning[i])
          list = {list, $sformatf(" %h", returning[i])};
        fail($sformatf("tile %0d prefetch for %s at %h while %0d slots of earlier commands are still returning:%s",
                       tile, c.describe(), addr, held, list));
      end
    endfunction

    // NoC read request by rule; returns the command that it belongs to.
    function sdm_command check_pull(bit [5:0] ctx, bit [15:0] first, int blocks);
      sdm_command c;
      while (pull_cmds.size() > 0) begin
        c = pull_cmds[0];
        if (c.ctx == ctx && c.pulled == int'(first) && c.pulled < int'(c.count))
          break;
        if (c.pulled == int'(c.count) || c.exp_status != ST_OK) begin
          void'(pull_cmds.pop_front());
          c = null;
          continue;
        end
        c = null;
        break;
      end
      if (c == null) begin
        fail($sformatf("tile %0d NoC read request ctx %0d first %0d count %0d matches no command being walked",
                       tile, ctx, first, blocks));
        return null;
      end
      if (blocks < 1 || blocks > (c.size4k ? 1 : 8) || c.pulled + blocks > int'(c.count))
        fail($sformatf("tile %0d NoC read request of %s first %0d count %0d out of range",
                       tile, c.describe(), first, blocks));
      c.pulled += blocks;
      return c;
    endfunction
  endclass

  sdm_tile_board boards [8];

  function automatic void boards_init();
    for (int t = 0; t < 8; t++)
      boards[t] = new(t);
  endfunction

  function automatic bit boards_idle();
    for (int t = 0; t < 8; t++)
      if (!boards[t].idle())
        return 0;
    return 1;
  endfunction

  // NEIGHBOUR SETTINGS
  // Ready and gap figures are percentages; a hold freezes that side.
  class sdm_knobs;
    int rreq_ready = 100;
    int rdat_gap = 0;
    bit rdat_shuffle = 0;
    int rdat_latency_min = 4;
    int rdat_latency_max = 4;
    int rdat_bound = 0;           // a read that has waited this long returns next, 0 for none
    int rdat_gather = 0;          // returns wait until this many reads are open
    bit rdat_hold = 0;
    bit rdat_junk = 1;            // random bytes outside the request
    int wreq_ready = 100;
    int wdat_ready = 100;
    bit wdat_hold = 0;
    int noc_out_ready = 100;
    bit noc_out_hold = 0;
    int noc_out_pause_beat = 0;   // noc_out held after this beat of every block, 0 for never
    int noc_out_pause_cycles = 0;
    int noc_in_gap = 0;
    int noc_in_latency = 4;
    int noc_in_latency_max = 0;   // above noc_in_latency, each pull draws its latency up to this
    bit noc_in_hold = 0;
    bit noc_one_order = 0;        // reads and writes served from one queue in arrival order
  endclass

  sdm_knobs knobs [8];
  int order_stalls [8] = '{default: 0};              // noc_out write beats held behind a NoC read
  longint unsigned return_wait [8] = '{default: 0};   // longest wait of a host read for its return

  // descriptor source and completion side, shared by all tiles
  int desc_ready_percent = 100;
  int desc_gap = 0;
  bit desc_shuffle = 1;
  int desc_interleave = 0;        // chance of switching to another open return between descriptors
  int desc_bound = 0;             // a fetch that has waited this long returns next, 0 for none
  int cmd_gap = 0;                // chance of a gap on the command stream, within packets too
  int desc_latency_min = 2;
  int desc_latency_max = 10;
  int desc_last_hold = 0;         // cycles held before the last descriptor of every return
  bit tcmd_steady = 0;            // the tile bench's station sends commands without random gaps
  int cpl_ready_percent = 100;
  int cpl_credit_max = 4;
  bit cpl_hold = 0;               // cpl_ready and tcpl_credit held low

  function automatic void knobs_init();
    for (int t = 0; t < 8; t++)
      knobs[t] = new();
  endfunction

  function automatic void knobs_stress(int tile);
    desc_ready_percent = 70;
    desc_gap = 20;
    desc_interleave = 30;
    desc_bound = 0;
    cmd_gap = 20;
    desc_latency_max = 20;
    cpl_ready_percent = 60;
    cpl_credit_max = 12;
    knobs[tile].rreq_ready = 60;
    knobs[tile].rdat_gap = 30;
    knobs[tile].rdat_shuffle = 1;
    knobs[tile].rdat_latency_min = 1;
    knobs[tile].rdat_latency_max = 40;
    knobs[tile].wreq_ready = 60;
    knobs[tile].wdat_ready = 55;
    knobs[tile].noc_out_ready = 55;
    knobs[tile].noc_in_gap = 30;
    knobs[tile].noc_in_latency = 12;
  endfunction

  function automatic void knobs_fast(int tile);
    desc_ready_percent = 100;
    desc_gap = 0;
    desc_interleave = 0;
    desc_bound = HOST_RETURN_BOUND;
    cmd_gap = 0;
    desc_latency_max = 10;
    cpl_ready_percent = 100;
    cpl_credit_max = 4;
    knobs[tile] = new();
    knobs[tile].rdat_shuffle = 1;
    knobs[tile].rdat_latency_min = 8;
    knobs[tile].rdat_latency_max = 24;
    knobs[tile].rdat_bound = HOST_RETURN_BOUND;
  endfunction

  // Writes the descriptors as chained segments of per_segment descriptors and points SGL1 at them.
  function automatic void link_segments(sdm_command c, bit [127:0] descriptors [$], int per_segment,
                                        bit [63:0] sgl_addr);
    int segments;
    int stride;
    segments = (descriptors.size() + per_segment - 1) / per_segment;
    if (segments == 0)
      segments = 1;
    stride = ((per_segment + 1) * 16 + 255) / 256 * 256;
    for (int s = 0; s < segments; s++) begin
      bit [127:0] segment [$];
      int first;
      int last;
      first = s * per_segment;
      last = first + per_segment;
      if (last > descriptors.size())
        last = descriptors.size();
      for (int i = first; i < last; i++)
        segment.push_back(descriptors[i]);
      if (s < segments - 1) begin
        int next_size;
        next_size = descriptors.size() - last;
        if (next_size > per_segment)
          next_size = per_segment + 1;
        segment.push_back(desc_link(s + 1 == segments - 1, sgl_addr + 64'(stride * (s + 1)), 32'(16 * next_size)));
      end
      write_segment(sgl_addr + 64'(stride * s), segment);
      if (s == 0) begin
        c.sgl_addr = sgl_addr;
        c.sgl_len = 17'(16 * segment.size());
        c.sgl_last = (segments == 1);
      end
    end
  endfunction

  // DIRECTED CASES AGAINST THE BENCH PREDICTION
  function automatic string request_text(sdm_req_t r);
    return $sformatf("addr %h len %0d keyed %0d key %h", r.addr, r.len, r.keyed, r.key);
  endfunction

  // Compares the bench's own prediction of one list with the model's, and keeps the model's.
  function automatic void merge_requests(string what, string name, int tile, sdm_req_t predicted [$],
                                         sdm_req_t from_model [$], sdm_command cmds [$], bit is_read);
    bit same;
    same = (predicted.size() == from_model.size());
    for (int i = 0; same && i < predicted.size(); i++)
      if (predicted[i].addr != from_model[i].addr || predicted[i].len != from_model[i].len ||
          predicted[i].keyed != from_model[i].keyed || predicted[i].key != from_model[i].key) begin
        fail($sformatf("case %s tile %0d %s #%0d: model %s, bench %s", name, tile, what, i,
                       request_text(from_model[i]), request_text(predicted[i])));
        same = 0;
      end
    if (predicted.size() != from_model.size())
      fail($sformatf("case %s tile %0d: model lists %0d %s, bench predicts %0d", name, tile,
                     from_model.size(), what, predicted.size()));
    if (!same && cmds.size() > 0) begin
      foreach (cmds[k])
        if (is_read)
          cmds[k].exp_rreq.delete();
        else
          cmds[k].exp_wreq.delete();
      foreach (from_model[i])
        if (is_read)
          cmds[0].exp_rreq.push_back(from_model[i]);
        else
          cmds[0].exp_wreq.push_back(from_model[i]);
    end
  endfunction

  function automatic void merge_beats(string what, string name, int tile, sdm_beat_t predicted [$],
                                      sdm_beat_t from_model [$], sdm_command cmds [$], bit is_noc);
    bit same;
    same = (predicted.size() == from_model.size());
    for (int i = 0; same && i < predicted.size(); i++)
      if (predicted[i].data != from_model[i].data || predicted[i].mask != from_model[i].mask ||
          predicted[i].last != from_model[i].last || (is_noc && predicted[i].ctx != from_model[i].ctx)) begin
        fail($sformatf("case %s tile %0d %s beat #%0d: model %h/%h last %0d, bench %h/%h last %0d", name, tile,
                       what, i, from_model[i].data, from_model[i].mask, from_model[i].last,
                       predicted[i].data, predicted[i].mask, predicted[i].last));
        same = 0;
      end
    if (predicted.size() != from_model.size())
      fail($sformatf("case %s tile %0d: model lists %0d %s beats, bench predicts %0d", name, tile,
                     from_model.size(), what, predicted.size()));
    if (!same && cmds.size() > 0) begin
      foreach (cmds[k]) begin
        if (is_noc)
          cmds[k].exp_noc.delete();
        else
          cmds[k].exp_wdat.delete();
        cmds[k].output_left = 0;
      end
      foreach (from_model[i]) begin
        sdm_beat_t beat;
        beat = from_model[i];
        beat.serial = 0;
        if (is_noc)
          cmds[0].exp_noc.push_back(beat);
        else
          cmds[0].exp_wdat.push_back(beat);
      end
    end
  endfunction

  // BENCH INTERFACE
  event tick;
  sdm_command issue_queue [$];
  int bench_busy = 0;
  int tile_count = 1;
  bit reset_request = 0;
  int reset_length = 8;
  bit reset_scramble = 0;
  sdm_command reset_present [$];
  bit present_due = 0;            // a transfer must be offered in the first cycle after reset
  int fetches_open = 0;           // descriptor fetches requested and not fully returned
  int reset_edges = 0;            // rising edges with rst_n low in the last finished reset

  // Latency probes: the cycle at which the input side starts, then the output side answers.
  bit probe_armed [8] = '{default: 0};
  longint unsigned probe_in [8] = '{default: 0};
  longint unsigned probe_out [8] = '{default: 0};

  bit fetch_probe_armed [8] = '{default: 0};
  longint unsigned fetch_probe_in [8] = '{default: 0};
  longint unsigned fetch_probe_out [8] = '{default: 0};

  function automatic void fetch_probe_arm(int tile);
    fetch_probe_armed[tile] = 1;
    fetch_probe_in[tile] = 0;
    fetch_probe_out[tile] = 0;
  endfunction

  function automatic void fetch_probe_start(int tile);
    if (fetch_probe_armed[tile] && fetch_probe_in[tile] == 0)
      fetch_probe_in[tile] = cycle;
  endfunction

  function automatic void fetch_probe_stop(int tile);
    if (fetch_probe_armed[tile] && fetch_probe_in[tile] != 0 && fetch_probe_out[tile] == 0)
      fetch_probe_out[tile] = cycle;
  endfunction

  function automatic void probe_arm(int tile);
    probe_armed[tile] = 1;
    probe_in[tile] = 0;
    probe_out[tile] = 0;
  endfunction

  function automatic void probe_start(int tile);
    if (probe_armed[tile] && probe_in[tile] == 0)
      probe_in[tile] = cycle;
  endfunction

  function automatic void probe_stop(int tile);
    if (probe_armed[tile] && probe_in[tile] != 0 && probe_out[tile] == 0)
      probe_out[tile] = cycle;
  endfunction

endpackage
