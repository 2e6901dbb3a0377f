// Guard CRC, tag generation and checks, and the command status of the datapath.
module sdm_pi_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  // COMMAND FIELDS, ONE ENTRY PER COMMAND IN ORDER
  input  logic         fields_push,
  input  logic [2:0]   fields_checks,      // guard, application tag, reference tag
  input  logic [15:0]  fields_app_tag,
  input  logic [15:0]  fields_app_mask,
  input  logic [31:0]  fields_ref_tag,     // initial reference tag
  output logic [1:0]   fields_count,

  // STAGE 6 FROM THE SHIFTER
  input  logic         stage6_valid,
  input  logic         stage6_dir,
  input  logic [5:0]   stage6_ctx,
  input  logic         stage6_emit,
  input  logic [127:0] stage6_packed,
  input  logic [127:0] stage6_placed,
  input  logic [15:0]  stage6_strobe,
  input  logic         stage6_pi_insert,
  input  logic         stage6_pi_check,
  input  logic         stage6_block_first,
  input  logic         stage6_block_last,
  input  logic         stage6_block_long,
  input  logic         stage6_bucket,
  input  logic         stage6_span_end,
  input  logic         stage6_raw,
  input  logic [127:0] stage6_raw_data,
  input  logic         stage6_raw_pi,
  input  logic         stage6_raw_block_first,
  input  logic         stage6_end,
  input  logic [3:0]   stage6_end_status,
  input  logic [15:0]  stage6_end_block,

  // STAGE 7
  output logic         stage7_valid,
  output logic         stage7_to_noc,
  output logic         stage7_to_host,
  output logic [127:0] stage7_data,
  output logic [15:0]  stage7_strobe,
  output logic         stage7_last,
  output logic         stage7_long,
  output logic [5:0]   stage7_ctx,
  output logic         stage7_end,
  output logic [3:0]   stage7_status,
  output logic [15:0]  stage7_block
);

  localparam logic [3:0] STATUS_GUARD_ERROR   = 4'd11;
  localparam logic [3:0] STATUS_APP_TAG_ERROR = 4'd12;
  localparam logic [3:0] STATUS_REF_TAG_ERROR = 4'd13;

  // FIELDS QUEUE
  logic [66:0] fields_entry [2];
  logic        fields_read;
  logic        fields_write;
  logic [66:0] fields_head;
  logic        fields_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fields_count <= 2'd0;
      fields_read  <= 1'b0;
      fields_write <= 1'b0;
    end else begin
      fields_count <= fields_count + {1'b0, fields_push} - {1'b0, fields_pop};
      if (fields_push) begin
        fields_write <= ~fields_write;
      end
      if (fields_pop) begin
        fields_read <= ~fields_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fields_push) begin
      fields_entry[fields_write] <= {fields_checks, fields_app_tag, fields_app_mask, fields_ref_tag};
    end
  end

  logic        check_guard;
  logic        check_app;
  logic        check_ref;
  logic [15:0] app_tag;
  logic [15:0] app_mask;
  logic [31:0] initial_ref;

  assign fields_head = fields_entry[fields_read];
  assign {check_guard, check_app, check_ref, app_tag, app_mask, initial_ref} = fields_head;

  // GUARD CRC
  logic         execute;
  logic [15:0]  guard;
  logic [127:0] crc_data;
  logic         crc_enable;
  logic         crc_start;
  logic [15:0]  crc_next;

  assign execute    = stage6_valid & advance;
  assign crc_data   = stage6_dir ? stage6_raw_data : stage6_packed;
  assign crc_enable = stage6_dir ? (stage6_raw & ~stage6_raw_pi) : (stage6_emit & ~stage6_pi_check);
  assign crc_start  = stage6_dir ? stage6_raw_block_first : stage6_block_first;

  sdm_guard_crc u_guard_crc (
    .crc_in  (crc_start ? 16'h0000 : guard),
    .data    (crc_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (execute & crc_enable) begin
      guard <= crc_next;
    end
  end

  // TAGS
  logic        fresh;          // no PI beat of the command has passed yet
  logic [31:0] reference;
  logic [15:0] block_index;
  logic        error_seen;
  logic [3:0]  error_status;
  logic [15:0] error_block;

  logic [63:0] received;
  logic [15:0] received_guard;
  logic [15:0] received_app;
  logic [31:0] received_ref;
  logic [31:0] expected_ref;
  logic        pi_beat;
  logic        check_beat;
  logic        escape;
  logic        guard_bad;
  logic        app_bad;
  logic        ref_bad;
  logic        block_bad;
  logic [3:0]  block_status;

  assign received       = stage6_dir ? stage6_raw_data[63:0] : stage6_packed[63:0];
  assign received_guard = {received[7:0], received[15:8]};
  assign received_app   = {received[23:16], received[31:24]};
  assign received_ref   = {received[39:32], received[47:40], received[55:48], received[63:56]};
  assign expected_ref   = fresh ? initial_ref : reference;
  assign check_beat     = stage6_dir ? (stage6_raw & stage6_raw_pi) : stage6_pi_check;
  assign pi_beat        = check_beat | stage6_pi_insert;

  // An application tag of FFFFh turns every check of the block off.
  assign escape    = (received_app == 16'hFFFF);
  assign guard_bad = check_guard & (received_guard != guard);
  assign app_bad   = check_app & (((received_app ^ app_tag) & app_mask) != 16'h0000);
  assign ref_bad   = check_ref & (received_ref != expected_ref);
  assign block_bad = check_beat & ~escape & (guard_bad | app_bad | ref_bad);

  always_comb begin
    if (guard_bad) begin
      block_status = STATUS_GUARD_ERROR;
    end else if (app_bad) begin
      block_status = STATUS_APP_TAG_ERROR;
    end else begin
      block_status = STATUS_REF_TAG_ERROR;
    end
  end

  assign fields_pop = execute & stage6_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh       <= 1'b1;
      block_index <= 16'd0;
      error_seen  <= 1'b0;
    end else if (execute) begin
      if (stage6_end) begin
        fresh       <= 1'b1;
        block_index <= 16'd0;
        error_seen  <= 1'b0;
      end else begin
        if (pi_beat) begin
          fresh       <= 1'b0;
          block_index <= block_index + 16'd1;
        end
        if (block_bad & ~error_seen) begin
          error_seen <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute & pi_beat) begin
      reference <= expected_ref + 32'd1;
    end
    if (execute & block_bad & ~error_seen) begin
      error_status <= block_status;
      error_block  <= block_index;
    end
  end

  // COMMAND STATUS
  logic [3:0]  done_status;
  logic [15:0] done_block;

  always_comb begin
    if (stage6_end_status != 4'd0) begin
      done_status = stage6_end_status;
      done_block  = stage6_end_block;
    end else if (error_seen) begin
      done_status = error_status;
      done_block  = error_block;
    end else if (block_bad) begin
      done_status = block_status;
      done_block  = block_index;
    end else begin
      done_status = 4'd0;
      done_block  = 16'd0;
    end
  end

  // STAGE 7: PI MERGE
  logic [63:0] generated;

  assign generated = {expected_ref[7:0], expected_ref[15:8], expected_ref[23:16], expected_ref[31:24],
                      app_tag[7:0], app_tag[15:8], guard[7:0], guard[15:8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid   <= 1'b0;
      stage7_to_noc  <= 1'b0;
      stage7_to_host <= 1'b0;
      stage7_end     <= 1'b0;
    end else if (advance) begin
      stage7_valid   <= stage6_valid & (stage6_emit | stage6_pi_insert | stage6_end);
      stage7_to_noc  <= ~stage6_dir & (stage6_emit | stage6_pi_insert);
      stage7_to_host <= stage6_dir & stage6_emit & ~stage6_bucket;
      stage7_end     <= stage6_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage7_data   <= stage6_pi_insert ? {64'h0, generated} : stage6_placed;
      stage7_strobe <= stage6_strobe;
      stage7_last   <= stage6_dir ? stage6_span_end : stage6_block_last;
      stage7_long   <= stage6_block_long;
      stage7_ctx    <= stage6_ctx;
      stage7_status <= done_status;
      stage7_block  <= done_block;
    end
  end

endmodule
