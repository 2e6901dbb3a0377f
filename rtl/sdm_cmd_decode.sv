// Command stream decoder, with the format table, the context templates and the decode checks.
module sdm_cmd_decode (
  input  logic         clk,
  input  logic         rst_n,

  // ENGINE COMMAND PORT
  input  logic         cmd_valid,
  output logic         cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] cmd_data,   // bits 123:96 carry nothing that the decoder reads
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cmd_last,

  // DECODED COMMANDS
  output logic         decoded_valid,
  input  logic         decoded_ready,
  output logic [191:0] decoded_tcmd,
  output logic [2:0]   decoded_tile,
  output logic [3:0]   decoded_status,
  output logic [8:0]   lookup_context      // context of the command that a last beat at the head ends
);

  localparam logic [3:0] OPCODE_COMMAND  = 4'd1;
  localparam logic [3:0] OPCODE_FORMAT   = 4'd2;
  localparam logic [3:0] OPCODE_TEMPLATE = 4'd3;

  localparam logic [3:0] STATUS_OK           = 4'd0;
  localparam logic [3:0] STATUS_BAD_PACKET   = 4'd1;
  localparam logic [3:0] STATUS_BAD_TEMPLATE = 4'd2;
  localparam logic [3:0] STATUS_BAD_COUNT    = 4'd3;
  localparam logic [3:0] STATUS_BAD_SGL1     = 4'd4;

  localparam logic [1:0] ACTION_INSERT   = 2'd0;
  localparam logic [1:0] ACTION_STRIP    = 2'd1;
  localparam logic [1:0] ACTION_RESERVED = 2'd3;

  localparam logic [3:0] TYPE_SEGMENT      = 4'd2;
  localparam logic [3:0] TYPE_LAST_SEGMENT = 4'd3;

  // INPUT QUEUE
  // Beats go from the pins straight into a free entry. Only the descriptor type (bits 127:124)
  // and bits 95:0 are read, so only those are kept, in that order.
  logic [1:0]  beat_full;
  logic        write_pointer;
  logic        read_pointer;
  logic [99:0] beat_word [2];
  logic        beat_last [2];
  logic        consume;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!beat_full[entry]) begin
        beat_word[entry] <= {cmd_data[127:124], cmd_data[95:0]};
        beat_last[entry] <= cmd_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_full     <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        beat_full[write_pointer] <= 1'b1;
        write_pointer            <= !write_pointer;
      end
      if (consume) begin
        beat_full[read_pointer] <= 1'b0;
        read_pointer            <= !read_pointer;
      end
    end
  end

  // Ready is decided a cycle ahead and counts a beat as taken whenever ready is high,
  // so that it never depends on cmd_valid.
  logic [2:0] beats_ahead;

  assign beats_ahead = 3'(beat_full[0]) + 3'(beat_full[1]) + 3'(cmd_ready) - 3'(consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= beats_ahead <= 3'd1;
    end
  end

  // HEAD BEAT
  logic        head_valid;
  logic [99:0] head_word;
  logic        head_last;
  logic [3:0]  head_opcode;
  logic [3:0]  head_type;
  logic [31:0] head_length;

  assign head_valid  = beat_full[read_pointer];
  assign head_word   = beat_word[read_pointer];
  assign head_last   = beat_last[read_pointer];
  assign head_opcode = head_word[3:0];
  assign head_type   = head_word[99:96];
  assign head_length = head_word[95:64];

  // PACKET ASSEMBLY
  logic        packet_open;   // first beat taken, last beat not yet
  logic        packet_command;
  logic        packet_long;   // a beat between the first and the last
  logic [3:0]  packet_template;
  logic [8:0]  packet_context;
  logic [15:0] packet_identifier;
  logic [15:0] packet_count;
  logic [31:0] packet_reference;
  logic        head_command;
  logic        emit;
  logic        output_free;

  assign head_command = packet_open ? packet_command : (head_opcode == OPCODE_COMMAND);
  assign output_free  = !decoded_valid || decoded_ready;
  assign consume      = head_valid && (!(head_last && head_command) || output_free);
  assign emit         = consume && head_last && head_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (consume) begin
      packet_open <= !head_last;
    end
  end

  // Only a last beat can wait for the output, so the loads below do not wait for it.
  always_ff @(posedge clk) begin
    if (head_valid && !packet_open) begin
      packet_command    <= head_opcode == OPCODE_COMMAND;
      packet_long       <= 1'b0;
      packet_template   <= head_word[7:4];
      packet_context    <= head_word[16:8];
      packet_identifier <= head_word[47:32];
      packet_count      <= head_word[63:48];
      packet_reference  <= head_word[95:64];
    end else if (head_valid && !head_last) begin
      packet_long       <= 1'b1;
    end
  end

  // FORMAT TABLE
  logic [7:0] format_valid;
  logic [7:0] format_large;   // 4096-byte data
  logic       write_format;

  assign write_format = head_valid && !packet_open && head_last && (head_opcode == OPCODE_FORMAT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_valid <= '0;
    end else if (write_format) begin
      format_valid[head_word[6:4]] <= head_word[8];
    end
  end

  always_ff @(posedge clk) begin
    if (write_format) begin
      format_large[head_word[6:4]] <= head_word[9];
    end
  end

  // CONTEXT TEMPLATES
  logic [15:0]       template_valid;
  logic [15:0]       template_direction;
  logic [15:0][1:0]  template_action;
  logic [15:0][2:0]  template_format;
  logic [15:0][2:0]  template_checks;   // bit 0 guard, 1 application tag, 2 reference tag
  logic [15:0]       template_keyed;
  logic [15:0][15:0] template_tag;
  logic [15:0][15:0] template_mask;
  logic              write_template;

  assign write_template = head_valid && !packet_open && head_last && (head_opcode == OPCODE_TEMPLATE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_valid <= '0;
    end else if (write_template) begin
      template_valid[head_word[7:4]] <= head_word[8];
    end
  end

  always_ff @(posedge clk) begin
    if (write_template) begin
      template_direction[head_word[7:4]] <= head_word[9];
      template_action[head_word[7:4]]    <= head_word[11:10];
      template_format[head_word[7:4]]    <= head_word[14:12];
      template_checks[head_word[7:4]]    <= head_word[17:15];
      template_keyed[head_word[7:4]]     <= head_word[18];
      template_tag[head_word[7:4]]       <= head_word[47:32];
      template_mask[head_word[7:4]]      <= head_word[63:48];
    end
  end

  // TEMPLATE AND FORMAT LOOKUP
  logic       selected_valid;
  logic       selected_direction;
  logic [1:0] selected_action;
  logic [2:0] selected_format;
  logic       selected_format_valid;
  logic       selected_large;

  assign selected_valid        = template_valid[packet_template];
  assign selected_direction    = template_direction[packet_template];
  assign selected_action       = template_action[packet_template];
  assign selected_format       = template_format[packet_template];
  assign selected_format_valid = format_valid[selected_format];
  assign selected_large        = format_large[selected_format];

  // DECODE CHECKS
  logic       two_beats;
  logic       template_bad;
  logic       count_zero;
  logic       sgl1_good;
  logic [3:0] status;

  assign two_beats    = packet_open && !packet_long;
  assign template_bad = !selected_valid
                     || !selected_format_valid
                     || (selected_action == ACTION_RESERVED)
                     || ((selected_action == ACTION_INSERT) && selected_direction)
                     || ((selected_action == ACTION_STRIP) && !selected_direction);
  assign count_zero   = packet_count == 16'd0;
  assign sgl1_good    = ((head_type == TYPE_SEGMENT) || (head_type == TYPE_LAST_SEGMENT))
                     && (head_length != 32'd0)
                     && (head_length[3:0] == 4'd0)
                     && (head_length <= 32'd65536);

  always_comb begin
    if (!two_beats) begin
      status = STATUS_BAD_PACKET;
    end else if (template_bad) begin
      status = STATUS_BAD_TEMPLATE;
    end else if (count_zero) begin
      status = STATUS_BAD_COUNT;
    end else if (!sgl1_good) begin
      status = STATUS_BAD_SGL1;
    end else begin
      status = STATUS_OK;
    end
  end

  // EXPANSION
  // A one-beat command has only its first beat, which is still at the head.
  logic [8:0]  first_context;
  logic [15:0] first_identifier;

  assign first_context    = packet_open ? packet_context : head_word[16:8];
  assign first_identifier = packet_open ? packet_identifier : head_word[47:32];

  // A command that can reach its tile has two beats, so its context is already in packet_context
  // while it is emitted, and the dispatch looks up its busy bit from that register.
  assign lookup_context = packet_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else if (output_free) begin
      decoded_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      decoded_status <= status;
      decoded_tile   <= first_context[8:6];
      decoded_tcmd   <= {head_type == TYPE_LAST_SEGMENT,
                         head_length[16:0],
                         head_word[63:0],
                         packet_reference,
                         packet_count,
                         first_identifier,
                         template_mask[packet_template],
                         template_tag[packet_template],
                         template_keyed[packet_template],
                         template_checks[packet_template],
                         selected_large,
                         selected_action,
                         selected_direction,
                         first_context[5:0]};
    end
  end

endmodule
