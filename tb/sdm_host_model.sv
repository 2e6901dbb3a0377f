`timescale 1ns / 1ps

module sdm_host_model
  import sdm_tb_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scramble,
  input  logic         rreq_valid,
  output logic         rreq_ready,
  input  logic [63:0]  rreq_addr,
  input  logic [12:0]  rreq_len,
  input  logic [8:0]   rreq_tag,
  input  logic         rreq_keyed,
  input  logic [31:0]  rreq_key,
  output logic         rdat_valid,
  input  logic         rdat_ready,
  output logic [127:0] rdat_data,
  output logic [8:0]   rdat_tag,
  output logic         rdat_last,
  input  logic         wreq_valid,
  output logic         wreq_ready,
  input  logic [63:0]  wreq_addr,
  input  logic [12:0]  wreq_len,
  input  logic         wreq_keyed,
  input  logic [31:0]  wreq_key,
  input  logic         wdat_valid,
  output logic         wdat_ready,
  input  logic [127:0] wdat_data,
  input  logic [15:0]  wdat_strb,
  input  logic         wdat_last
);

  typedef struct {
    bit [63:0]       addr;
    int unsigned     len;
    bit [8:0]        tag;
    longint unsigned issued;
    longint unsigned due;
    sdm_command      first_of;        // command whose first read this is
  } read_t;

  read_t open_reads [$];
  read_t current;
  bit returning;
  int beat;
  int beats;
  int writes_accepted;
  int writes_finished;
  int write_beat;                 // beats taken of the current write
  int refused;
  bit heard;                      // the last cycle's own outputs were live

  // held-payload checks
  bit rreq_waiting;
  bit [118:0] rreq_held;
  bit wreq_waiting;
  bit [109:0] wreq_held;
  bit wdat_waiting;
  bit [144:0] wdat_held;

  function automatic bit [127:0] return_beat(read_t r, int index);
    bit [63:0] row;
    bit [127:0] data;
    row = {r.addr[63:4], 4'h0} + 64'(16 * index);
    data = host_memory.read_word(row);
    if (knobs[TILE].rdat_junk)
      for (int j = 0; j < 16; j++)
        if (row + 64'(j) < r.addr || row + 64'(j) >= r.addr + 64'(r.len))
          data[8 * j +: 8] = 8'(rng.next());
    return data;
  endfunction

  function automatic int beats_of(read_t r);
    return int'(((r.addr + 64'(r.len) - 1) >> 4) - (r.addr >> 4)) + 1;
  endfunction

  // Open reads are kept oldest first. Under a bound, a random pick that would hold the oldest
  // read past the bound gives way to it.
  function automatic int pick_return();
    int eligible [$];
    int pick;
    if (knobs[TILE].rdat_hold || open_reads.size() == 0)
      return -1;
    if (open_reads.size() < knobs[TILE].rdat_gather && cycle < open_reads[0].due + 64)
      return -1;
    foreach (open_reads[i])
      if (open_reads[i].due <= cycle)
        eligible.push_back(i);
    if (eligible.size() == 0)
      return -1;
    pick = knobs[TILE].rdat_shuffle ? eligible[rng.next() % eligible.size()] : eligible[0];
    if (knobs[TILE].rdat_bound > 0 && pick != 0 &&
        cycle + 64'(beats_of(open_reads[pick])) >= open_reads[0].issued + 64'(knobs[TILE].rdat_bound))
      pick = 0;
    return pick;
  endfunction

  sdm_random rng;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed, 100 + TILE);
  end

  always @(posedge clk) begin
    if (reset) begin
      heard = 0;
      open_reads.delete();
      returning = 0;
      writes_accepted = 0;
      writes_finished = 0;
      write_beat = 0;
      refused = 0;
      rreq_waiting = 0;
      wreq_waiting = 0;
      wdat_waiting = 0;
      if (scramble) begin
        rreq_ready <= 1'(rng.next());
        rdat_valid <= 1'(rng.next());
        rdat_data <= rng.wide();
        rdat_tag <= 9'(rng.next());
        rdat_last <= 1'(rng.next());
        wreq_ready <= 1'(rng.next());
        wdat_ready <= 1'(rng.next());
      end else begin
        rreq_ready <= 0;
        rdat_valid <= 0;
        wreq_ready <= 0;
        wdat_ready <= 0;
      end
    end else begin

      // READ REQUESTS
      if (rreq_waiting && (!rreq_valid || rreq_held != {rreq_addr, rreq_len, rreq_tag, rreq_keyed, rreq_key}))
        fail($sformatf("tile %0d host_rreq dropped or changed before it was taken", TILE));
      rreq_waiting = heard && rreq_valid && !rreq_ready;
      rreq_held = {rreq_addr, rreq_len, rreq_tag, rreq_keyed, rreq_key};
      if (rreq_valid)
        fetch_probe_stop(TILE);
      if (heard && rreq_valid && rreq_ready) begin
        read_t r;
        r.first_of = null;
        if (boards[TILE].exp_rreq.size() > 0 && boards[TILE].by_serial.exists(boards[TILE].exp_rreq[0].serial))
          r.first_of = boards[TILE].by_serial[boards[TILE].exp_rreq[0].serial];
        if (r.first_of != null && r.first_of.read_cycle != 0)
          r.first_of = null;
        if (r.first_of != null)
          r.first_of.read_cycle = cycle;
        foreach (open_reads[i])
          if (open_reads[i].tag == rreq_tag)
            fail($sformatf("tile %0d host read tag %0d reused while open", TILE, rreq_tag));
        if (returning && current.tag == rreq_tag)
          fail($sformatf("tile %0d host read tag %0d reused while returning", TILE, rreq_tag));
        boards[TILE].check_request("host read", boards[TILE].exp_rreq, rreq_addr, rreq_len,
                                   rreq_keyed, rreq_key);
        r.addr = rreq_addr;
        r.len = rreq_len;
        r.tag = rreq_tag;
        r.issued = cycle;
        r.due = cycle + rng.range(knobs[TILE].rdat_latency_min, knobs[TILE].rdat_latency_max);
        open_reads.push_back(r);
        note_progress();
      end
      rreq_ready <= rng.chance(knobs[TILE].rreq_ready);

      // READ DATA
      if (heard && rdat_valid && !rdat_ready) begin
        refused++;
        if (refused > READY_LOW_LIMIT)
          fail($sformatf("tile %0d host_rdat_ready low for %0d cycles with a beat waiting", TILE, refused));
      end else begin
        refused = 0;
      end
      if (heard && returning && rdat_valid && rdat_ready) begin
        probe_start(TILE);
        note_progress();
        if (beat == 0 && current.first_of != null)
          current.first_of.data_cycle = cycle;
        beat++;
        if (beat == beats)
          returning = 0;
      end
      if (returning) begin
        if (rdat_ready || !rdat_valid) begin
          rdat_valid <= 1;
          rdat_data <= return_beat(current, beat);
          rdat_tag <= current.tag;
          rdat_last <= (beat == beats - 1);
        end
      end else begin
        int index;
        index = -1;
        if (!rng.chance(knobs[TILE].rdat_gap))
          index = pick_return();
        if (index >= 0) begin
          current = open_reads[index];
          open_reads.delete(index);
          returning = 1;
          beat = 0;
          beats = beats_of(current);
          if (cycle - current.issued > return_wait[TILE])
            return_wait[TILE] = cycle - current.issued;
          rdat_valid <= 1;
          rdat_data <= return_beat(current, 0);
          rdat_tag <= current.tag;
          rdat_last <= (beats == 1);
        end else begin
          rdat_valid <= 0;
          rdat_data <= rng.wide();
          rdat_tag <= 9'(rng.next());
          rdat_last <= 1'(rng.next());
        end
      end

      // WRITE REQUESTS
      if (wreq_waiting && (!wreq_valid || wreq_held != {wreq_addr, wreq_len, wreq_keyed, wreq_key}))
        fail($sformatf("tile %0d host_wreq dropped or changed before it was taken", TILE));
      wreq_waiting = heard && wreq_valid && !wreq_ready;
      wreq_held = {wreq_addr, wreq_len, wreq_keyed, wreq_key};
      if (heard && wreq_valid && wreq_ready) begin
        boards[TILE].check_request("host write", boards[TILE].exp_wreq, wreq_addr, wreq_len,
                                   wreq_keyed, wreq_key);
        writes_accepted++;
        note_progress();
      end
      wreq_ready <= rng.chance(knobs[TILE].wreq_ready);

      // WRITE DATA
      if (wdat_waiting && (!wdat_valid || wdat_held != {wdat_data, wdat_strb, wdat_last}))
        fail($sformatf("tile %0d host_wdat dropped or changed before it was taken", TILE));
      if (heard && wdat_valid && !wdat_waiting)
        for (int j = 0; j < 16; j++)
          if (!wdat_strb[j] && wdat_data[8 * j +: 8] != 8'h00)
            fail($sformatf("tile %0d host write %0d beat %0d: byte %0d is %h with its strobe bit low",
                           TILE, writes_finished, write_beat, j, wdat_data[8 * j +: 8]));
      wdat_waiting = heard && wdat_valid && !wdat_ready;
      wdat_held = {wdat_data, wdat_strb, wdat_last};
      if (wdat_valid)
        probe_stop(TILE);
      if (heard && wdat_valid && wdat_ready) begin
        if (writes_finished >= writes_accepted)
          fail($sformatf("tile %0d host write data ahead of its write request", TILE));
        boards[TILE].check_beat("host write data", boards[TILE].exp_wdat, wdat_data, wdat_strb, 1,
                                wdat_last, 6'h0, 0);
        write_beat++;
        if (wdat_last) begin
          writes_finished++;
          write_beat = 0;
        end
        note_progress();
      end
      wdat_ready <= !knobs[TILE].wdat_hold && rng.chance(knobs[TILE].wdat_ready);
      heard = 1;
    end
  end

endmodule
