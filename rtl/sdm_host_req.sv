// Request unit that merges the walkers' requests in SGL order and issues reorder allocations, host requests and NoC pulls.
module sdm_host_req #(
  parameter int NUM_WALKERS = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,

  // COMMAND START
  input  logic                   next_valid,         // the start inputs hold the next command to walk
  input  logic                   start_valid,
  input  logic                   start_gen,
  input  logic [5:0]             start_context,
  input  logic                   start_direction,
  input  logic                   start_data_size,
  input  logic                   start_pass,
  input  logic [15:0]            start_block_count,

  // WALKER ITEMS
  input  logic [NUM_WALKERS-1:0] item_valid,
  input  logic [NUM_WALKERS-1:0] item_gen,
  input  logic [1:0]             item_kind [NUM_WALKERS],
  input  logic [63:0]            item_address [NUM_WALKERS],
  input  logic [12:0]            item_length [NUM_WALKERS],
  input  logic [NUM_WALKERS-1:0] item_bit_bucket,
  input  logic [NUM_WALKERS-1:0] item_keyed,
  input  logic [31:0]            item_key [NUM_WALKERS],
  input  logic [NUM_WALKERS-1:0] item_descriptor_last,
  input  logic [NUM_WALKERS-1:0] item_walk_last,
  input  logic [3:0]             item_status [NUM_WALKERS],
  output logic [NUM_WALKERS-1:0] item_pop,

  // COMMAND CLOSE
  output logic                   close_valid,
  output logic                   close_gen,

  // SLOT ALLOCATION AND INPUT RECORD
  output logic                   alloc_valid,
  input  logic                   alloc_ready,
  input  logic                   alloc_end_ready,    // a host-to-NoC end record can be taken
  input  logic                   alloc_read_ready,   // a host read record can be taken
  input  logic [8:0]             alloc_slot,
  input  logic [9:0]             alloc_free,
  output logic [8:0]             alloc_beats,
  output logic                   rec_alloc,          // the record takes reorder slots
  output logic                   rec_queue,          // the record enters the sequencer
  output logic [5:0]             rec_ctx,
  output logic                   rec_dir,
  output logic                   rec_first,
  output logic [1:0]             rec_kind,
  output logic [3:0]             rec_offset,
  output logic [12:0]            rec_length,
  output logic [3:0]             rec_blocks,
  output logic [3:0]             rec_status,

  // OUTPUT RECORD
  output logic                   span_valid,
  input  logic                   span_ready,
  output logic [5:0]             span_ctx,
  output logic [3:0]             span_lane,
  output logic [12:0]            span_length,
  output logic                   span_bucket,
  output logic                   span_last,

  // NOC PULL
  output logic                   pull_valid,
  input  logic                   pull_ready,
  output logic [5:0]             pull_ctx,
  output logic [15:0]            pull_block,
  output logic [3:0]             pull_count,
  output logic [8:0]             pull_slot,          // first reorder slot of the pull

  // HOST READ REQUESTS
  output logic                   host_rreq_valid,
  input  logic                   host_rreq_ready,
  output logic [63:0]            host_rreq_addr,
  output logic [12:0]            host_rreq_len,
  output logic [8:0]             host_rreq_tag,
  output logic                   host_rreq_keyed,
  output logic [31:0]            host_rreq_key,

  // HOST WRITE REQUESTS
  output logic                   host_wreq_valid,
  input  logic                   host_wreq_ready,
  output logic [63:0]            host_wreq_addr,
  output logic [12:0]            host_wreq_len,
  output logic                   host_wreq_keyed,
  output logic [31:0]            host_wreq_key
);

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_SKIP    = 2'd1;
  localparam logic [1:0] KIND_END     = 2'd2;

  localparam logic [1:0] RECORD_READ = 2'd0;
  localparam logic [1:0] RECORD_PULL = 2'd1;
  localparam logic [1:0] RECORD_END  = 2'd2;

  // COMMANDS BETWEEN WALK START AND CLOSE
  logic [1:0]  command_valid;
  logic [1:0]  command_gen;
  logic [5:0]  command_context [2];
  logic [1:0]  command_direction;
  logic [1:0]  command_data_size;
  logic [1:0]  command_pass;
  logic [15:0] command_block_count [2];
  logic        command_pop;
  logic        head_valid;
  logic        head_fresh;
  logic        head_gen;
  logic [5:0]  head_context;
  logic        head_direction;

  assign head_valid = command_valid[0];
  assign head_gen = command_gen[0];
  assign head_context = command_context[0];
  assign head_direction = command_direction[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 2'b00;
    end else begin
      case ({command_pop, start_valid})
        2'b10: command_valid <= {1'b0, command_valid[1]};
        2'b01: command_valid <= command_valid[0] ? 2'b11 : 2'b01;
        2'b11: command_valid <= command_valid[1] ? 2'b11 : 2'b01;
        default: command_valid <= command_valid;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid && (command_pop ? !command_valid[1] : !command_valid[0])) begin
      command_gen[0] <= start_gen;
      command_context[0] <= start_context;
      command_direction[0] <= start_direction;
      command_data_size[0] <= start_data_size;
      command_pass[0] <= start_pass;
      command_block_count[0] <= start_block_count;
    end else if (command_pop) begin
      command_gen[0] <= command_gen[1];
      command_context[0] <= command_context[1];
      command_direction[0] <= command_direction[1];
      command_data_size[0] <= command_data_size[1];
      command_pass[0] <= command_pass[1];
      command_block_count[0] <= command_block_count[1];
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      command_gen[1] <= start_gen;
      command_context[1] <= start_context;
      command_direction[1] <= start_direction;
      command_data_size[1] <= start_data_size;
      command_pass[1] <= start_pass;
      command_block_count[1] <= start_block_count;
    end
  end

  // A new head spends one cycle setting up its pull counters and flags.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_fresh <= 1'b0;
    end else begin
      head_fresh <= (!command_valid[0] || command_pop) && (start_valid || (command_pop && command_valid[1]));
    end
  end

  // SELECTED WALKER
  logic [1:0]  walker_pointer;
  logic        selected_valid;
  logic [1:0]  selected_kind;
  logic [63:0] selected_address;
  logic [12:0] selected_length;
  logic        selected_bit_bucket;
  logic        selected_keyed;
  logic [31:0] selected_key;
  logic        selected_descriptor_last;
  logic        selected_walk_last;
  logic [3:0]  selected_status;
  logic [3:0]  walker_valid;
  logic [3:0]  walker_gen;

  assign walker_valid = 4'(item_valid);
  assign walker_gen = 4'(item_gen);
  assign selected_valid = head_valid && !head_fresh && walker_valid[walker_pointer]
                       && walker_gen[walker_pointer] == head_gen;

  always_comb begin
    selected_kind = item_kind[0];
    selected_address = item_address[0];
    selected_length = item_length[0];
    selected_bit_bucket = item_bit_bucket[0];
    selected_keyed = item_keyed[0];
    selected_key = item_key[0];
    selected_descriptor_last = item_descriptor_last[0];
    selected_walk_last = item_walk_last[0];
    selected_status = item_status[0];
    for (int walker = 1; walker < NUM_WALKERS; walker++) begin
      if (walker_pointer == 2'(walker)) begin
        selected_kind = item_kind[walker];
        selected_address = item_address[walker];
        selected_length = item_length[walker];
        selected_bit_bucket = item_bit_bucket[walker];
        selected_keyed = item_keyed[walker];
        selected_key = item_key[walker];
        selected_descriptor_last = item_descriptor_last[walker];
        selected_walk_last = item_walk_last[walker];
        selected_status = item_status[walker];
      end
    end
  end

  // OUTPUT STAGE STATE
  logic        record_transfer;
  logic        record_free;
  logic [1:0]  read_occupancy;
  logic [1:0]  write_occupancy;
  logic        read_room;
  logic        write_room;
  logic        span_free;
  logic        pull_record_held;

  assign record_transfer = alloc_valid && alloc_ready && (rec_kind != RECORD_READ || alloc_read_ready)
                        && (rec_dir || rec_kind != RECORD_END || alloc_end_ready)
                        && (!rec_alloc || {1'b0, alloc_beats} <= alloc_free);
  assign record_free = !alloc_valid || record_transfer;
  assign read_room = read_occupancy == 2'd0
                  || (read_occupancy == 2'd1 && !(alloc_valid && rec_kind == RECORD_READ));
  assign write_room = write_occupancy != 2'd2;
  assign span_free = !span_valid || span_ready;
  assign pull_record_held = alloc_valid && rec_kind == RECORD_PULL;

  // MERGE DECISION
  logic        first_pending;
  logic        span_last_sent;
  logic        span_started;
  logic        pulls_cover;
  logic [15:0] pull_remaining;
  logic [15:0] pull_next_block;
  logic        request_accept;
  logic        end_accept;
  logic        skip_accept;
  logic        item_accept;
  logic        pull_fits;
  logic        pull_load;
  logic        early_load;
  logic        queue_load;
  logic        ahead_sent;
  logic        queue_pending;
  logic        read_load;
  logic        span_load;

  always_comb begin
    request_accept = 1'b0;
    end_accept = 1'b0;
    skip_accept = 1'b0;
    if (selected_valid) begin
      case (selected_kind)
        KIND_REQUEST: begin
          if (head_direction) begin
            request_accept = span_free && (selected_bit_bucket || write_room);
          end else begin
            request_accept = record_free && read_room;
          end
        end
        KIND_SKIP: begin
          skip_accept = 1'b1;
        end
        KIND_END: begin
          if (head_direction) begin
            end_accept = record_free && !queue_pending && (span_last_sent || span_free)
                      && (selected_status != 4'd0 ? pulls_cover : pull_remaining == 16'd0);
          end else begin
            end_accept = record_free;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign item_accept = request_accept || skip_accept || end_accept;
  assign command_pop = end_accept;
  assign read_load = request_accept && !head_direction;
  assign span_load = (request_accept && head_direction) || (end_accept && head_direction && !span_last_sent);
  // The first pull waits for the first span record, so the data of an idle datapath never
  // waits in the reorder for its host write. A pull is loaded only once the reorder has its
  // slots. After an SGL error the slots can depend on the closing span that goes with the end
  // record, so a pull must never wait for them in the record register ahead of that end.
  // A pull is also loaded only while the sequencer and the reorder's pull queue can take a
  // record. While they cannot, its size keeps growing with the free slots, so a slow NoC gets
  // fewer and larger pulls instead of a queue full of one-block pulls.
  assign pull_load = head_valid && !head_fresh && head_direction && pull_remaining != 16'd0
                  && span_started && !queue_pending && pull_fits && record_free && !end_accept
                  && !pull_valid && !pull_record_held && alloc_ready;

  // EARLY PULL FOR THE COMMAND AFTER THE HEAD
  // Once the head has all its pulls out, the first pull of the next NoC-to-host command takes
  // its slots and goes to the NoC, so the lead of that pull does not depend on how many spans
  // the head still has queued. Its record enters the sequencer only after the head's end
  // record, as the first record of the new head, so slots and records stay in one order.
  logic        ahead_valid;
  logic [5:0]  ahead_context;
  logic        ahead_direction;
  logic        ahead_data_size;
  logic [15:0] ahead_block_count;
  logic        ahead_target;
  logic        ahead_target_held;
  logic [3:0]  ahead_blocks;
  logic [8:0]  ahead_beats;

  assign ahead_valid       = command_valid[1] || next_valid;
  assign ahead_context     = command_valid[1] ? command_context[1] : start_context;
  assign ahead_direction   = command_valid[1] ? command_direction[1] : start_direction;
  assign ahead_data_size   = command_valid[1] ? command_data_size[1] : start_data_size;
  assign ahead_block_count = command_valid[1] ? command_block_count[1] : start_block_count;

  assign ahead_target = head_direction && pull_remaining == 16'd0 && !ahead_sent && !queue_pending
                     && ahead_valid && ahead_direction && ahead_block_count != 16'd0;

  // The registered pull size follows the target, so a target must hold for two cycles.
  always_ff @(posedge clk) begin
    ahead_target_held <= ahead_target;
  end

  assign early_load = head_valid && !head_fresh && ahead_target && ahead_target_held && pull_fits
                   && record_free && !end_accept && !pull_valid && !pull_record_held && alloc_ready;
  assign queue_load = head_valid && !head_fresh && queue_pending && record_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_sent <= 1'b0;
      queue_pending <= 1'b0;
    end else if (head_fresh) begin
      ahead_sent <= 1'b0;
      queue_pending <= ahead_sent;
    end else begin
      if (early_load) begin
        ahead_sent <= 1'b1;
      end
      if (queue_load) begin
        queue_pending <= 1'b0;
      end
    end
  end

  for (genvar walker = 0; walker < NUM_WALKERS; walker++) begin : g_pop
    assign item_pop[walker] = item_accept && walker_pointer == 2'(walker);
  end

  always_ff @(posedge clk) begin
    if (reset || end_accept) begin
      walker_pointer <= 2'd0;
    end else if (skip_accept || (request_accept && selected_descriptor_last)) begin
      walker_pointer <= walker_pointer == 2'(NUM_WALKERS - 1) ? 2'd0 : walker_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= end_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (end_accept) begin
      close_gen <= head_gen;
    end
  end

  // COMMAND FLAGS AND PULL COUNTERS
  logic [3:0] pull_blocks_next;
  logic [3:0] pull_blocks;
  logic [8:0] pull_beats;

  // A pull takes the blocks that the free slots hold, up to 8 and the blocks left, so it need not
  // wait for a whole share of the reorder while noc_out is idle. It takes at least two blocks
  // unless one is left, because pulls of one block would fill the pull queue with 33 beats each
  // and cap the data in flight at about 300 beats on a slow NoC.
  logic [3:0] fit_blocks;
  logic [3:0] left_blocks;

  always_comb begin
    fit_blocks = 4'd0;
    for (int blocks = 1; blocks <= 8; blocks++) begin
      if (alloc_free >= 10'(33 * blocks)) begin
        fit_blocks = 4'(blocks);
      end
    end
  end

  logic        target_size;
  logic [15:0] target_remaining;

  assign target_size      = ahead_target ? ahead_data_size : command_data_size[0];
  assign target_remaining = ahead_target ? ahead_block_count : pull_remaining;
  assign left_blocks      = target_remaining > 16'd8 ? 4'd8 : target_remaining[3:0];
  assign pull_blocks_next = target_size ? 4'd1
                          : fit_blocks >= left_blocks ? left_blocks
                          : fit_blocks == 4'd1 ? 4'd0 : fit_blocks;

  // The size of the next pull is registered, so the slot compare starts from registers. No pull
  // is loaded in the cycle after the counter or the head command changes, so the size never
  // exceeds the blocks left. The slots can only have grown since, except by a record of this
  // unit, which the compare catches.
  always_ff @(posedge clk) begin
    pull_blocks <= pull_blocks_next;
    pull_beats <= target_size ? 9'd257 : {pull_blocks_next, 1'b0, pull_blocks_next};  // 33 beats a block
  end

  assign pull_fits = ({1'b0, pull_beats} <= alloc_free) && pull_blocks != 4'd0;

  always_ff @(posedge clk) begin
    if (early_load) begin
      ahead_blocks <= pull_blocks;
      ahead_beats <= pull_beats;
    end
  end

  // The check waits until the registered reset has been high once, since every register starts
  // unknown in simulation. reset_seen feeds only the check, so synthesis removes both.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(pull_load && ({12'd0, pull_blocks} > pull_remaining || pull_blocks > 4'd8)));
      assert (!(early_load && ({12'd0, pull_blocks} > ahead_block_count || pull_blocks > 4'd8)));
      assert (!(pull_load && pull_beats != (command_data_size[0] ? 9'd257 : {pull_blocks, 1'b0, pull_blocks})));
      assert (!(early_load && pull_beats != (ahead_data_size ? 9'd257 : {pull_blocks, 1'b0, pull_blocks})));
    end
  end

  always_ff @(posedge clk) begin
    if (head_fresh) begin
      first_pending <= 1'b1;
    end else if (read_load || pull_load || end_accept || queue_load) begin
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_fresh) begin
      span_last_sent <= 1'b0;
    end else if (request_accept && head_direction && selected_walk_last) begin
      span_last_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_fresh) begin
      span_started <= 1'b0;
    end else if (span_load) begin
      span_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pull_remaining <= 16'd0;
    end else if (head_fresh) begin
      pull_remaining <= head_direction ? command_block_count[0] - {12'd0, ahead_sent ? ahead_blocks : 4'd0} : 16'd0;
      pull_next_block <= {12'd0, ahead_sent ? ahead_blocks : 4'd0};
    end else if (pull_load) begin
      pull_remaining <= pull_remaining - {12'd0, pull_blocks};
      pull_next_block <= pull_next_block + {12'd0, pull_blocks};
    end
  end

  // PULL LEAD
  // Host bytes pulled minus host bytes of the spans sent, bit buckets included. A walk that
  // stops on an SGL error ends only once the pulls cover every span, or the datapath would
  // wait for data that never comes.
  logic        pull_sent;
  logic        span_sent;
  logic        lead_moving;
  logic [12:0] pull_bytes;
  logic [13:0] lead_step;
  logic [29:0] pull_lead;

  // Block lengths are powers of two plus 8, so the product needs no adder.
  function automatic logic [12:0] host_bytes(input logic [3:0] blocks, input logic size, input logic pass);
    host_bytes = size ? {1'b1, 8'd0, pass, 3'd0} : {blocks, 9'd0} | (pass ? {6'd0, blocks, 3'd0} : 13'd0);
  endfunction

  assign pull_bytes = host_bytes(rec_blocks, command_data_size[0], command_pass[0]);
  assign pulls_cover = !pull_sent && !span_sent && !lead_moving && !pull_lead[29];

  always_ff @(posedge clk) begin
    if (reset) begin
      pull_sent <= 1'b0;
      span_sent <= 1'b0;
      lead_moving <= 1'b0;
    end else begin
      pull_sent <= pull_load;
      span_sent <= request_accept && head_direction;
      lead_moving <= pull_sent || span_sent;
    end
  end

  always_ff @(posedge clk) begin
    lead_step <= (pull_sent ? {1'b0, pull_bytes} : 14'd0) - (span_sent ? {1'b0, span_length} : 14'd0);
  end

  always_ff @(posedge clk) begin
    if (head_fresh) begin
      pull_lead <= ahead_sent ? {17'd0, host_bytes(ahead_blocks, command_data_size[0], command_pass[0])} : 30'd0;
    end else if (lead_moving) begin
      pull_lead <= pull_lead + {{16{lead_step[13]}}, lead_step};
    end
  end

  // INPUT RECORD REGISTER
  logic [63:0] read_address;
  logic        read_keyed;
  logic [31:0] read_key;
  logic [15:0] record_pull_block;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] read_end;                   // the low bits fall away in the beat count
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_end = {9'd0, selected_address[3:0]} + selected_length + 13'd15;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid <= 1'b0;
    end else if (read_load || pull_load || end_accept || early_load || queue_load) begin
      alloc_valid <= 1'b1;
    end else if (record_transfer) begin
      alloc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load || pull_load || end_accept || early_load || queue_load) begin
      rec_ctx <= early_load ? ahead_context : head_context;
      rec_dir <= early_load || head_direction;
      rec_first <= first_pending;
      rec_alloc <= !queue_load;
      rec_queue <= !early_load;
    end
    if (read_load) begin
      rec_kind <= RECORD_READ;
      alloc_beats <= read_end[12:4];
      rec_offset <= selected_address[3:0];
      rec_length <= selected_length;
      rec_blocks <= 4'd0;
      rec_status <= 4'd0;
      read_address <= selected_address;
      read_keyed <= selected_keyed;
      read_key <= selected_key;
    end else if (pull_load || early_load) begin
      rec_kind <= RECORD_PULL;
      alloc_beats <= pull_beats;
      rec_offset <= 4'd0;
      rec_length <= 13'd0;
      rec_blocks <= pull_blocks;
      rec_status <= 4'd0;
      record_pull_block <= early_load ? 16'd0 : pull_next_block;
    end else if (queue_load) begin
      rec_kind <= RECORD_PULL;
      alloc_beats <= ahead_beats;
      rec_offset <= 4'd0;
      rec_length <= 13'd0;
      rec_blocks <= ahead_blocks;
      rec_status <= 4'd0;
    end else if (end_accept) begin
      rec_kind <= RECORD_END;
      alloc_beats <= 9'd0;
      rec_offset <= 4'd0;
      rec_length <= 13'd0;
      rec_blocks <= 4'd0;
      rec_status <= selected_status;
    end
  end

  // NOC PULL REGISTER
  logic pull_push;

  assign pull_push = record_transfer && rec_kind == RECORD_PULL && rec_alloc;

  always_ff @(posedge clk) begin
    if (reset) begin
      pull_valid <= 1'b0;
    end else if (pull_push) begin
      pull_valid <= 1'b1;
    end else if (pull_ready) begin
      pull_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pull_push) begin
      pull_ctx <= rec_ctx;
      pull_block <= record_pull_block;
      pull_count <= rec_blocks;
      pull_slot <= alloc_slot;
    end
  end

  // OUTPUT RECORD REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      span_valid <= 1'b0;
    end else if (span_load) begin
      span_valid <= 1'b1;
    end else if (span_ready) begin
      span_valid <= 1'b0;
    end
  end

  // A command whose last span went out without the last flag (an SGL error,
  // or a zero-length final descriptor) is closed by an empty span record.
  always_ff @(posedge clk) begin
    if (span_load) begin
      span_ctx <= head_context;
      span_lane <= end_accept ? 4'd0 : selected_address[3:0];
      span_length <= end_accept ? 13'd0 : selected_length;
      span_bucket <= !end_accept && selected_bit_bucket;
      span_last <= end_accept || selected_walk_last;
    end
  end

  // HOST REQUEST CHANNELS
  sdm_request_skid u_read_skid (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .push         (record_transfer && rec_kind == RECORD_READ),
    .push_address (read_address),
    .push_length  (rec_length),
    .push_tag     (alloc_slot),
    .push_keyed   (read_keyed),
    .push_key     (read_key),
    .occupancy    (read_occupancy),
    .out_valid    (host_rreq_valid),
    .out_ready    (host_rreq_ready),
    .out_address  (host_rreq_addr),
    .out_length   (host_rreq_len),
    .out_tag      (host_rreq_tag),
    .out_keyed    (host_rreq_keyed),
    .out_key      (host_rreq_key)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  sdm_request_skid u_write_skid (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .push         (request_accept && head_direction && !selected_bit_bucket),
    .push_address (selected_address),
    .push_length  (selected_length),
    .push_tag     (9'd0),
    .push_keyed   (selected_keyed),
    .push_key     (selected_key),
    .occupancy    (write_occupancy),
    .out_valid    (host_wreq_valid),
    .out_ready    (host_wreq_ready),
    .out_address  (host_wreq_addr),
    .out_length   (host_wreq_len),
    .out_tag      (),
    .out_keyed    (host_wreq_keyed),
    .out_key      (host_wreq_key)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
