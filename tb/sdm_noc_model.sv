`timescale 1ns / 1ps

module sdm_noc_model
  import sdm_tb_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scramble,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [127:0] out_data,
  input  logic         out_rd,
  input  logic [5:0]   out_ctx,
  input  logic         out_last,
  output logic         in_valid,
  input  logic         in_ready,
  output logic [127:0] in_data,
  output logic         in_last
);

  typedef struct {
    sdm_command      cmd;
    int              first;
    int              blocks;
    longint unsigned due;
  } pull_t;

  // With noc_one_order set, write beats and read requests wait in one queue and leave it
  // strictly in arrival order. A read stays at the head until its last beat is taken on
  // noc_in, so noc_out stalls once the queue behind it is full.
  localparam int ORDER_DEPTH = 4;

  typedef struct {
    bit    read;
    bit    started;
    pull_t pull;
  } order_t;

  pull_t pulls [$];
  order_t order [$];
  pull_t current;
  bit serving;
  int beat;
  int beats;
  int refused;
  int pause_left;
  bit heard;                      // the last cycle's own outputs were live
  bit out_waiting;
  bit [135:0] out_held;

  function automatic bit [127:0] source_beat(pull_t p, int index);
    return p.cmd.source[p.first * p.cmd.beats_per_block() + index];
  endfunction

  sdm_random rng;

  // A pull that draws a shorter latency than the one ahead of it still waits its turn.
  function automatic longint unsigned pull_due();
    if (knobs[TILE].noc_in_latency_max > knobs[TILE].noc_in_latency)
      return cycle + 64'(rng.range(knobs[TILE].noc_in_latency, knobs[TILE].noc_in_latency_max));
    return cycle + 64'(knobs[TILE].noc_in_latency);
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed, 200 + TILE);
  end

  always @(posedge clk) begin
    if (reset) begin
      heard = 0;
      pulls.delete();
      order.delete();
      serving = 0;
      refused = 0;
      pause_left = 0;
      out_waiting = 0;
      if (scramble) begin
        out_ready <= 1'(rng.next());
        in_valid <= 1'(rng.next());
        in_data <= rng.wide();
        in_last <= 1'(rng.next());
      end else begin
        out_ready <= 0;
        in_valid <= 0;
      end
    end else begin

      // NOC OUTPUT
      if (out_waiting && (!out_valid || out_held != {out_data, out_rd, out_ctx, out_last}))
        fail($sformatf("tile %0d noc_out dropped or changed before it was taken", TILE));
      out_waiting = heard && out_valid && !out_ready;
      if (out_waiting && !out_rd && order.size() > 0 && order[0].read)
        order_stalls[TILE]++;
      out_held = {out_data, out_rd, out_ctx, out_last};
      if (out_valid && !out_rd)
        probe_stop(TILE);
      if (heard && out_valid && out_ready) begin
        note_progress();
        if (out_rd) begin
          pull_t p;
          if (!out_last)
            fail($sformatf("tile %0d NoC read request without noc_out_last", TILE));
          p.cmd = boards[TILE].check_pull(out_ctx, out_data[15:0], int'(out_data[19:16]));
          p.first = int'(out_data[15:0]);
          p.blocks = int'(out_data[19:16]);
          p.due = pull_due();
          if (p.cmd != null && knobs[TILE].noc_one_order) begin
            order_t entry;
            entry.read = 1;
            entry.started = 0;
            entry.pull = p;
            order.push_back(entry);
          end else if (p.cmd != null) begin
            pulls.push_back(p);
          end
        end else begin
          boards[TILE].check_block_beat(out_ctx, out_last);
          boards[TILE].check_beat("noc_out", boards[TILE].exp_noc, out_data, 16'h0, 0, out_last,
                                  out_ctx, 1);
          if (knobs[TILE].noc_out_pause_beat != 0 &&
              boards[TILE].block_beats[out_ctx] == knobs[TILE].noc_out_pause_beat)
            pause_left = knobs[TILE].noc_out_pause_cycles;
          if (out_last && boards[TILE].measure)
            boards[TILE].block_cycles.push_back(cycle);
          if (knobs[TILE].noc_one_order) begin
            order_t entry;
            entry.read = 0;
            entry.started = 0;
            order.push_back(entry);
          end
        end
      end
      if (pause_left > 0)
        pause_left--;
      if (knobs[TILE].noc_one_order)
        out_ready <= !knobs[TILE].noc_out_hold && order.size() < ORDER_DEPTH;
      else
        out_ready <= !knobs[TILE].noc_out_hold && pause_left == 0 && rng.chance(knobs[TILE].noc_out_ready);

      // NOC INPUT
      if (heard && serving && in_valid && !in_ready) begin
        refused++;
        if (refused > READY_LOW_LIMIT)
          fail($sformatf("tile %0d noc_in_ready low for %0d cycles with a beat waiting", TILE, refused));
      end else begin
        refused = 0;
      end
      if (heard && serving && in_valid && in_ready) begin
        probe_start(TILE);
        note_progress();
        if (in_last && boards[TILE].measure)
          boards[TILE].noc_in_block_ends.push_back(cycle);
        beat++;
        if (beat == beats)
          serving = 0;
      end
      if (!serving && pulls.size() > 0 && pulls[0].due <= cycle && !knobs[TILE].noc_in_hold) begin
        current = pulls.pop_front();
        serving = 1;
        beat = 0;
        beats = current.blocks * current.cmd.beats_per_block();
      end
      if (serving && in_valid && !in_ready) begin
      end else if (serving && !rng.chance(knobs[TILE].noc_in_gap)) begin
        bit [127:0] data;
        bit block_end;
        data = source_beat(current, beat);
        block_end = ((beat + 1) % current.cmd.beats_per_block() == 0);

        // Lanes 8 to 15 of a block's last beat carry no bytes, so they get random values.
        if (block_end)
          data[127:64] = rng.next64();
        in_valid <= 1;
        in_data <= data;
        in_last <= block_end;
      end else begin
        in_valid <= 0;
        in_data <= rng.wide();
        in_last <= 1'(rng.next());
      end

      // ONE ORDER
      if (order.size() > 0) begin
        if (!order[0].read) begin
          if (rng.chance(knobs[TILE].noc_out_ready))
            void'(order.pop_front());
        end else if (!order[0].started) begin
          order[0].pull.due = pull_due();
          order[0].started = 1;
          pulls.push_back(order[0].pull);
        end else if (!serving && pulls.size() == 0) begin
          void'(order.pop_front());
        end
      end
      heard = 1;
    end
  end

endmodule
