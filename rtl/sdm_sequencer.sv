// Record and span queues that turn chunk records into per-beat items for the block tracker.
module sdm_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // INPUT RECORDS
  input  logic         record_take,        // the allocation and record transfer this cycle
  input  logic [8:0]   record_beats,
  input  logic [5:0]   record_ctx,
  input  logic         record_dir,
  input  logic         record_first,
  input  logic [1:0]   record_kind,
  input  logic [3:0]   record_offset,
  input  logic [12:0]  record_length,
  input  logic [3:0]   record_status,
  input  logic         record_room,        // the reorder can take another NoC pull
  output logic         record_ready,
  output logic         end_ready,          // a host-to-NoC end record can be taken
  output logic         read_ready,         // a host read record can be taken

  // HOST BYTES COVERED BY RECORDS
  input  logic         end_pop,            // the block tracker ended a command in the last cycle
  input  logic         cover_pop,          // that command was host to NoC
  output logic [28:0]  cover_first,        // of the oldest host-to-NoC command not yet popped
  output logic [28:0]  cover_second,       // of the command after it
  output logic [28:0]  cover_third,
  output logic [2:0]   cover_final,        // the total of each is final

  // OUTPUT RECORDS
  input  logic         span_in_valid,
  input  logic [3:0]   span_in_lane,
  input  logic [12:0]  span_in_length,
  input  logic         span_in_bucket,
  input  logic         span_in_last,
  output logic         span_in_ready,

  // CONTEXT TABLE
  output logic         table_read_next,
  output logic         table_read,
  output logic [5:0]   table_read_ctx,
  input  logic [2:0]   table_mode,        // data size and action
  input  logic [2:0]   table_checks,
  input  logic [31:0]  table_app,         // application tag mask and tag
  input  logic [31:0]  table_ref,

  // COMMAND FIELDS
  output logic         fields_push,
  output logic [2:0]   fields_checks,
  output logic [15:0]  fields_app_tag,
  output logic [15:0]  fields_app_mask,
  output logic [31:0]  fields_ref_tag,
  input  logic [1:0]   fields_count,

  // ITEMS
  output logic         item_valid,
  output logic         item_end,
  output logic [5:0]   item_ctx,
  output logic         item_dir,
  output logic [1:0]   item_action,
  output logic         item_size,
  output logic [3:0]   item_low,
  output logic [4:0]   item_count,
  output logic         item_pi,
  output logic         item_block_first,
  output logic         item_command_last,
  output logic [3:0]   item_status,
  input  logic         item_take,

  // SPAN HEAD
  output logic         span_valid,
  output logic [3:0]   span_lane,
  output logic [12:0]  span_length,
  output logic [4:0]   span_first_need,
  output logic         span_single,
  output logic         span_bucket,
  output logic         span_last,
  output logic         span_closing,
  input  logic         span_take
);

  localparam int          RECORD_INDEX = 4;
  localparam int          RECORD_DEPTH = 16;
  localparam int          SPAN_DEPTH   = 8;
  localparam int          SPAN_INDEX   = 3;
  localparam int          TOTALS_DEPTH = 6;      // host-to-NoC command ends between the request unit and the block tracker
  localparam int          TOTALS_BITS  = 3;
  localparam int          READ_ENDS    = 8;      // command ends ahead of a host read record
  localparam logic [1:0]  KIND_READ    = 2'd0;
  localparam logic [1:0]  KIND_END     = 2'd2;
  localparam logic [1:0]  ACTION_PASS  = 2'd2;

  // RECORD QUEUE
  typedef struct packed {
    logic [5:0] ctx;
    logic       dir;
    logic       first;
    logic [1:0] kind;
    logic [3:0] offset;
    logic [3:0] end_lane;
    logic [8:0] beats;
    logic [3:0] status;
    logic       fetched;     // command fields of a first record have been read
    logic [2:0] mode;        // data size and action of a first record
  } record_t;

  function automatic logic [RECORD_INDEX-1:0] wrap(input logic [RECORD_INDEX-1:0] index);
    wrap = (index == RECORD_INDEX'(RECORD_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  record_t     records [RECORD_DEPTH];
  logic        records_fetched [RECORD_DEPTH];   // the table answers after the record is queued
  logic [2:0]  records_mode [RECORD_DEPTH];
  logic [RECORD_INDEX-1:0] record_write;
  logic [RECORD_INDEX-1:0] ring_read;      // next entry to move into the window
  logic [RECORD_INDEX:0]   ring_count;     // entries not yet in the window
  logic [RECORD_INDEX:0]   record_count;   // entries in the ring and the window
  logic [1:0]  record_pop;
  record_t     head;                       // window entry 0
  record_t     behind;                     // window entry 1, the record after the head
  logic        head_valid;
  logic        behind_valid;
  logic [RECORD_INDEX-1:0] head_index;
  logic [RECORD_INDEX-1:0] behind_index;
  record_t     incoming;

  assign incoming.ctx      = record_ctx;
  assign incoming.dir      = record_dir;
  assign incoming.first    = record_first;
  assign incoming.kind     = record_kind;
  assign incoming.offset   = record_offset;
  assign incoming.end_lane = record_offset + record_length[3:0] - 4'd1;
  assign incoming.beats    = record_beats;
  assign incoming.status   = record_status;
  assign incoming.fetched  = 1'b0;
  assign incoming.mode     = 3'd0;

  // COVERAGE
  // Host bytes of the read records of each host-to-NoC command, kept until the block tracker ends
  // it. The totals shift towards entry 0, so the oldest come straight from registers. Only the block
  // gate of host-to-NoC blocks reads them, so a NoC-to-host end takes no entry and the request unit
  // can run further ahead through NoC-to-host commands.
  logic [28:0] covered;
  logic [28:0] totals [TOTALS_DEPTH];
  logic [28:0] totals_stay [TOTALS_DEPTH];
  logic [28:0] totals_shift [TOTALS_DEPTH];
  logic [TOTALS_BITS-1:0] totals_count;
  logic [TOTALS_BITS-1:0] totals_count_kept;
  logic        totals_push;
  logic [28:0] pushed_total;
  logic [28:0] record_bytes;

  assign record_bytes      = (record_kind == KIND_READ) ? {16'd0, record_length} : 29'd0;
  assign totals_push       = record_take & (record_kind == KIND_END) & ~record_dir;
  assign pushed_total      = record_first ? 29'd0 : covered;
  assign totals_count_kept = totals_count + TOTALS_BITS'(totals_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      covered      <= 29'd0;
      totals_count <= '0;
    end else begin
      if (record_take) begin
        covered <= pushed_total + record_bytes;
      end
      totals_count <= cover_pop ? totals_count_kept - 1'b1 : totals_count_kept;
    end
  end

  always_comb begin
    for (int entry = 0; entry < TOTALS_DEPTH; entry++) begin
      totals_stay[entry]  = (totals_push & (totals_count == TOTALS_BITS'(entry))) ? pushed_total : totals[entry];
      totals_shift[entry] = (totals_push & (totals_count == TOTALS_BITS'(entry + 1))) ? pushed_total
                                                                             : totals[(entry + 1) % TOTALS_DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TOTALS_DEPTH; entry++) begin
      totals[entry] <= cover_pop ? totals_shift[entry] : totals_stay[entry];
    end
  end

  assign cover_first  = (totals_count > TOTALS_BITS'(0)) ? totals[0] : covered;
  assign cover_second = (totals_count > TOTALS_BITS'(1)) ? totals[1] : covered;
  assign cover_third  = (totals_count > TOTALS_BITS'(2)) ? totals[2] : covered;
  assign cover_final  = {totals_count > TOTALS_BITS'(2), totals_count > TOTALS_BITS'(1), totals_count > TOTALS_BITS'(0)};

  // HOST READ LEAD
  // A host read waits while eight command ends of either direction lie between it and the block
  // tracker, so that read data does not come back long before the datapath needs it. The NoC
  // records and the ends have no such limit, and the pulls of NoC-to-host commands can run
  // further ahead.
  logic [RECORD_INDEX:0] ends_count;
  logic [RECORD_INDEX:0] ends_count_kept;

  assign ends_count_kept = ends_count + (RECORD_INDEX+1)'(record_take & (record_kind == KIND_END));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_count <= '0;
      read_ready <= 1'b0;
    end else begin
      ends_count <= end_pop ? ends_count_kept - 1'b1 : ends_count_kept;
      read_ready <= (ends_count_kept < (RECORD_INDEX+1)'(READ_ENDS));
    end
  end

  // The ready leaves out the pops of this cycle so it does not wait on the block tracker.
  logic [RECORD_INDEX:0] record_count_next;

  assign record_count_next = record_count + (RECORD_INDEX+1)'(record_take) - (RECORD_INDEX+1)'(record_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
      record_count <= '0;
      record_ready <= 1'b0;
      end_ready    <= 1'b0;
    end else begin
      if (record_take) begin
        record_write <= wrap(record_write);
      end
      record_count <= record_count_next;
      record_ready <= (record_count + (RECORD_INDEX+1)'(record_take) < (RECORD_INDEX+1)'(RECORD_DEPTH)) & record_room;
      end_ready    <= (totals_count_kept < TOTALS_BITS'(TOTALS_DEPTH));
    end
  end

  // WINDOW
  // The head and the record behind it sit in registers, so the late decisions of the block
  // tracker choose between registers and never wait on the read multiplexer of the ring.
  logic                    table_return;
  logic [RECORD_INDEX-1:0] fetch_index;
  record_t                 ring_first;
  record_t                 kept_first;
  record_t                 kept_second;
  logic                    kept_first_valid;
  logic                    kept_second_valid;
  logic [RECORD_INDEX-1:0] kept_first_index;
  logic                    moved;

  function automatic record_t refresh(input record_t entry, input logic [RECORD_INDEX-1:0] index,
                                      input logic returning, input logic [RECORD_INDEX-1:0] returned,
                                      input logic [2:0] mode);
    refresh = entry;
    if (returning & (index == returned)) begin
      refresh.fetched = 1'b1;
      refresh.mode    = mode;
    end
  endfunction

  record_t ring_stored;

  always_comb begin
    ring_stored         = records[ring_read];
    ring_stored.fetched = records_fetched[ring_read];
    ring_stored.mode    = records_mode[ring_read];
  end

  assign ring_first = refresh(ring_stored, ring_read, table_return, fetch_index, table_mode);

  // A record taken while the ring is empty goes straight into the window.
  record_t fill;

  assign fill = (ring_count != '0) ? ring_first : incoming;

  always_comb begin
    kept_first        = refresh(head, head_index, table_return, fetch_index, table_mode);
    kept_first_valid  = head_valid;
    kept_first_index  = head_index;
    kept_second       = refresh(behind, behind_index, table_return, fetch_index, table_mode);
    kept_second_valid = behind_valid;
    if (record_pop == 2'd1) begin
      kept_first        = kept_second;
      kept_first_valid  = behind_valid;
      kept_first_index  = behind_index;
      kept_second_valid = 1'b0;
    end else if (record_pop == 2'd2) begin
      kept_first_valid  = 1'b0;
      kept_second_valid = 1'b0;
    end
    moved = ~(kept_first_valid & kept_second_valid) & ((ring_count != '0) | record_take);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read    <= '0;
      ring_count   <= '0;
      head_valid   <= 1'b0;
      behind_valid <= 1'b0;
    end else begin
      if (moved) begin
        ring_read <= wrap(ring_read);
      end
      ring_count <= ring_count + (RECORD_INDEX+1)'(record_take) - (RECORD_INDEX+1)'(moved);
      if (~kept_first_valid) begin
        head_valid   <= moved;
        behind_valid <= 1'b0;
      end else begin
        head_valid   <= 1'b1;
        behind_valid <= kept_second_valid | moved;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~kept_first_valid) begin
      head       <= fill;
      head_index <= ring_read;
    end else begin
      head       <= kept_first;
      head_index <= kept_first_index;
      if (~kept_second_valid) begin
        behind       <= fill;
        behind_index <= ring_read;
      end else begin
        behind <= kept_second;
      end
    end
  end

  // COMMAND FIELDS FROM THE TABLE
  // A scan pointer runs ahead of the head and reads the table for every first record as soon as
  // it is queued, so a command start costs no cycle at the head.
  logic [RECORD_INDEX-1:0] scan_pointer;
  logic [RECORD_INDEX:0]   scan_left;
  /* verilator lint_off UNUSEDSIGNAL */
  record_t    scanned;                 // only its first flag and context are looked at
  /* verilator lint_on UNUSEDSIGNAL */
  logic       scan_advance;
  logic       fetch_issue;
  logic       fetch_busy;

  assign scanned         = records[scan_pointer];
  assign fetch_busy      = table_read | table_return | fields_push;
  assign fetch_issue     = (scan_left != '0) & scanned.first & ~fetch_busy & (fields_count != 2'd2);
  assign scan_advance    = (scan_left != '0) & (~scanned.first | fetch_issue);
  assign table_read_next = fetch_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pointer <= '0;
      scan_left    <= '0;
      table_read   <= 1'b0;
      table_return <= 1'b0;
      fields_push  <= 1'b0;
    end else begin
      if (scan_advance) begin
        scan_pointer <= wrap(scan_pointer);
      end
      scan_left    <= scan_left + (RECORD_INDEX+1)'(record_take) - (RECORD_INDEX+1)'(scan_advance);
      table_read   <= fetch_issue;
      table_return <= table_read;
      fields_push  <= table_return;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      table_read_ctx <= scanned.ctx;
      fetch_index    <= scan_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      records[record_write]         <= incoming;
      records_fetched[record_write] <= 1'b0;
    end
    if (table_return) begin
      records_fetched[fetch_index] <= 1'b1;
      records_mode[fetch_index]    <= table_mode;
    end
  end

  // The table output is valid only in the cycle after the read, so the fields are taken then.
  always_ff @(posedge clk) begin
    if (table_return) begin
      fields_checks   <= table_checks;
      fields_app_tag  <= table_app[15:0];
      fields_app_mask <= table_app[31:16];
      fields_ref_tag  <= table_ref;
    end
  end

  // CURRENT RECORD
  logic        current_valid;      // beats of the current record are left
  logic [5:0]  current_ctx;
  logic        current_dir;
  logic [1:0]  current_kind;
  logic [3:0]  current_end_lane;
  logic [8:0]  current_left;
  logic [8:0]  noc_beat;           // NoC beat within its block
  logic [1:0]  command_action;
  logic        command_size;

  logic        load;
  logic        spare_valid;
  logic        from_current;
  logic        from_head;
  logic        head_ready;
  logic        head_end;
  logic        rides;
  logic [3:0]  ride_status;
  logic        activate_first;

  assign load         = ~spare_valid;
  assign head_ready   = head_valid & (~head.first | head.fetched);
  assign head_end     = head_valid & (head.kind == KIND_END);
  assign from_current = load & current_valid;
  assign from_head    = load & ~current_valid & head_ready;

  // An end record right behind the last beat is folded into that beat.
  logic ride_current;
  logic ride_head;

  assign ride_current = (current_left == 9'd1) & head_end & ~head.first;
  assign ride_head    = ~head_end & (head.beats == 9'd1) & behind_valid & (behind.kind == KIND_END)
                      & ~behind.first;
  assign rides        = current_valid ? ride_current : ride_head;
  assign ride_status  = current_valid ? head.status : behind.status;

  assign record_pop     = {1'b0, (from_current & ride_current) | from_head} + {1'b0, from_head & ride_head};
  assign activate_first = from_head & head.first;

  // Beat description
  logic [1:0] source_action;
  logic       source_size;
  logic       source_noc;
  logic       source_first_beat;
  logic       source_last_beat;
  logic [3:0] source_offset;
  logic [3:0] source_end_lane;
  logic [8:0] source_noc_beat;
  logic [8:0] pi_beat_index;
  logic [3:0] beat_low;
  logic [3:0] beat_high;
  logic       beat_pi;

  // The next item comes from the current record while it has beats, else from the head.
  assign source_action     = (~current_valid & head.first) ? head.mode[1:0] : command_action;
  assign source_size       = (~current_valid & head.first) ? head.mode[2] : command_size;
  assign source_noc        = current_valid ? (current_kind != KIND_READ) : (head.kind != KIND_READ);
  assign source_first_beat = ~current_valid;
  assign source_last_beat  = current_valid ? (current_left == 9'd1) : (head.beats == 9'd1);
  assign source_offset     = current_valid ? 4'd0 : head.offset;
  assign source_end_lane   = current_valid ? current_end_lane : head.end_lane;
  assign source_noc_beat   = current_valid ? noc_beat : 9'd0;
  assign pi_beat_index     = source_size ? 9'd256 : 9'd32;
  assign beat_low          = (source_noc | ~source_first_beat) ? 4'd0 : source_offset;
  assign beat_high         = (~source_noc & source_last_beat) ? source_end_lane : 4'd15;
  assign beat_pi           = source_noc & (source_noc_beat == pi_beat_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      command_action <= 2'd0;
      command_size   <= 1'b0;
    end else if (load) begin
      if (activate_first) begin
        command_action <= head.mode[1:0];
        command_size   <= head.mode[2];
      end
      if (from_head & ~head_end) begin
        current_valid <= (head.beats != 9'd1);
      end else if (from_current) begin
        current_valid <= (current_left != 9'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load & ~current_valid) begin
      current_ctx      <= head.ctx;
      current_dir      <= head.dir;
      current_kind     <= head.kind;
      current_end_lane <= head.end_lane;
      current_left     <= head.beats - 9'd1;
      noc_beat         <= 9'd1;
    end else if (load & from_current) begin
      current_left  <= current_left - 9'd1;
      noc_beat      <= beat_pi ? 9'd0 : noc_beat + 9'd1;
    end
  end

  // ITEM QUEUE
  // Items wait in a head and a spare register, so the sequencer steps on its own registers and
  // never on the late take of the block tracker.
  typedef struct packed {
    logic       ends;
    logic [5:0] ctx;
    logic       dir;
    logic [1:0] action;
    logic       size;
    logic [3:0] low;
    logic [4:0] count;
    logic       pi;
    logic       block_first;
    logic       command_last;
    logic [3:0] status;
  } item_t;

  item_t made;
  item_t item_head;
  item_t item_spare;
  logic  made_valid;
  logic  head_free;

  assign made_valid        = from_current | from_head;
  assign made.ends         = ~current_valid & head_end;
  assign made.ctx          = current_valid ? current_ctx : head.ctx;
  assign made.dir          = current_valid ? current_dir : head.dir;
  assign made.action       = source_action;
  assign made.size         = source_size;
  assign made.low          = beat_low;
  assign made.count        = source_noc ? (beat_pi ? ((source_action == ACTION_PASS) ? 5'd8 : 5'd0) : 5'd16)
                                        : ({1'b0, beat_high} - {1'b0, beat_low} + 5'd1);
  assign made.pi           = beat_pi;
  assign made.block_first  = source_noc & (source_noc_beat == 9'd0);
  assign made.command_last = rides;
  assign made.status       = (~current_valid & head_end) ? head.status : (rides ? ride_status : 4'd0);

  assign head_free = ~item_valid | item_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      item_valid  <= spare_valid | made_valid;
      spare_valid <= 1'b0;
    end else if (~spare_valid) begin
      spare_valid <= made_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      item_head <= spare_valid ? item_spare : made;
    end else if (~spare_valid) begin
      item_spare <= made;
    end
  end

  assign item_end          = item_head.ends;
  assign item_ctx          = item_head.ctx;
  assign item_dir          = item_head.dir;
  assign item_action       = item_head.action;
  assign item_size         = item_head.size;
  assign item_low          = item_head.low;
  assign item_count        = item_head.count;
  assign item_pi           = item_head.pi;
  assign item_block_first  = item_head.block_first;
  assign item_command_last = item_head.command_last;
  assign item_status       = item_head.status;

  // SPAN QUEUE
  typedef struct packed {
    logic [3:0]  lane;
    logic [12:0] length;
    logic [4:0]  first_need;
    logic        single;
    logic        bucket;
    logic        last;
    logic        closing;
  } span_t;

  span_t      spans [SPAN_DEPTH];
  logic [SPAN_INDEX-1:0] span_write;
  logic [SPAN_INDEX-1:0] span_read;
  logic [SPAN_INDEX-1:0] span_read_after;       // span_read plus one
  logic [SPAN_INDEX:0]   span_count;
  logic       span_push;
  span_t      span_incoming;
  span_t      span_head;
  logic [4:0] lane_room;
  logic [SPAN_INDEX:0]   span_count_next;

  assign span_push     = span_in_valid & span_in_ready;
  assign lane_room     = 5'd16 - {1'b0, span_in_lane};

  assign span_incoming.lane       = span_in_lane;
  assign span_incoming.length     = span_in_length;
  assign span_incoming.first_need = (span_in_length < {8'd0, lane_room}) ? span_in_length[4:0] : lane_room;
  assign span_incoming.single     = (span_in_length <= {8'd0, lane_room});
  assign span_incoming.bucket     = span_in_bucket;
  assign span_incoming.last       = span_in_last;
  assign span_incoming.closing    = (span_in_length == 13'd0);

  // A take is applied one cycle late, and the entry behind the head is shown in that cycle, so the
  // late take of the block tracker reaches only one flop here. The entry behind comes from a
  // pointer register of its own, so the read index is one select of flops ahead of the 8:1 read.
  logic       span_taken;
  logic [SPAN_INDEX-1:0] span_shown;

  assign span_count_next = span_count + (SPAN_INDEX+1)'(span_push) - (SPAN_INDEX+1)'(span_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_write    <= '0;
      span_read     <= '0;
      span_read_after <= SPAN_INDEX'(1);
      span_count    <= '0;
      span_taken    <= 1'b0;
      span_in_ready <= 1'b0;
    end else begin
      span_write    <= span_write + SPAN_INDEX'(span_push);
      if (span_taken) begin
        span_read       <= span_read_after;
        span_read_after <= span_read_after + 1'b1;
      end
      span_count    <= span_count_next;
      span_taken    <= span_take;
      span_in_ready <= (span_count_next < (SPAN_INDEX+1)'(SPAN_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (span_push) begin
      spans[span_write] <= span_incoming;
    end
  end

  assign span_shown      = span_taken ? span_read_after : span_read;
  assign span_head       = spans[span_shown];
  assign span_valid      = (span_count > (SPAN_INDEX+1)'(span_taken));
  assign span_lane       = span_head.lane;
  assign span_length     = span_head.length;
  assign span_first_need = span_head.first_need;
  assign span_single     = span_head.single;
  assign span_bucket     = span_head.bucket;
  assign span_last       = span_head.last;
  assign span_closing    = span_head.closing;

endmodule
