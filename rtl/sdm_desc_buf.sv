// Descriptor prefetch buffer with segment fetch, slot allocation and descriptor hand-out to the walkers.
module sdm_desc_buf #(
  parameter int NUM_WALKERS = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,

  // FETCH REQUEST PORT
  output logic                   fetch_req_valid,
  output logic [63:0]            fetch_req_addr,
  output logic [5:0]             fetch_req_count,
  output logic [1:0]             fetch_req_slot,
  input  logic                   fetch_req_credit,

  // FETCH RESPONSE PORT
  input  logic                   fetch_rsp_valid,
  input  logic [127:0]           fetch_rsp_data,
  input  logic [1:0]             fetch_rsp_slot,
  input  logic                   fetch_rsp_last,

  // NEXT COMMAND FROM THE QUEUE
  input  logic                   next_valid,
  input  logic                   next_loading,       // next_* hold a command, next_valid follows
  input  logic [63:0]            next_sgl_address,
  input  logic [12:0]            next_sgl_descriptors,
  input  logic                   next_sgl_last,
  input  logic                   pin_start,          // a command starts from the tile's pin register
  input  logic [63:0]            pin_sgl_address,
  input  logic [12:0]            pin_sgl_descriptors,
  input  logic                   pin_sgl_last,
  output logic                   promote,
  output logic                   promote_gen,

  // DESCRIPTORS TO THE WALKERS
  output logic [NUM_WALKERS-1:0] desc_valid,
  output logic [NUM_WALKERS-1:0] desc_offer,
  output logic [127:0]           desc_data,
  output logic                   desc_gen,
  output logic                   desc_segment_end,
  output logic                   desc_last_segment,
  input  logic [NUM_WALKERS-1:0] desc_ready,

  // COMMAND CLOSE FROM THE REQUEST UNIT
  input  logic                   close_valid,
  input  logic                   close_gen
);

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_REQUEST,
    FETCH_WAIT_LINK,
    FETCH_DONE
  } fetch_mode_t;

  // PIN REGISTERS
  logic         response_valid;
  logic [127:0] response_data;
  logic [1:0]   response_slot;
  logic         response_last;
  logic         credit_return;

  // The pin registers take no reset, so a pulse in the first cycle after
  // reset is kept. The logic behind them drops what they catch in reset.
  always_ff @(posedge clk) begin
    response_valid <= fetch_rsp_valid;
    credit_return <= fetch_req_credit;
    response_data <= fetch_rsp_data;
    response_slot <= fetch_rsp_slot;
    response_last <= fetch_rsp_last;
  end

  // WALK STATE
  logic       current_gen;
  logic       current_active;
  logic       next_gen;
  logic       next_present;
  logic [1:0] open_commands;
  logic       current_closed;

  assign next_gen = !current_gen;
  assign next_present = next_valid || next_loading;
  assign current_closed = close_valid && close_gen == current_gen && current_active;

  // SLOT STATE
  logic [3:0] slot_busy;
  logic [3:0] slot_gen;
  logic [3:0] slot_discard;
  logic [3:0] slot_segment_end;
  logic [3:0] slot_last_segment;
  logic [5:0] slot_count [4];
  logic [4:0] slot_last_index [4];
  logic [5:0] slot_arrived [4];
  logic       two_free;
  logic [1:0] allocate_pointer;
  logic [1:0] free_slot;
  logic       free_slot_found;

  assign two_free = (!slot_busy[0] && (!slot_busy[1] || !slot_busy[2] || !slot_busy[3]))
                 || (!slot_busy[1] && (!slot_busy[2] || !slot_busy[3]))
                 || (!slot_busy[2] && !slot_busy[3]);

  always_comb begin
    free_slot = allocate_pointer;
    free_slot_found = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (!slot_busy[allocate_pointer + 2'(step)]) begin
        free_slot = allocate_pointer + 2'(step);
        free_slot_found = 1'b1;
      end
    end
  end

  // FETCH STATE BY GENERATION
  fetch_mode_t fetch_mode [2];
  logic [63:0] fetch_address [2];
  logic [12:0] fetch_remaining [2];        // descriptors of the segment not yet requested
  logic [1:0]  fetch_final_part;           // the remaining descriptors fit one part
  logic [1:0]  fetch_last_segment;
  logic [1:0]  fetch_started;

  // PART QUEUES BY GENERATION
  logic [1:0] queue_slot [2][4];
  logic [2:0] queue_count [2];

  // LINK DECODE AT ARRIVAL
  logic [3:0]  response_type;
  logic [31:0] response_length;
  logic        response_link_valid;
  logic        response_gen;
  logic        response_decode;

  assign response_type = response_data[127:124];
  assign response_length = response_data[95:64];
  assign response_link_valid = (response_type == 4'd2 || response_type == 4'd3)
                            && response_length != 32'd0
                            && response_length[3:0] == 4'd0
                            && response_length[31:17] == 15'd0
                            && !(response_length[16] && response_length[15:0] != 16'd0);
  assign response_gen = slot_gen[response_slot];
  assign response_decode = response_valid && response_last && slot_segment_end[response_slot]
                        && !slot_last_segment[response_slot] && !slot_discard[response_slot]
                        && !(current_closed && response_gen == current_gen);

  // FETCH ISSUE
  logic        fetch_credits_left;
  logic [1:0]  fetch_credits;
  logic        issue_current;
  logic        issue_next;
  logic        issue;
  logic        issue_gen;
  logic [63:0] issue_address;
  logic [63:0] issue_address_next;
  logic [12:0] issue_remaining;
  logic        issue_segment_end;
  logic [5:0]  issue_count;

  assign fetch_credits_left = fetch_credits != 2'd0;
  assign issue_current = current_active && !current_closed
                      && fetch_mode[current_gen] == FETCH_REQUEST && free_slot_found;
  assign issue_next = next_present && fetch_mode[next_gen] == FETCH_REQUEST
                   && !fetch_started[next_gen] && two_free
                   && !(response_decode && response_gen == current_gen);
  assign issue = fetch_credits_left && (issue_current || issue_next);
  assign issue_gen = issue_current ? current_gen : next_gen;
  assign issue_address = fetch_address[issue_gen];
  assign issue_address_next = {issue_address[63:9] + 55'd1, issue_address[8:0]};
  assign issue_remaining = fetch_remaining[issue_gen];
  assign issue_segment_end = fetch_final_part[issue_gen];
  assign issue_count = issue_segment_end ? issue_remaining[5:0] : 6'd32;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_credits <= 2'd2;
    end else begin
      fetch_credits <= fetch_credits - {1'b0, issue} + {1'b0, credit_return};
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      fetch_req_valid <= 1'b0;
    end else begin
      fetch_req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_req_addr <= issue_address;
      fetch_req_count <= issue_count;
      fetch_req_slot <= free_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= 2'd0;
    end else if (issue) begin
      allocate_pointer <= free_slot + 2'd1;
    end
  end

  // DESCRIPTOR READ
  logic [1:0]  head_slot;
  logic [4:0]  read_index;
  logic [1:0]  rotation;
  logic        read_ready;
  logic        read_issue;
  logic        bypass;
  logic        take;
  logic [127:0] sram_data;
  logic        read_slot_done;
  logic        read_valid;
  logic [1:0]  read_walker;
  logic        read_gen;
  logic        read_segment_end;
  logic        read_last_segment;

  logic [3:0]  walker_ready;

  assign walker_ready = 4'(desc_ready);
  assign head_slot = queue_slot[current_gen][0];
  assign read_ready = walker_ready[rotation] && !(read_valid && read_walker == rotation);
  assign read_issue = current_active && !current_closed && queue_count[current_gen] != 3'd0
                   && slot_arrived[head_slot] != {1'b0, read_index}
                   && read_ready && !response_valid;
  assign read_slot_done = read_index == slot_last_index[head_slot];

  // A descriptor that arrives while the walk waits for it goes to its walker
  // in the cycle it is written, past the SRAM.
  assign bypass = response_valid && !read_valid && current_active && !current_closed
               && queue_count[current_gen] != 3'd0 && head_slot == response_slot
               && slot_arrived[head_slot] == {1'b0, read_index} && walker_ready[rotation];
  assign take = read_issue || bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_walker <= rotation;
      read_gen <= current_gen;
      read_segment_end <= slot_segment_end[head_slot] && read_slot_done;
      read_last_segment <= slot_last_segment[head_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || promote || current_closed) begin
      read_index <= 5'd0;
    end else if (take) begin
      read_index <= read_slot_done ? 5'd0 : read_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || promote) begin
      rotation <= 2'd0;
    end else if (take) begin
      rotation <= rotation == 2'(NUM_WALKERS - 1) ? 2'd0 : rotation + 2'd1;
    end
  end

  // A walker's offer comes from registers alone and covers its desc_valid, so the walker can
  // load its buffer without waiting for the bypass decision.
  for (genvar walker = 0; walker < NUM_WALKERS; walker++) begin : g_desc_valid
    assign desc_valid[walker] = (read_valid && read_walker == 2'(walker))
                             || (bypass && rotation == 2'(walker));
    assign desc_offer[walker] = (read_valid && read_walker == 2'(walker))
                             || (response_valid && rotation == 2'(walker));
  end

  assign desc_data = read_valid ? sram_data : response_data;
  assign desc_gen = read_valid ? read_gen : current_gen;
  assign desc_segment_end = read_valid ? read_segment_end : slot_segment_end[head_slot] && read_slot_done;
  assign desc_last_segment = read_valid ? read_last_segment : slot_last_segment[head_slot];

  // SRAM BANKS
  logic [6:0]   sram_address;
  logic         sram_enable;

  assign sram_address = response_valid ? {response_slot, slot_arrived[response_slot][4:0]}
                                       : {head_slot, read_index};
  assign sram_enable = response_valid || read_issue;

  fakeram7_128x64 u_sram_0 (
    .clk     (clk),
    .ce_in   (sram_enable),
    .we_in   (response_valid),
    .addr_in (sram_address),
    .wd_in   (response_data[63:0]),
    .rd_out  (sram_data[63:0])
  );

  fakeram7_128x64 u_sram_1 (
    .clk     (clk),
    .ce_in   (sram_enable),
    .we_in   (response_valid),
    .addr_in (sram_address),
    .wd_in   (response_data[127:64]),
    .rd_out  (sram_data[127:64])
  );

  // WALK START AND END
  logic walk_end;

  assign walk_end = current_active && queue_count[current_gen] == 3'd0
                 && fetch_mode[current_gen] == FETCH_DONE;
  assign promote = !current_active && next_valid && fetch_mode[next_gen] != FETCH_IDLE
                && (open_commands != 2'd2 || close_valid);
  assign promote_gen = next_gen;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_gen <= 1'b1;
      current_active <= 1'b0;
    end else if (promote) begin
      current_gen <= next_gen;
      current_active <= 1'b1;
    end else if (walk_end || current_closed) begin
      current_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_commands <= 2'd0;
    end else begin
      open_commands <= open_commands + {1'b0, promote} - {1'b0, close_valid};
    end
  end

  // FETCH STATE UPDATE
  // A command started from the pin register loads its segment here in the same cycle as the
  // next-command register, so its first fetch can issue while next_valid is still low.
  logic [63:0] load_address;
  logic [12:0] load_descriptors;
  logic        load_last;

  assign load_address = next_present ? next_sgl_address : pin_sgl_address;
  assign load_descriptors = next_present ? next_sgl_descriptors : pin_sgl_descriptors;
  assign load_last = next_present ? next_sgl_last : pin_sgl_last;

  for (genvar generation = 0; generation < 2; generation++) begin : g_fetch
    logic load;
    logic abandon;
    logic link;
    logic issued;

    assign load = ((next_present && !promote) || pin_start) && next_gen == generation
               && fetch_mode[generation] == FETCH_IDLE;
    assign abandon = current_closed && current_gen == generation;
    assign link = response_decode && response_gen == generation;
    assign issued = issue && issue_gen == generation;

    always_ff @(posedge clk) begin
      if (reset) begin
        fetch_mode[generation] <= FETCH_IDLE;
      end else if (abandon || (promote && current_gen == generation)) begin
        fetch_mode[generation] <= FETCH_IDLE;
      end else if (load) begin
        fetch_mode[generation] <= FETCH_REQUEST;
      end else if (link) begin
        fetch_mode[generation] <= response_link_valid ? FETCH_REQUEST : FETCH_DONE;
      end else if (issued && issue_segment_end) begin
        fetch_mode[generation] <= fetch_last_segment[generation] ? FETCH_DONE : FETCH_WAIT_LINK;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        fetch_address[generation] <= load_address;
        fetch_remaining[generation] <= load_descriptors;
        fetch_last_segment[generation] <= load_last;
        fetch_final_part[generation] <= load_descriptors <= 13'd32;
      end else if (link) begin
        fetch_address[generation] <= response_data[63:0];
        fetch_remaining[generation] <= response_length[16:4];
        fetch_last_segment[generation] <= response_type == 4'd3;
        fetch_final_part[generation] <= response_length[16:4] <= 13'd32;
      end else if (issued) begin
        fetch_address[generation] <= issue_address_next;
        fetch_remaining[generation] <= issue_segment_end ? 13'd0 : issue_remaining - 13'd32;
        fetch_final_part[generation] <= issue_remaining <= 13'd64;
      end
    end

    always_ff @(posedge clk) begin
      if (reset || load) begin
        fetch_started[generation] <= 1'b0;
      end else if (issued) begin
        fetch_started[generation] <= 1'b1;
      end
    end
  end

  // PART QUEUE UPDATE
  for (genvar generation = 0; generation < 2; generation++) begin : g_queue
    logic       push;
    logic       pop;

    assign push = issue && issue_gen == generation;
    assign pop = take && read_slot_done && current_gen == generation;

    always_ff @(posedge clk) begin
      if (reset || (current_closed && current_gen == generation)) begin
        queue_count[generation] <= 3'd0;
      end else begin
        queue_count[generation] <= queue_count[generation] + {2'd0, push} - {2'd0, pop};
      end
    end

    // The write position is decoded for both cases and the pop, which comes
    // late in the cycle, only selects between them.
    always_ff @(posedge clk) begin
      for (int position = 0; position < 4; position++) begin
        if (pop) begin
          if (push && queue_count[generation] == 3'(position + 1)) begin
            queue_slot[generation][position] <= free_slot;
          end else if (position < 3) begin
            queue_slot[generation][position] <= queue_slot[generation][position + 1];
          end
        end else if (push && queue_count[generation] == 3'(position)) begin
          queue_slot[generation][position] <= free_slot;
        end
      end
    end
  end

  // SLOT UPDATE
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic arrival;
    logic complete;
    logic taken;
    logic consumed;

    assign arrival = response_valid && response_slot == 2'(slot);
    assign complete = slot_arrived[slot] == slot_count[slot] || (arrival && response_last);
    assign taken = issue && free_slot == 2'(slot);
    assign consumed = take && read_slot_done && head_slot == 2'(slot);

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_busy[slot] <= 1'b0;
        slot_discard[slot] <= 1'b0;
      end else if (taken) begin
        slot_busy[slot] <= 1'b1;
        slot_discard[slot] <= 1'b0;
      end else if (consumed) begin
        slot_busy[slot] <= 1'b0;
      end else if (slot_busy[slot] && (slot_discard[slot] || (current_closed && slot_gen[slot] == current_gen))) begin
        if (complete) begin
          slot_busy[slot] <= 1'b0;
          slot_discard[slot] <= 1'b0;
        end else begin
          slot_discard[slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (taken) begin
        slot_arrived[slot] <= 6'd0;
      end else if (arrival) begin
        slot_arrived[slot] <= slot_arrived[slot] + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (taken) begin
        slot_gen[slot] <= issue_gen;
        slot_count[slot] <= issue_count;
        slot_last_index[slot] <= 5'(issue_count - 6'd1);
        slot_segment_end[slot] <= issue_segment_end;
        slot_last_segment[slot] <= fetch_last_segment[issue_gen];
      end
    end
  end

endmodule
