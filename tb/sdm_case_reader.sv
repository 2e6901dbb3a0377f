`timescale 1ns / 1ps

module sdm_case_reader
  import sdm_tb_pkg::*;
#(
  parameter string ROOT = "tests/cases"
) ();

  localparam int MEM_WORDS = 65536;
  localparam int CMD_WORDS = 512;
  localparam int TCMD_WORDS = 128;
  localparam int SOURCE_WORDS = 16384;
  localparam int REQ_WORDS = 4096;
  localparam int BEAT_WORDS = 16384;
  localparam int CPL_WORDS = 512;

  bit [127:0] index_words [64];
  bit [63:0]  head [16];
  bit [127:0] mem_words [MEM_WORDS];
  bit [135:0] cmd_words [CMD_WORDS];
  bit [255:0] tcmd_words [TCMD_WORDS];
  bit [127:0] source_words [SOURCE_WORDS];
  bit [127:0] rreq_words [REQ_WORDS];
  bit [143:0] noc_words [BEAT_WORDS];
  bit [127:0] wreq_words [REQ_WORDS];
  bit [159:0] wdat_words [BEAT_WORDS];
  bit [63:0]  cpl_words [CPL_WORDS];

  string names [$];
  sdm_command tile_cmds [8][$];
  bit tile_waits [8][$];
  bit [63:0] decode_cpl [$];

  task automatic read_index();
    names.delete();
    foreach (index_words[i])
      index_words[i] = '0;
    $readmemh({ROOT, "/index.hex"}, index_words);
    foreach (index_words[i]) begin
      string name;
      if (index_words[i] == 0)
        break;
      name = "";
      for (int k = 15; k >= 0; k--)
        if (index_words[i][8 * k +: 8] != 0)
          name = {name, string'(index_words[i][8 * k +: 8])};
      names.push_back(name);
    end
  endtask

  // Loads one case: host memory, the engine stream, and per tile the commands with their results.
  task automatic load(string name);
    string dir;
    int counts [9];
    sdm_req_t model_rreq [8][$];
    sdm_req_t model_wreq [8][$];
    sdm_beat_t model_noc [8][$];
    sdm_beat_t model_wdat [8][$];
    bit [63:0] model_cpl [8][$];
    bit [63:0] base;

    dir = {ROOT, "/", name};
    foreach (head[i])
      head[i] = '0;
    foreach (mem_words[i])
      mem_words[i] = '0;
    foreach (cmd_words[i])
      cmd_words[i] = '0;
    foreach (tcmd_words[i])
      tcmd_words[i] = '0;
    foreach (source_words[i])
      source_words[i] = '0;
    foreach (rreq_words[i])
      rreq_words[i] = '0;
    foreach (noc_words[i])
      noc_words[i] = '0;
    foreach (wreq_words[i])
      wreq_words[i] = '0;
    foreach (wdat_words[i])
      wdat_words[i] = '0;
    foreach (cpl_words[i])
      cpl_words[i] = '0;
    $readmemh({dir, "/head.hex"}, head);
    $readmemh({dir, "/mem.hex"}, mem_words);
    $readmemh({dir, "/cmd.hex"}, cmd_words);
    $readmemh({dir, "/tcmd.hex"}, tcmd_words);
    $readmemh({dir, "/noc_src.hex"}, source_words);
    $readmemh({dir, "/rreq.hex"}, rreq_words);
    $readmemh({dir, "/noc.hex"}, noc_words);
    $readmemh({dir, "/wreq.hex"}, wreq_words);
    $readmemh({dir, "/wdat.hex"}, wdat_words);
    $readmemh({dir, "/cpl.hex"}, cpl_words);
    for (int i = 0; i < 9; i++)
      counts[i] = int'(head[i + 1]);
    base = head[0];

    host_memory.clear(1);
    foreach (mem_words[i])
      if (mem_words[i] != 0)
        host_memory.write_word(base + 64'(16 * i), mem_words[i]);

    for (int t = 0; t < 8; t++) begin
      tile_cmds[t].delete();
      tile_waits[t].delete();
    end
    decode_cpl.delete();

    // commands that reach a tile
    for (int i = 0; i < counts[1] && i < TCMD_WORDS; i++) begin
      sdm_command c;
      int source_base;
      c = new();
      c.from_tcmd(tcmd_words[i][191:0]);
      c.tile = int'(tcmd_words[i][194:192]);
      source_base = int'(tcmd_words[i][255:224]);
      if (c.dir == DIR_N2H)
        for (int k = 0; k < int'(c.count) * c.beats_per_block(); k++)
          c.source.push_back(source_words[source_base + k]);
      c.predict();
      tile_cmds[c.tile].push_back(c);
      tile_waits[c.tile].push_back(tcmd_words[i][200]);
    end

    // the model's results, per tile
    for (int i = 0; i < counts[3] && i < REQ_WORDS; i++) begin
      sdm_req_t r;
      r.addr = rreq_words[i][63:0];
      r.len = rreq_words[i][76:64];
      r.keyed = rreq_words[i][80];
      r.key = rreq_words[i][127:96];
      r.serial = 0;
      model_rreq[rreq_words[i][86:84]].push_back(r);
    end
    for (int i = 0; i < counts[5] && i < REQ_WORDS; i++) begin
      sdm_req_t r;
      r.addr = wreq_words[i][63:0];
      r.len = wreq_words[i][76:64];
      r.keyed = wreq_words[i][80];
      r.key = wreq_words[i][127:96];
      r.serial = 0;
      model_wreq[wreq_words[i][86:84]].push_back(r);
    end
    for (int i = 0; i < counts[4] && i < BEAT_WORDS; i++) begin
      sdm_beat_t beat;
      beat.data = noc_words[i][127:0];
      beat.last = noc_words[i][136];
      beat.mask = beat.last ? 16'h00ff : 16'hffff;
      beat.data = beat.last ? {64'h0, beat.data[63:0]} : beat.data;
      beat.ctx = noc_words[i][133:128];
      beat.serial = 0;
      model_noc[noc_words[i][142:140]].push_back(beat);
    end
    for (int i = 0; i < counts[6] && i < BEAT_WORDS; i++) begin
      sdm_beat_t beat;
      beat.data = wdat_words[i][127:0];
      beat.mask = wdat_words[i][143:128];
      beat.last = wdat_words[i][144];
      beat.ctx = 0;
      beat.serial = 0;
      model_wdat[wdat_words[i][150:148]].push_back(beat);
    end
    for (int i = 0; i < counts[7] && i < CPL_WORDS; i++) begin
      bit [3:0] status;
      status = cpl_words[i][31:28];
      if (status >= ST_BAD_PACKET && status <= ST_CONTEXT_BUSY)
        decode_cpl.push_back(cpl_words[i]);
      else
        model_cpl[cpl_words[i][24:22]].push_back(cpl_words[i]);
    end

    // the bench's prediction against the model
    for (int t = 0; t < 8; t++) begin
      sdm_req_t predicted_rreq [$];
      sdm_req_t predicted_wreq [$];
      sdm_beat_t predicted_noc [$];
      sdm_beat_t predicted_wdat [$];
      foreach (tile_cmds[t][k]) begin
        foreach (tile_cmds[t][k].exp_rreq[i])
          predicted_rreq.push_back(tile_cmds[t][k].exp_rreq[i]);
        foreach (tile_cmds[t][k].exp_wreq[i])
          predicted_wreq.push_back(tile_cmds[t][k].exp_wreq[i]);
        foreach (tile_cmds[t][k].exp_noc[i])
          predicted_noc.push_back(tile_cmds[t][k].exp_noc[i]);
        foreach (tile_cmds[t][k].exp_wdat[i])
          predicted_wdat.push_back(tile_cmds[t][k].exp_wdat[i]);
      end
      merge_requests("host reads", name, t, predicted_rreq, model_rreq[t], tile_cmds[t], 1);
      merge_requests("host writes", name, t, predicted_wreq, model_wreq[t], tile_cmds[t], 0);
      merge_beats("noc_out", name, t, predicted_noc, model_noc[t], tile_cmds[t], 1);
      merge_beats("host_wdat", name, t, predicted_wdat, model_wdat[t], tile_cmds[t], 0);
      if (model_cpl[t].size() != tile_cmds[t].size())
        fail($sformatf("case %s tile %0d: model lists %0d completions for %0d commands", name, t,
                       model_cpl[t].size(), tile_cmds[t].size()));
      foreach (tile_cmds[t][k]) begin
        sdm_command c;
        c = tile_cmds[t][k];
        if (k < model_cpl[t].size()) begin
          bit [63:0] m;
          m = model_cpl[t][k];
          if (m[15:0] != c.id || m[21:16] != c.ctx || m[31:28] != c.exp_status || m[47:32] != c.exp_first)
            fail($sformatf("case %s tile %0d completion #%0d: model id %h ctx %0d status %0d first %0d, bench status %0d first %0d",
                           name, t, k, m[15:0], m[21:16], m[31:28], m[47:32], c.exp_status, c.exp_first));
          c.exp_status = m[31:28];
          c.exp_first = m[47:32];
        end
        c.output_left = 0;
        foreach (c.exp_noc[i])
          if (c.exp_noc[i].serial == c.serial)
            c.output_left++;
        foreach (c.exp_wdat[i])
          if (c.exp_wdat[i].serial == c.serial)
            c.output_left++;
      end
    end
  endtask

endmodule
