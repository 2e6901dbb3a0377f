// Per-beat block offset loop that plans each shifter step and registers its lane steering.
module sdm_block_track (
  input  logic         clk,
  input  logic         rst_n,

  // NEXT ITEM FROM THE SEQUENCER
  input  logic         item_valid,
  input  logic         item_end,           // end-of-command marker, no data
  input  logic [5:0]   item_ctx,
  input  logic         item_dir,           // 0 host to NoC, 1 NoC to host
  input  logic [1:0]   item_action,        // 0 insert, 1 strip, 2 pass
  input  logic         item_size,          // 0 512 bytes, 1 4096 bytes
  input  logic [3:0]   item_low,           // lane of the first stream byte
  input  logic [4:0]   item_count,         // stream bytes in the beat, 0 to 16
  input  logic         item_pi,            // NoC beat that carries the PI
  input  logic         item_block_first,   // NoC beat that starts a block
  input  logic         item_command_last,  // the command ends after this beat
  input  logic [3:0]   item_status,        // SGL status of the command end
  output logic         item_take,

  // REORDER SKID
  input  logic [2:0]   skid_ahead,         // beats in the skid and entering it at the next edge

  // HOST SPANS, NoC TO HOST
  input  logic         span_valid,
  input  logic [3:0]   span_lane,
  input  logic [12:0]  span_length,
  input  logic [4:0]   span_first_need,    // bytes of the first beat
  input  logic         span_single,        // the span fits in its first beat
  input  logic         span_bucket,
  input  logic         span_last,
  input  logic         span_closing,       // zero-length record after an SGL error
  output logic         span_take,

  // HOST BYTES COVERED BY RECORDS
  input  logic [28:0]  cover_first,        // oldest command total not yet popped
  input  logic [28:0]  cover_second,
  input  logic [28:0]  cover_third,
  input  logic [2:0]   cover_final,        // each total is final
  input  logic         cover_bypass,       // the request unit waits on the datapath
  output logic         end_pop,            // a command ended in the last cycle
  output logic         cover_pop,          // that command was host to NoC

  // STAGE 5 CONTROL
  input  logic         advance,
  output logic         steer_valid,
  output logic         steer_consume,      // pop the skid head
  output logic         steer_emit,         // an output beat leaves the shifter
  output logic         steer_acc_write,
  output logic [3:0]   steer_rotate,       // input lane j+k goes to lane j
  output logic [3:0]   steer_rotate_left,  // input rotation of the leftover
  output logic [3:0]   steer_acc_rotate,   // accumulator rotation of the leftover
  output logic [15:0]  steer_acc_mask,     // output lanes taken from the accumulator
  output logic [15:0]  steer_take_mask,    // output lanes taken from the input beat
  output logic [15:0]  steer_left_mask,    // leftover lanes taken from the accumulator
  output logic         steer_dir,
  output logic [5:0]   steer_ctx,
  output logic [4:0]   steer_count,        // bytes of the output beat
  output logic [3:0]   steer_lane,         // host lane of the first output byte
  output logic         steer_pi_insert,    // generate the PI beat
  output logic         steer_pi_check,     // output beat carries the received PI
  output logic         steer_block_first,
  output logic         steer_block_last,
  output logic         steer_block_long,   // the beat belongs to a 4104-byte block
  output logic         steer_bucket,
  output logic         steer_span_end,
  output logic         steer_raw,          // the consumed NoC beat goes to the guard
  output logic         steer_raw_pi,
  output logic         steer_raw_block_first,
  output logic         steer_end,
  output logic [3:0]   steer_end_status,
  output logic [15:0]  steer_end_block
);

  localparam logic [1:0] ACTION_INSERT = 2'd0;
  localparam logic [1:0] ACTION_PASS   = 2'd2;

  // STATE
  logic [3:0]  acc_bytes;        // offset within the block is {out_beat, acc_bytes}
  logic [8:0]  out_beat;
  logic        out_beat_last;
  logic [15:0] blocks_done;
  logic [12:0] host_offset;
  logic        end_pending;
  logic [3:0]  end_status;
  logic [5:0]  command_ctx;
  logic        command_dir;
  logic [1:0]  command_action;
  logic        command_size;
  logic        span_active;
  logic [12:0] span_remaining;
  logic [4:0]  span_need;
  logic [3:0]  span_out_lane;
  logic        span_final;
  logic        span_is_bucket;
  logic        span_is_last;
  logic        span_is_closing;
  logic        spans_done;
  logic        filling;          // the open block is completed with zero bytes
  logic        fill_drained;     // the accumulator bytes have left with the first fill beat

  // STEERING ENTRIES
  typedef struct packed {
    logic        consume;
    logic        emit;
    logic        acc_write;
    logic [3:0]  rotate;
    logic [3:0]  rotate_left;
    logic [3:0]  acc_rotate;
    logic [15:0] acc_mask;
    logic [15:0] take_mask;
    logic [15:0] left_mask;
    logic        dir;
    logic [5:0]  ctx;
    logic [4:0]  count;
    logic [3:0]  lane;
    logic        pi_insert;
    logic        pi_check;
    logic        block_first;
    logic        block_last;
    logic        block_long;
    logic        bucket;
    logic        span_end;
    logic        raw;
    logic        raw_pi;
    logic        raw_block_first;
    logic        ends;
    logic [3:0]  end_status;
    logic [15:0] end_block;
  } steering_t;

  steering_t planned;
  steering_t head;
  steering_t spare;

  function automatic logic [15:0] below(input logic [4:0] count);
    below = (count[4]) ? 16'hFFFF : ((16'h0001 << count[3:0]) - 16'h0001);
  endfunction

  // MODE
  logic       use_item;
  logic       dir;
  logic [5:0] ctx;
  logic [1:0] action;
  logic       size;
  logic       insert;
  logic       pass;

  assign use_item = item_valid & ~end_pending;
  assign dir      = use_item ? item_dir : command_dir;
  assign ctx      = use_item ? item_ctx : command_ctx;
  assign action   = use_item ? item_action : command_action;
  assign size     = use_item ? item_size : command_size;
  assign insert   = (action == ACTION_INSERT);
  assign pass     = (action == ACTION_PASS);

  // INPUT AVAILABILITY
  logic       can_step;
  logic [1:0] pending;
  logic       head_valid;
  logic       spare_valid;
  logic       available;
  logic       beat;
  logic       marker;
  logic       end_known;

  // The steering has two entries, so a step is planned from registers only and never waits on
  // the stall of the pipeline behind it. Beats of planned but unexecuted steps stay counted.
  assign can_step  = ~spare_valid;
  assign pending   = {1'b0, steer_valid & steer_consume} + {1'b0, spare_valid & spare.consume};
  assign available = (skid_ahead > {1'b0, pending});
  assign beat      = use_item & ~item_end & available;
  assign marker    = use_item & item_end;
  assign end_known = end_pending | marker;

  // OFFSET LOOP
  logic [4:0] sum;
  logic [4:0] need;
  logic       sum_covers;
  logic       acc_covers;

  assign sum        = {1'b0, acc_bytes} + item_count;
  assign need       = dir ? span_need : (out_beat_last ? 5'd8 : 5'd16);
  assign sum_covers = (sum >= need);
  assign acc_covers = ({1'b0, acc_bytes} >= need);

  // BLOCK GATE
  // A host-to-NoC block leaves only when the records of all its bytes are known, so a walk that
  // stops on an SGL error leaves no partial block on the NoC. The compares are registered, and the
  // flag used in a cycle depends on what changed in the cycle before: a new command, a new block,
  // or neither. The first block is compared for all four block lengths because the mode of a new
  // command is known only with its first item. Only host-to-NoC commands hold totals, so the end of
  // a NoC-to-host command leaves the next command on the first entry.
  logic [28:0] end_one;          // host bytes up to the end of the current block
  logic [28:0] end_two;          // and up to the end of the block after it
  logic [28:0] end_one_now;
  logic [28:0] end_two_now;
  logic        first_block;
  logic        block_changed;
  logic        command_ended;
  logic        host_command_ended;
  logic [3:0]  covered_first;
  logic [3:0]  covered_following;
  logic        covered_now;
  logic        covered_next;
  logic        final_now;
  logic        final_following;
  logic        bypass;
  logic [1:0]  length_select;
  logic [28:0] command_length;
  logic        gate_covered;
  logic        gate_final;
  logic        gate_open;
  logic        gate_drop;

  // Host block lengths by {data size, pass}
  function automatic logic [28:0] block_length(input logic [1:0] select);
    case (select)
      2'b00:   block_length = 29'd512;
      2'b01:   block_length = 29'd520;
      2'b10:   block_length = 29'd4096;
      default: block_length = 29'd4104;
    endcase
  endfunction

  assign command_length = block_length({command_size, command_action == ACTION_PASS});

  // The sequencer takes the pop of a command end one cycle late, so in the cycle after an end
  // its totals are read one entry further on.
  logic [28:0] cover_current;
  logic        cover_current_final;
  logic [28:0] cover_following;
  logic        cover_following_final;

  assign end_pop               = command_ended;
  assign cover_pop             = host_command_ended;
  assign cover_current         = host_command_ended ? cover_second : cover_first;
  assign cover_current_final   = host_command_ended ? cover_final[1] : cover_final[0];
  assign cover_following       = host_command_ended ? cover_third : cover_second;
  assign cover_following_final = host_command_ended ? cover_final[2] : cover_final[1];

  // The block ends are kept as sums, so each compare starts from registers and not from an adder.
  assign end_one_now = first_block ? command_length : end_one;
  assign end_two_now = first_block ? {command_length[27:0], 1'b0} : end_two;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      covered_first[index]     <= (cover_current >= block_length(2'(index)));
      covered_following[index] <= (cover_following >= block_length(2'(index)));
    end
    covered_now     <= (cover_current >= end_one_now);
    covered_next    <= (cover_current >= end_two_now);
    final_now       <= cover_current_final;
    final_following <= cover_following_final;
    bypass          <= cover_bypass;
  end

  assign length_select = {size, pass};

  always_comb begin
    if (host_command_ended) begin
      gate_covered = covered_following[length_select];
      gate_final   = final_following;
    end else if (block_changed) begin
      gate_covered = covered_next;
      gate_final   = final_now;
    end else if (first_block) begin
      gate_covered = covered_first[length_select];
      gate_final   = final_now;
    end else begin
      gate_covered = covered_now;
      gate_final   = final_now;
    end
  end

  assign gate_open = (out_beat != 9'd0) | gate_covered | (bypass & ~gate_final);
  assign gate_drop = (out_beat == 9'd0) & ~gate_covered & gate_final;

  // BLOCK FILL
  // A block that the bypass let out before its records were known is completed with zero bytes
  // when an SGL error cuts it, so the NoC still sees whole blocks. The fill is decided from
  // registers only and stays off the offset loop.
  logic block_open;
  logic fill_start;
  logic fill_open;
  logic host_fill;

  assign block_open = (out_beat != 9'd0);
  assign fill_start = ~dir & end_known & block_open & ~(out_beat_last & (insert | acc_covers));
  assign fill_open  = filling & block_open;

  // Both flags fall one cycle after the block closes. The only step possible in that cycle is the
  // command's end, which ignores the accumulator's leftover count, so the flags need no command end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling      <= 1'b0;
      fill_drained <= 1'b0;
    end else begin
      filling      <= fill_start | fill_open;
      fill_drained <= (can_step & host_fill) | (fill_drained & block_open);
    end
  end

  // Host to NoC steps
  logic host_pi;
  logic host_acc;
  logic host_in;
  logic host_emit;

  assign host_pi   = ~dir & out_beat_last & insert;
  assign host_fill = fill_open & ~host_pi;
  assign host_acc  = (~dir & out_beat_last & pass & acc_covers) | host_fill;
  assign host_in   = ~dir & ~host_pi & ~host_acc & beat & (gate_open | gate_drop | ~sum_covers);
  assign host_emit = host_pi | host_acc | (host_in & sum_covers & gate_open);

  // NoC to host steps
  logic span_usable;
  logic span_drop;
  logic noc_acc;
  logic noc_in;
  logic noc_emit;

  // A span held after the last one of the command belongs to the next command.
  assign span_usable = span_active & ~span_is_closing & ~spans_done;
  // Pulled data past the last span, or past a closing record, is dropped.
  assign span_drop   = (span_active & span_is_closing) | spans_done;
  assign noc_acc     = dir & span_usable & acc_covers;
  assign noc_in      = dir & ~noc_acc & beat & (span_usable | span_drop | (item_count == 5'd0));
  assign noc_emit    = noc_acc | (noc_in & span_usable & sum_covers);

  // Step result
  logic       take_beat;
  logic       emit;
  logic       from_acc;
  logic [4:0] acc_after;
  logic [8:0] out_beat_after;
  logic       span_finish;
  logic       spans_over_after;
  logic       complete_after;
  logic       beat_ends;
  logic       end_attach;
  logic       end_alone;
  logic       step;

  assign take_beat = host_in | noc_in;
  assign emit      = host_emit | noc_emit;
  assign from_acc  = host_acc | noc_acc;

  always_comb begin
    acc_after = {1'b0, acc_bytes};
    if (from_acc) begin
      acc_after = {1'b0, acc_bytes} - need;
    end else if (take_beat & (dir ? span_drop : gate_drop)) begin
      acc_after = 5'd0;
    end else if (take_beat & emit) begin
      acc_after = sum - need;
    end else if (take_beat) begin
      acc_after = sum;
    end
  end

  assign out_beat_after   = (~dir & emit) ? (out_beat_last ? 9'd0 : out_beat + 9'd1) : out_beat;
  assign span_finish      = noc_emit & span_final;
  assign spans_over_after = spans_done | (span_finish & span_is_last) | span_drop;
  assign complete_after   = (acc_after == 5'd0) & (dir ? spans_over_after : (out_beat_after == 9'd0));
  assign beat_ends        = take_beat & item_command_last;

  // An end rides on the step that completes the command, or goes alone when no step is left.
  assign end_attach = (emit | take_beat) & (end_known | beat_ends) & complete_after;
  assign end_alone  = end_known & ~emit & ~take_beat
                    & (dir ? (spans_done | span_drop) : ~block_open);
  assign step       = can_step & (emit | take_beat | end_alone);

  logic command_end;
  logic [3:0] step_status;

  assign command_end = can_step & (end_attach | end_alone);
  assign step_status = end_pending ? end_status : item_status;
  assign item_take   = can_step & (take_beat | (marker & (end_attach | end_alone)));

  // Host-side block count of the NoC-to-host direction
  logic [12:0] host_length;
  logic [12:0] host_sum;
  logic        host_wrap;

  always_comb begin
    case ({size, pass})
      2'b00:   host_length = 13'd512;
      2'b01:   host_length = 13'd520;
      2'b10:   host_length = 13'd4096;
      default: host_length = 13'd4104;
    endcase
  end

  assign host_sum  = host_offset + {8'd0, span_need};
  assign host_wrap = (host_sum >= host_length);

  logic [15:0] blocks_after;

  always_comb begin
    blocks_after = blocks_done;
    if (~dir & host_emit & out_beat_last & ~filling) begin
      blocks_after = blocks_done + 16'd1;
    end else if (noc_emit & host_wrap) begin
      blocks_after = blocks_done + 16'd1;
    end
  end

  // Span advance
  logic [12:0] span_remaining_after;
  logic        span_load;

  assign span_remaining_after = span_remaining - {8'd0, span_need};
  // The next command's first span loads as soon as the last span of the current one finishes, and
  // waits unused until the command ends. The next command then steps in the cycle after the end,
  // and the command end stays off the span registers. A span can also load while a host-to-NoC
  // command runs, and is then left alone until its command.
  assign span_load = can_step & span_valid & (~span_active | span_finish);
  assign span_take = span_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_block        <= 1'b1;
      block_changed      <= 1'b0;
      command_ended      <= 1'b0;
      host_command_ended <= 1'b0;
    end else begin
      block_changed      <= can_step & ~dir & host_emit & out_beat_last & ~command_end;
      command_ended      <= command_end;
      host_command_ended <= command_end & ~dir;
      if (command_end) begin
        first_block <= 1'b1;
      end else if (can_step & ~dir & host_emit & out_beat_last) begin
        first_block <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (can_step & ~dir & host_emit & out_beat_last) begin
      end_one <= end_two_now;
      end_two <= end_two_now + command_length;
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_bytes       <= 4'd0;
      out_beat        <= 9'd0;
      out_beat_last   <= 1'b0;
      blocks_done     <= 16'd0;
      host_offset     <= 13'd0;
      end_pending     <= 1'b0;
      end_status      <= 4'd0;
      command_ctx     <= 6'd0;
      command_dir     <= 1'b0;
      command_action  <= 2'd0;
      command_size    <= 1'b0;
      span_active     <= 1'b0;
      span_remaining  <= 13'd0;
      span_need       <= 5'd0;
      span_out_lane   <= 4'd0;
      span_final      <= 1'b0;
      span_is_bucket  <= 1'b0;
      span_is_last    <= 1'b0;
      span_is_closing <= 1'b0;
      spans_done      <= 1'b0;
    end else if (can_step) begin
      if (item_take) begin
        command_ctx    <= item_ctx;
        command_dir    <= item_dir;
        command_action <= item_action;
        command_size   <= item_size;
      end

      if (command_end) begin
        acc_bytes     <= 4'd0;
        out_beat      <= 9'd0;
        out_beat_last <= 1'b0;
        blocks_done   <= 16'd0;
        host_offset   <= 13'd0;
        end_pending   <= 1'b0;
        spans_done    <= 1'b0;
      end else begin
        acc_bytes     <= acc_after[3:0];
        out_beat      <= out_beat_after;
        out_beat_last <= (out_beat_after == (size ? 9'd256 : 9'd32));
        blocks_done   <= blocks_after;
        if (noc_emit) begin
          host_offset <= host_wrap ? (host_sum - host_length) : host_sum;
        end
        if (beat_ends) begin
          end_pending <= 1'b1;
          end_status  <= item_status;
        end
        spans_done <= spans_done | (span_finish & span_is_last);
      end

      // Span registers
      if (span_load) begin
        span_active     <= 1'b1;
        span_remaining  <= span_length;
        span_need       <= span_first_need;
        span_out_lane   <= span_lane;
        span_final      <= span_single;
        span_is_bucket  <= span_bucket;
        span_is_last    <= span_last;
        span_is_closing <= span_closing;
      end else if (span_finish | (command_end & dir & span_is_closing & ~spans_done)) begin
        span_active <= 1'b0;
      end else if (noc_emit) begin
        span_remaining <= span_remaining_after;
        span_need      <= (span_remaining_after > 13'd16) ? 5'd16 : span_remaining_after[4:0];
        span_out_lane  <= 4'd0;
        span_final     <= (span_remaining_after <= 13'd16);
      end
    end
  end

  // STEERING
  logic [3:0] rotation;
  logic [4:0] left_bytes;

  assign rotation   = item_low - acc_bytes;
  assign left_bytes = acc_covers ? ({1'b0, acc_bytes} - need) : 5'd0;

  assign planned.consume         = take_beat;
  assign planned.emit            = emit & ~host_pi;
  assign planned.acc_write       = take_beat | from_acc;
  assign planned.rotate          = rotation;
  assign planned.rotate_left     = rotation + need[3:0];
  assign planned.acc_rotate      = need[3:0];
  assign planned.acc_mask        = fill_drained ? 16'h0000 : below({1'b0, acc_bytes});
  assign planned.take_mask       = fill_open ? 16'h0000 : ~below({1'b0, acc_bytes});
  assign planned.left_mask       = below(left_bytes);
  assign planned.dir             = dir;
  assign planned.ctx             = ctx;
  assign planned.count           = need;
  assign planned.lane            = dir ? span_out_lane : 4'd0;
  assign planned.pi_insert       = host_pi;
  assign planned.pi_check        = ~dir & out_beat_last & pass & host_emit;
  assign planned.block_first     = ~dir & emit & (out_beat == 9'd0);
  assign planned.block_last      = ~dir & emit & out_beat_last;
  assign planned.block_long      = size;
  assign planned.bucket          = span_is_bucket;
  assign planned.span_end        = span_finish;
  assign planned.raw             = dir & take_beat;
  assign planned.raw_pi          = item_pi;
  assign planned.raw_block_first = item_block_first;
  assign planned.ends            = command_end;
  assign planned.end_status      = step_status;
  assign planned.end_block       = blocks_after;

  // Head and spare
  logic execute;

  assign execute = steer_valid & advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (execute | ~head_valid) begin
      head_valid  <= spare_valid | step;
      spare_valid <= 1'b0;
    end else if (~spare_valid) begin
      spare_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (execute | ~head_valid) begin
      head <= spare_valid ? spare : planned;
    end else if (~spare_valid) begin
      spare <= planned;
    end
  end

  assign steer_valid           = head_valid;
  assign steer_consume         = head.consume;
  assign steer_emit            = head.emit;
  assign steer_acc_write       = head.acc_write;
  assign steer_rotate          = head.rotate;
  assign steer_rotate_left     = head.rotate_left;
  assign steer_acc_rotate      = head.acc_rotate;
  assign steer_acc_mask        = head.acc_mask;
  assign steer_take_mask       = head.take_mask;
  assign steer_left_mask       = head.left_mask;
  assign steer_dir             = head.dir;
  assign steer_ctx             = head.ctx;
  assign steer_count           = head.count;
  assign steer_lane            = head.lane;
  assign steer_pi_insert       = head.pi_insert;
  assign steer_pi_check        = head.pi_check;
  assign steer_block_first     = head.block_first;
  assign steer_block_last      = head.block_last;
  assign steer_block_long      = head.block_long;
  assign steer_bucket          = head.bucket;
  assign steer_span_end        = head.span_end;
  assign steer_raw             = head.raw;
  assign steer_raw_pi          = head.raw_pi;
  assign steer_raw_block_first = head.raw_block_first;
  assign steer_end             = head.ends;
  assign steer_end_status      = head.end_status;
  assign steer_end_block       = head.end_block;

endmodule
