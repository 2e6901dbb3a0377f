// Pin registers and two-entry output buffers of the host and NoC streams, with the NoC read request merge.
module sdm_stream_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_reset,         // high from the first cycle rst_n is low at the pin

  // HOST READ DATA
  input  logic         host_rdat_valid,
  output logic         host_rdat_ready,
  input  logic [127:0] host_rdat_data,
  input  logic [8:0]   host_rdat_tag,
  input  logic         host_rdat_last,

  // HOST WRITE DATA
  output logic         host_wdat_valid,
  input  logic         host_wdat_ready,
  input  logic         host_wreq_taken,    // a write request was accepted at the pins
  output logic [127:0] host_wdat_data,
  output logic [15:0]  host_wdat_strb,
  output logic         host_wdat_last,

  // NoC OUTPUT
  output logic         noc_out_valid,
  input  logic         noc_out_ready,
  output logic [127:0] noc_out_data,
  output logic         noc_out_rd,
  output logic [5:0]   noc_out_ctx,
  output logic         noc_out_last,

  // NoC INPUT
  input  logic         noc_in_valid,
  output logic         noc_in_ready,
  input  logic [127:0] noc_in_data,

  // BEATS TOWARDS THE REORDER BUFFER
  output logic         host_valid,
  output logic [127:0] host_data,
  output logic [8:0]   host_tag,
  output logic         host_last,
  output logic         host_waiting,
  output logic         noc_valid,
  output logic [127:0] noc_data,
  output logic         noc_waiting,
  input  logic         host_ready_next,
  input  logic         noc_ready_next,

  // STAGE 7
  input  logic         stage7_valid,
  input  logic         stage7_to_noc,
  input  logic         stage7_to_host,
  input  logic [127:0] stage7_data,
  input  logic [15:0]  stage7_strobe,
  input  logic         stage7_last,
  input  logic         stage7_long,        // the beat belongs to a 4104-byte block
  input  logic [5:0]   stage7_ctx,
  input  logic         stage7_end,
  input  logic [3:0]   stage7_status,
  input  logic [15:0]  stage7_block,
  output logic         stage7_leave,

  // NoC PULL
  input  logic         pull_valid,
  output logic         pull_ready,
  input  logic [5:0]   pull_ctx,
  input  logic [15:0]  pull_block,
  input  logic [3:0]   pull_count,
  input  logic [8:0]   pull_slot,
  input  logic [8:0]   read_slot,          // next reorder slot that the datapath reads

  // COMMAND DONE
  output logic         done_valid,
  input  logic         done_ready,
  output logic [5:0]   done_ctx,
  output logic [3:0]   done_status,
  output logic [15:0]  done_block,
  output logic         done_final          // the last beat of the command in done left its port
);

  // INPUT PIN REGISTERS
  // Valid is captured raw and qualified with the ready that was on the pin in the same cycle.
  logic host_pin_valid;
  logic host_pin_ready;
  logic noc_pin_valid;
  logic noc_pin_ready;

  always_ff @(posedge clk) begin
    host_pin_valid <= host_rdat_valid;
    host_pin_ready <= host_rdat_ready;
    host_data      <= host_rdat_data;
    host_tag       <= host_rdat_tag;
    host_last      <= host_rdat_last;
    noc_pin_valid  <= noc_in_valid;
    noc_pin_ready  <= noc_in_ready;
    noc_data       <= noc_in_data;
  end

  assign host_valid   = host_pin_valid & host_pin_ready;
  assign host_waiting = host_pin_valid;
  assign noc_valid    = noc_pin_valid & noc_pin_ready;
  assign noc_waiting  = noc_pin_valid;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      host_rdat_ready <= 1'b0;
      noc_in_ready    <= 1'b0;
    end else begin
      host_rdat_ready <= host_ready_next;
      noc_in_ready    <= noc_ready_next;
    end
  end

  // OUTPUT BUFFERS
  typedef struct packed {
    logic [127:0] data;
    logic         rd;
    logic [5:0]   ctx;
    logic         last;
    logic         ends;        // the command ends with this beat
  } noc_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
    logic         ends;
  } host_beat_t;

  // Each copy of a read pointer selects 16 payload bits, so no buffer tree stands between the
  // pointer and the pins. The copies toggle together.
  localparam int SELECT_GROUP = 16;
  localparam int NOC_BITS     = $bits(noc_beat_t);
  localparam int HOST_BITS    = $bits(host_beat_t);
  localparam int NOC_COPIES   = (NOC_BITS + SELECT_GROUP - 1) / SELECT_GROUP;
  localparam int HOST_COPIES  = (HOST_BITS + SELECT_GROUP - 1) / SELECT_GROUP;

  noc_beat_t  noc_even;              // entries written at write pointer 0 and 1
  noc_beat_t  noc_odd;
  noc_beat_t  noc_head;
  noc_beat_t  noc_stage7;
  noc_beat_t  noc_pull;
  host_beat_t host_even;
  host_beat_t host_odd;
  host_beat_t host_head;
  host_beat_t host_stage7;
  logic [1:0] noc_held;              // the odd and even entries hold a beat
  logic [1:0] host_held;
  logic       noc_full;
  logic       host_full;
  logic       noc_drained;
  logic       end_in_flight;
  logic       noc_end_accepted;      // the beat that ends a command was taken at the last edge
  logic       host_end_accepted;
  logic       end_accepted;

  assign noc_full      = noc_held[0] & noc_held[1];
  assign host_full     = host_held[0] & host_held[1];
  assign noc_drained   = ~(noc_held[0] & ~noc_even.rd) & ~(noc_held[1] & ~noc_odd.rd);
  assign end_in_flight = (noc_held[0] & noc_even.ends) | (noc_held[1] & noc_odd.ends)
                       | (host_held[0] & host_even.ends) | (host_held[1] & host_odd.ends)
                       | end_accepted;

  assign end_accepted = noc_end_accepted | host_end_accepted;

  assign noc_stage7  = {stage7_data, 1'b0, stage7_ctx, stage7_last, stage7_end};
  assign host_stage7 = {stage7_data, stage7_strobe, stage7_last, stage7_end};

  // Pull register
  logic        pull_held;
  logic [5:0]  pull_held_ctx;
  logic [15:0] pull_held_block;
  logic [3:0]  pull_held_count;
  logic [8:0]  pull_held_slot;
  logic [8:0]  pull_distance;
  logic        pull_spare;
  logic        pull_defer;
  logic        in_block;
  logic        pull_go;
  logic        pull_take;

  // A read request between two blocks of host-to-NoC data costs a noc_out cycle. It waits behind
  // the block at stage 7 while the beats in the reorder ahead of its data cover that block and
  // PULL_LEAD cycles of NoC latency, so it usually finds a cycle in which noc_out is idle.
  localparam logic [9:0] PULL_LEAD = 10'd96;

  assign pull_take     = pull_valid & pull_ready;
  assign pull_distance = (pull_take ? pull_slot : pull_held_slot) - read_slot;
  assign pull_defer    = pull_spare & stage7_valid & stage7_to_noc;
  assign pull_go       = pull_held & ~in_block & ~noc_full & ~pull_defer;

  always_ff @(posedge clk) begin
    pull_spare <= {1'b0, pull_distance} > PULL_LEAD + (stage7_long ? 10'd257 : 10'd33);
  end

  assign noc_pull  = {108'h0, pull_held_count, pull_held_block, 1'b1, pull_held_ctx, 1'b1, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_held  <= 1'b0;
      pull_ready <= 1'b0;
    end else begin
      pull_held  <= (pull_held & ~pull_go) | pull_take;
      pull_ready <= ~((pull_held & ~pull_go) | pull_take);
    end
  end

  always_ff @(posedge clk) begin
    if (pull_take) begin
      pull_held_ctx   <= pull_ctx;
      pull_held_block <= pull_block;
      pull_held_count <= pull_count;
      pull_held_slot  <= pull_slot;
    end
  end

  // Stage 7 leave
  // A beat needs only room in its own buffer, so a change of direction costs no cycle. A command
  // end waits until the previous end has been accepted at its port, so command-done stays in
  // command order across the two ports. An end without a beat also waits until noc_out holds no
  // data beat, and marks the host entry written last, which holds the command's last host beat if
  // that beat has not left. Read requests on noc_out do not count.
  logic beat_ok;
  logic end_ok;
  logic noc_enter;
  logic host_enter;
  logic end_leave;
  logic end_alone;

  always_comb begin
    beat_ok = 1'b1;
    if (stage7_to_noc) begin
      beat_ok = ~noc_full & ~pull_go;
    end else if (stage7_to_host) begin
      beat_ok = ~host_full;
    end
  end

  assign end_ok       = ~stage7_end | (~done_valid & ~end_in_flight
                                       & (stage7_to_noc | stage7_to_host | noc_drained));
  assign stage7_leave = stage7_valid & beat_ok & end_ok;
  assign noc_enter    = pull_go | (stage7_leave & stage7_to_noc);
  assign host_enter   = stage7_leave & stage7_to_host;
  assign end_leave    = stage7_leave & stage7_end;
  assign end_alone    = end_leave & ~stage7_to_noc & ~stage7_to_host;

  // NoC output
  // A beat stays in the entry it entered until the pin takes it, so the pin ready steers only
  // the read pointer, the held flags and the pin valid, and never an entry's load enable. The
  // pin valid falls only when the one beat held leaves and none enters.
  noc_beat_t  noc_entering;
  logic       noc_write;
  logic       noc_read;
  logic [NOC_COPIES-1:0] noc_select;  // copies of noc_read for the payload select
  logic       noc_pop;
  logic [1:0] noc_held_next;

  assign noc_entering = pull_go ? noc_pull : noc_stage7;
  assign noc_pop      = noc_out_valid & noc_out_ready;

  assign noc_held_next[0] = (noc_held[0] & ~(noc_pop & ~noc_read)) | (noc_enter & ~noc_write);
  assign noc_held_next[1] = (noc_held[1] & ~(noc_pop & noc_read)) | (noc_enter & noc_write);

  // The pin valid falls from the first cycle of reset, a cycle before the rest of the stream logic.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      noc_out_valid <= 1'b0;
    end else begin
      noc_out_valid <= noc_enter | noc_full | (noc_out_valid & ~noc_out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_held      <= 2'b00;
      noc_write     <= 1'b0;
      noc_read      <= 1'b0;
      noc_select    <= '0;
      in_block      <= 1'b0;
    end else begin
      noc_held      <= noc_held_next;
      if (noc_enter) begin
        noc_write <= ~noc_write;
      end
      if (noc_pop) begin
        noc_read   <= ~noc_read;
        noc_select <= ~noc_select;
      end
      if (stage7_leave & stage7_to_noc) begin
        in_block <= ~stage7_last;
      end
    end
  end

  // The control fields of both entries are reset so that no output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_even.rd   <= 1'b0;
      noc_even.ctx  <= 6'd0;
      noc_even.last <= 1'b0;
      noc_even.ends <= 1'b0;
    end else if (noc_enter & ~noc_write) begin
      noc_even <= noc_entering;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_odd.rd   <= 1'b0;
      noc_odd.ctx  <= 6'd0;
      noc_odd.last <= 1'b0;
      noc_odd.ends <= 1'b0;
    end else if (noc_enter & noc_write) begin
      noc_odd <= noc_entering;
    end
  end

  for (genvar index = 0; index < NOC_BITS; index++) begin : g_noc_head
    assign noc_head[index] = noc_select[index / SELECT_GROUP] ? noc_odd[index] : noc_even[index];
  end

  assign noc_out_data = noc_head.data;
  assign noc_out_rd   = noc_head.rd;
  assign noc_out_ctx  = noc_head.ctx;
  assign noc_out_last = noc_head.last;

  // Host write data
  logic       host_write;
  logic       host_read;
  logic [HOST_COPIES-1:0] host_select;  // copies of host_read for the payload select
  logic       host_pop;
  logic [1:0] host_held_next;

  assign host_pop = host_wdat_valid & host_wdat_ready;

  assign host_held_next[0] = (host_held[0] & ~(host_pop & ~host_read)) | (host_enter & ~host_write);
  assign host_held_next[1] = (host_held[1] & ~(host_pop & host_read)) | (host_enter & host_write);

  // A beat is offered only once the write request that it belongs to has been accepted. Requests
  // and beats are both in order, so the head beat's request is accepted while any accepted request
  // still has beats to send. A write request waits for a span slot of the sequencer, so far fewer
  // than 64 are open.
  logic [5:0] requests_taken;           // write requests accepted, modulo 64
  logic [5:0] requests_ended;           // of them, those whose last beat has left
  logic [5:0] requests_open;
  logic       last_leaves;              // the beat on the pins ends its request and is taken
  logic       open_left;                // a request stays open after last_leaves

  // host_wreq_taken and host_wdat_ready come from pins. Each of them only enables a count of its
  // own, and the open count is their difference, so a pin reaches a flop through an enable and the
  // flags made from the count through a select. One count that moved both ways put the pins seven
  // gates from its flops.
  assign last_leaves   = host_pop & host_head.last;
  assign requests_open = requests_taken - requests_ended;
  assign open_left     = last_leaves ? (requests_open > 6'd1) : (requests_open != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests_taken <= 6'd0;
      requests_ended <= 6'd0;
    end else begin
      if (host_wreq_taken) begin
        requests_taken <= requests_taken + 6'd1;
      end
      if (last_leaves) begin
        requests_ended <= requests_ended + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      host_wdat_valid <= 1'b0;
    end else begin
      host_wdat_valid <= (host_held_next != 2'b00) & (host_wreq_taken | open_left);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_held       <= 2'b00;
      host_write      <= 1'b0;
      host_read       <= 1'b0;
      host_select     <= '0;
    end else begin
      host_held       <= host_held_next;
      if (host_enter) begin
        host_write <= ~host_write;
      end
      if (host_pop) begin
        host_read   <= ~host_read;
        host_select <= ~host_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_even.strobe <= 16'h0000;
      host_even.last   <= 1'b0;
      host_even.ends   <= 1'b0;
    end else if (host_enter & ~host_write) begin
      host_even <= host_stage7;
    end else if (end_alone & host_write) begin
      host_even.ends <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_odd.strobe <= 16'h0000;
      host_odd.last   <= 1'b0;
      host_odd.ends   <= 1'b0;
    end else if (host_enter & host_write) begin
      host_odd <= host_stage7;
    end else if (end_alone & ~host_write) begin
      host_odd.ends <= 1'b1;
    end
  end

  for (genvar index = 0; index < HOST_BITS; index++) begin : g_host_head
    assign host_head[index] = host_select[index / SELECT_GROUP] ? host_odd[index] : host_even[index];
  end

  assign host_wdat_data = host_head.data;
  assign host_wdat_strb = host_head.strobe;
  assign host_wdat_last = host_head.last;

  // COMMAND DONE
  // The done leaves with the command's end at stage 7, so the tile control can read the table for
  // the completion while the last beat waits in an output buffer. done_final follows when that
  // beat is accepted. For an end without a beat it comes with the done, unless the marked host
  // entry still holds a beat, whose acceptance then gives it. One end is in flight at a time, so
  // the final pulses keep the order of the dones.
  logic alone_final;
  logic marked_held;

  assign marked_held = host_write ? host_held[0] : host_held[1];
  assign done_final  = end_accepted | (alone_final & ~marked_held);

  // One flop for each port, since the two ready pins are on opposite edges of the tile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_end_accepted  <= 1'b0;
      host_end_accepted <= 1'b0;
      alone_final       <= 1'b0;
    end else begin
      noc_end_accepted  <= noc_pop & noc_head.ends;
      host_end_accepted <= host_pop & host_head.ends;
      alone_final       <= end_alone;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid  <= 1'b0;
      done_ctx    <= 6'd0;
      done_status <= 4'd0;
      done_block  <= 16'd0;
    end else begin
      if (end_leave) begin
        done_valid  <= 1'b1;
        done_ctx    <= stage7_ctx;
        done_status <= stage7_status;
        done_block  <= stage7_block;
      end else if (done_ready) begin
        done_valid <= 1'b0;
      end
    end
  end

endmodule
