// SGL walker that checks its share of a command's descriptors and cuts data spans into host requests.
module sdm_sgl_walker (
  input  logic         clk,
  input  logic         reset,

  // COMMAND START
  input  logic         start_valid,
  input  logic         start_gen,
  input  logic         start_direction,
  input  logic         start_keys_allowed,
  input  logic         start_token,            // this walker takes the first descriptor
  input  logic [28:0]  start_host_length,

  // DESCRIPTORS
  input  logic         desc_valid,
  input  logic         desc_offer,             // a descriptor for this walker may be on desc_data
  input  logic [127:0] desc_data,
  input  logic         desc_gen,
  input  logic         desc_segment_end,
  input  logic         desc_last_segment,
  output logic         desc_ready,

  // RUNNING POSITION TOKEN
  input  logic         token_in_valid,
  input  logic         token_in_gen,
  input  logic [28:0]  token_in_remaining,
  output logic         token_out_valid,
  output logic         token_out_gen,
  output logic [28:0]  token_out_remaining,

  // COMMAND CLOSE
  input  logic         close_valid,
  input  logic         close_gen,

  // REQUEST ITEMS
  output logic         item_valid,
  output logic         item_gen,
  output logic [1:0]   item_kind,
  output logic [63:0]  item_address,
  output logic [12:0]  item_length,
  output logic         item_bit_bucket,
  output logic         item_keyed,
  output logic [31:0]  item_key,
  output logic         item_descriptor_last,
  output logic         item_walk_last,         // last request of the command's walk
  output logic [3:0]   item_status,
  input  logic         item_pop
);

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_SKIP    = 2'd1;
  localparam logic [1:0] KIND_END     = 2'd2;

  localparam logic [3:0] STATUS_OK                  = 4'd0;
  localparam logic [3:0] STATUS_BAD_TYPE            = 4'd6;
  localparam logic [3:0] STATUS_BIT_BUCKET_IN_WRITE = 4'd7;
  localparam logic [3:0] STATUS_KEY_NOT_ALLOWED     = 4'd8;
  localparam logic [3:0] STATUS_LENGTH_MISMATCH     = 4'd9;
  localparam logic [3:0] STATUS_BAD_SEGMENT         = 4'd10;

  localparam int ITEM_WIDTH = 120;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_TOKEN,
    DECIDE,
    SIZE,
    EMIT,
    FINISH
  } state_t;

  state_t state;

  // COMMAND SETTINGS BY GENERATION
  // Two commands can be open at once (one in the merge, one being walked), so
  // they alternate a generation bit. A close drops all work of its generation.
  logic [1:0] info_direction;
  logic [1:0] info_keys_allowed;

  always_ff @(posedge clk) begin
    if (start_valid) begin
      info_direction[start_gen] <= start_direction;
      info_keys_allowed[start_gen] <= start_keys_allowed;
    end
  end

  // INPUT BUFFER
  logic         buffer_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] buffer_data;               // subtype bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  logic         buffer_gen;
  logic         buffer_segment_end;
  logic         buffer_last_segment;
  logic         buffer_closed;
  logic         buffer_load;
  logic         buffer_free;
  logic         desc_take;

  // The buffer also takes a descriptor in the cycle it hands one on, so a walker can catch the
  // second descriptor of a part while the part is still being written to the prefetch SRAM.
  assign desc_ready = !buffer_valid || buffer_load;
  assign desc_take = desc_valid && !(close_valid && close_gen == desc_gen);
  assign buffer_closed = close_valid && close_gen == buffer_gen;
  assign buffer_load = state == IDLE && buffer_valid && !buffer_closed;
  assign buffer_free = !buffer_valid || state == IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else if (desc_take) begin
      buffer_valid <= 1'b1;
    end else if (buffer_load || buffer_closed) begin
      buffer_valid <= 1'b0;
    end
  end

  // The buffer registers load whenever a descriptor is offered and the buffer is free or handing
  // its descriptor on, so their clock gate starts at flops. The close only decides buffer_valid.
  always_ff @(posedge clk) begin
    if (desc_offer && buffer_free) begin
      buffer_data <= desc_data;
      buffer_gen <= desc_gen;
      buffer_segment_end <= desc_segment_end;
      buffer_last_segment <= desc_last_segment;
    end
  end

  // DECODE
  logic [3:0]  buffer_type;
  logic        type_bit_bucket;
  logic        type_link;
  logic        type_keyed;
  logic        type_bad;
  logic [31:0] buffer_length;
  logic        link_length_bad;
  logic [3:0]  static_status;

  assign buffer_type = buffer_data[127:124];
  assign type_bit_bucket = buffer_type == 4'd1;
  assign type_link = buffer_type == 4'd2 || buffer_type == 4'd3;
  assign type_keyed = buffer_type == 4'd4;
  assign type_bad = buffer_type > 4'd4;
  assign buffer_length = type_keyed ? {8'd0, buffer_data[87:64]} : buffer_data[95:64];
  assign link_length_bad = buffer_length == 32'd0
                        || buffer_length[3:0] != 4'd0
                        || buffer_length[31:17] != 15'd0
                        || (buffer_length[16] && buffer_length[15:0] != 16'd0);

  always_comb begin
    if (type_bad) begin
      static_status = STATUS_BAD_TYPE;
    end else if (type_bit_bucket && !info_direction[buffer_gen]) begin
      static_status = STATUS_BIT_BUCKET_IN_WRITE;
    end else if (type_keyed && !info_keys_allowed[buffer_gen]) begin
      static_status = STATUS_KEY_NOT_ALLOWED;
    end else if (type_link && (!buffer_segment_end || buffer_last_segment || link_length_bad)) begin
      static_status = STATUS_BAD_SEGMENT;
    end else if (!type_link && buffer_segment_end && !buffer_last_segment) begin
      static_status = STATUS_BAD_SEGMENT;
    end else begin
      static_status = STATUS_OK;
    end
  end

  // WORKING DESCRIPTOR
  logic        work_gen;
  logic [3:0]  work_status;
  logic        work_link;
  logic        work_length_over;           // length of 2**29 bytes or more
  logic        work_length_zero;
  logic        work_walk_end;
  logic [63:0] work_address;
  logic        work_bit_bucket;
  logic        work_keyed;
  logic [31:0] work_key;
  logic [3:0]  final_status;
  logic [28:0] split_remaining;
  logic [12:0] chunk_length;
  logic        chunk_final;
  logic        work_closed;

  assign work_closed = close_valid && close_gen == work_gen && state != IDLE;

  // Like the buffer, the working registers leave the close out of their load enables. They are
  // not read in IDLE, so a closed descriptor loaded there does no harm.
  logic buffer_offer;

  assign buffer_offer = state == IDLE && buffer_valid;

  always_ff @(posedge clk) begin
    if (buffer_offer) begin
      work_gen <= buffer_gen;
      work_status <= static_status;
      work_link <= type_link;
      work_length_over <= !type_link && buffer_length[31:29] != 3'd0;
      work_length_zero <= type_link || buffer_length == 32'd0;
      work_walk_end <= buffer_segment_end && buffer_last_segment;
      work_bit_bucket <= type_bit_bucket;
      work_keyed <= type_keyed;
      work_key <= type_keyed ? buffer_data[119:88] : 32'd0;
    end
  end

  // TOKENS BY GENERATION
  // The token holds the host-side bytes not yet described and passes from
  // walker to walker in SGL order, so every span is checked against its exact
  // position while the splitting runs in parallel.
  logic [1:0]  token_valid;
  logic [28:0] token_remaining [2];
  logic        token_take;

  assign token_take = state == WAIT_TOKEN && token_valid[work_gen] && !work_closed;

  for (genvar generation = 0; generation < 2; generation++) begin : g_token
    always_ff @(posedge clk) begin
      if (reset) begin
        token_valid[generation] <= 1'b0;
      end else if (start_valid && start_token && start_gen == generation) begin
        token_valid[generation] <= 1'b1;        // a start beats the close of the command two back
      end else if (close_valid && close_gen == generation) begin
        token_valid[generation] <= 1'b0;
      end else if (token_in_valid && token_in_gen == generation) begin
        token_valid[generation] <= 1'b1;
      end else if (token_take && work_gen == generation) begin
        token_valid[generation] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start_valid && start_token && start_gen == generation) begin
        token_remaining[generation] <= start_host_length;
      end else if (token_in_valid && token_in_gen == generation) begin
        token_remaining[generation] <= token_in_remaining;
      end
    end
  end

  // LENGTH CHECK
  logic [29:0] difference;                 // bit 29 is the borrow
  logic        remaining_zero;
  logic        span_error;

  always_ff @(posedge clk) begin
    if (state == WAIT_TOKEN) begin
      difference <= {1'b0, token_remaining[work_gen]} - {1'b0, split_remaining};
      remaining_zero <= token_remaining[work_gen] == 29'd0;
    end
  end

  assign span_error = remaining_zero || work_length_over || difference[29];

  // ITEM QUEUE
  logic [1:0]            entry_valid;
  logic [ITEM_WIDTH-1:0] entry [2];
  logic                  queue_space;
  logic                  push;
  logic [ITEM_WIDTH-1:0] push_item;
  logic [1:0]            push_kind;
  logic [3:0]            push_status;
  logic                  push_descriptor_last;
  logic                  push_walk_last;
  logic                  keep_first;
  logic                  keep_second;

  assign queue_space = !entry_valid[1];
  assign push_item = {work_gen, push_kind, work_address, chunk_length, work_bit_bucket,
                      work_keyed, work_key, push_descriptor_last, push_walk_last, push_status};

  // WALK STEPS
  logic pass_token;

  always_comb begin
    push = 1'b0;
    push_kind = KIND_REQUEST;
    push_status = STATUS_OK;
    push_descriptor_last = 1'b0;
    push_walk_last = 1'b0;
    pass_token = 1'b0;
    case (state)
      DECIDE: begin
        if (queue_space) begin
          if (work_status != STATUS_OK) begin
            push = 1'b1;
            push_kind = KIND_END;
            push_status = work_status;
          end else if (work_link) begin
            push = 1'b1;
            push_kind = remaining_zero ? KIND_END : KIND_SKIP;
            push_status = remaining_zero ? STATUS_LENGTH_MISMATCH : STATUS_OK;
            push_descriptor_last = 1'b1;
            pass_token = !remaining_zero;
          end else if (span_error) begin
            push = 1'b1;
            push_kind = KIND_END;
            push_status = STATUS_LENGTH_MISMATCH;
          end else if (work_length_zero) begin
            push = 1'b1;
            push_kind = work_walk_end ? KIND_END : KIND_SKIP;
            push_status = work_walk_end && difference[28:0] != 29'd0 ? STATUS_LENGTH_MISMATCH : STATUS_OK;
            push_descriptor_last = 1'b1;
            pass_token = !work_walk_end;
          end else begin
            push = 1'b1;
            push_descriptor_last = chunk_final && !work_walk_end;
            push_walk_last = chunk_final && work_walk_end;
            pass_token = !work_walk_end;
          end
        end
      end
      EMIT: begin
        push = queue_space;
        push_descriptor_last = chunk_final && !work_walk_end;
        push_walk_last = chunk_final && work_walk_end;
      end
      FINISH: begin
        push = queue_space;
        push_kind = KIND_END;
        push_status = final_status;
      end
      default: begin
      end
    endcase
  end

  // Room left in the 4 KB page bounds every request, so a request that does
  // not finish the span always ends on the page boundary.
  logic [12:0] page_room;
  logic        span_fits;

  assign span_fits = split_remaining[28:13] == 16'd0 && split_remaining[12:0] <= page_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (work_closed) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (buffer_load) begin
            state <= WAIT_TOKEN;
          end
        end
        WAIT_TOKEN: begin
          if (token_take) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (queue_space) begin
            if (work_status != STATUS_OK || work_link || span_error || work_length_zero) begin
              state <= IDLE;
            end else if (!chunk_final) begin
              state <= SIZE;
            end else if (work_walk_end) begin
              state <= FINISH;
            end else begin
              state <= IDLE;
            end
          end
        end
        SIZE: begin
          state <= EMIT;
        end
        EMIT: begin
          if (queue_space) begin
            if (!chunk_final) begin
              state <= SIZE;
            end else if (work_walk_end) begin
              state <= FINISH;
            end else begin
              state <= IDLE;
            end
          end
        end
        FINISH: begin
          if (queue_space) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SPAN SPLIT
  // A chunk steps the split in DECIDE and EMIT whenever the queue has room. In DECIDE every push
  // other than a request, and every close, returns the walker to IDLE, where the split is not
  // read, so the step needs no decode of the push.
  logic next_chunk;

  assign next_chunk = (state == DECIDE || state == EMIT) && queue_space && !chunk_final;

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      final_status <= difference[28:0] != 29'd0 ? STATUS_LENGTH_MISMATCH : STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_offer) begin
      split_remaining <= type_link ? 29'd0 : buffer_length[28:0];
    end else if (next_chunk) begin
      split_remaining <= split_remaining - {16'd0, chunk_length};
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_TOKEN || state == SIZE) begin
      chunk_length <= span_fits ? split_remaining[12:0] : page_room;
      chunk_final <= span_fits;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_offer) begin
      work_address <= type_bit_bucket ? 64'd0 : buffer_data[63:0];
    end else if (next_chunk) begin
      work_address <= {work_address[63:12] + 52'd1, 12'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_offer) begin
      page_room <= type_bit_bucket ? 13'd4096 : 13'd4096 - {1'b0, buffer_data[11:0]};
    end else if (next_chunk) begin
      page_room <= 13'd4096;
    end
  end

  // TOKEN OUTPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      token_out_valid <= 1'b0;
    end else begin
      token_out_valid <= pass_token && !work_closed;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_token) begin
      token_out_gen <= work_gen;
      token_out_remaining <= difference[28:0];
    end
  end

  // ITEM QUEUE UPDATE
  logic push_accept;

  assign push_accept = push && !work_closed;
  // A pop is applied one cycle late and hides the head in that cycle, so the late decision of the
  // merge reaches one flop here instead of the selects of the whole queue.
  logic item_popped;

  always_ff @(posedge clk) begin
    if (reset) begin
      item_popped <= 1'b0;
    end else begin
      item_popped <= item_pop;
    end
  end

  assign keep_first = entry_valid[0] && !item_popped && !(close_valid && entry[0][ITEM_WIDTH-1] == close_gen);
  assign keep_second = entry_valid[1] && !(close_valid && entry[1][ITEM_WIDTH-1] == close_gen);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
    end else begin
      case ({keep_first, keep_second})
        2'b11: entry_valid <= 2'b11;
        2'b10: entry_valid <= {push_accept, 1'b1};
        2'b01: entry_valid <= {push_accept, 1'b1};
        default: entry_valid <= {1'b0, push_accept};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case ({keep_first, keep_second})
      2'b11: begin
      end
      2'b10: begin
        entry[1] <= push_item;
      end
      2'b01: begin
        entry[0] <= entry[1];
        entry[1] <= push_item;
      end
      default: begin
        entry[0] <= push_item;
      end
    endcase
  end

  assign item_valid = entry_valid[0] && !item_popped;
  assign {item_gen, item_kind, item_address, item_length, item_bit_bucket,
          item_keyed, item_key, item_descriptor_last, item_walk_last, item_status} = entry[0];

endmodule
