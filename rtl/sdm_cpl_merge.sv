// Round-robin merge of the tile and decoder completions onto the completion port.
module sdm_cpl_merge (
  input  logic             clk,
  input  logic             rst_n,

  // TILE COMPLETIONS FROM THE STATIONS
  input  logic [7:0]       tcpl_valid,
  input  logic [7:0][47:0] tcpl_data,
  output logic [7:0]       tcpl_credit,

  // DECODER COMPLETIONS
  input  logic             decode_cpl_valid,
  output logic             decode_cpl_ready,
  input  logic [15:0]      decode_cpl_identifier,
  input  logic [8:0]       decode_cpl_context,
  input  logic [3:0]       decode_cpl_status,

  // CONTEXT RELEASE
  output logic             release_valid,
  output logic [8:0]       release_context,

  // ENGINE COMPLETION PORT
  output logic             cpl_valid,
  input  logic             cpl_ready,
  output logic [63:0]      cpl_data
);

  localparam int TILES   = 8;
  localparam int SOURCES = TILES + 1;   // the decoder is the last source

  // QUEUES
  // An entry stays full after the arbiter selects it, until it moves into the port register
  // or the spare, so the selected completion needs no register of its own.
  logic [SOURCES-1:0]            push;
  logic [SOURCES-1:0]            request;
  logic [SOURCES-1:0]            select;
  logic [SOURCES-1:0]            release_entry;
  logic [SOURCES-1:0]            next_entry;
  logic [SOURCES-1:0]            free_entry;
  logic [2*SOURCES-1:0][15:0]    entry_identifier;   // index {source, entry}
  logic [2*SOURCES-1:0][5:0]     entry_context;      // the tile's context
  logic [1:0][2:0]               decode_entry_tile;  // a tile entry takes its number from the source
  logic [2*SOURCES-1:0][3:0]     entry_status;
  logic [2*TILES-1:0][15:0]      entry_index;        // decoder completions carry index 0
  logic                          selected_entry;

  assign push             = {decode_cpl_valid && decode_cpl_ready, tcpl_valid};
  assign decode_cpl_ready = free_entry[TILES];

  for (genvar source = 0; source < SOURCES; source++) begin : g_queue
    logic [1:0] full;
    logic       write_pointer;
    logic       read_pointer;

    // A free entry loads its input every cycle, so the write needs no enable from the valid.
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      if (source < TILES) begin : g_tile
        always_ff @(posedge clk) begin
          if (!full[entry]) begin
            entry_identifier[2 * source + entry] <= tcpl_data[source][15:0];
            entry_context[2 * source + entry]    <= tcpl_data[source][21:16];
            entry_status[2 * source + entry]     <= tcpl_data[source][27:24];
            entry_index[2 * source + entry]      <= tcpl_data[source][43:28];
          end
        end
      end else begin : g_decoder
        always_ff @(posedge clk) begin
          if (!full[entry]) begin
            entry_identifier[2 * source + entry] <= decode_cpl_identifier;
            entry_context[2 * source + entry]    <= decode_cpl_context[5:0];
            decode_entry_tile[entry]             <= decode_cpl_context[8:6];
            entry_status[2 * source + entry]     <= decode_cpl_status;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full          <= 2'b00;
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
      end else begin
        if (push[source]) begin
          full[write_pointer] <= 1'b1;
          write_pointer       <= !write_pointer;
        end
        if (select[source]) begin
          read_pointer <= !read_pointer;
        end
        if (release_entry[source]) begin
          full[selected_entry] <= 1'b0;
        end
      end
    end

    assign request[source]    = full[read_pointer];
    assign next_entry[source] = read_pointer;
    assign free_entry[source] = !full[write_pointer];
  end

  // ROUND ROBIN
  logic [SOURCES-1:0] priority_mask;   // sources after the last grant
  logic [SOURCES-1:0] masked_request;
  logic [SOURCES-1:0] grant;
  logic               selected_valid;
  logic [3:0]         selected_source;
  logic               spare_valid;
  logic               take;
  logic               selected_moves;

  assign masked_request = request & priority_mask;
  assign grant          = (masked_request != '0) ? (masked_request & (~masked_request + 1'b1)) : (request & (~request + 1'b1));
  assign take           = (request != '0) && (!selected_valid || !spare_valid);
  assign select         = take ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (take) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
    end else if (take || selected_moves) begin
      selected_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      selected_source <= '0;
      selected_entry  <= |(grant & next_entry);
      for (int source = 0; source < SOURCES; source++) begin
        if (grant[source]) begin
          selected_source <= 4'(source);
        end
      end
    end
  end

  // SELECTED COMPLETION
  logic        selected_from_tile;
  logic [15:0] selected_identifier;
  logic [8:0]  selected_context;
  logic [3:0]  selected_status;
  logic [15:0] selected_index;

  assign selected_from_tile  = selected_source != 4'(TILES);
  assign selected_identifier = entry_identifier[{selected_source, selected_entry}];
  assign selected_context    = {selected_from_tile ? selected_source[2:0] : decode_entry_tile[selected_entry],
                                entry_context[{selected_source, selected_entry}]};
  assign selected_status     = entry_status[{selected_source, selected_entry}];
  assign selected_index      = selected_from_tile ? entry_index[{selected_source[2:0], selected_entry}] : 16'd0;

  // COMPLETION PORT
  // The port register has a spare behind it. cpl_ready reaches only the loads of these two
  // registers and the release of the selected entry, never the arbitration.
  logic        output_free;
  logic        output_from_tile;   // releases its context when it leaves
  logic [15:0] output_identifier;
  logic [8:0]  output_context;
  logic [3:0]  output_status;
  logic [15:0] output_index;
  logic        spare_from_tile;
  logic [15:0] spare_identifier;
  logic [8:0]  spare_context;
  logic [3:0]  spare_status;
  logic [15:0] spare_index;

  assign output_free    = !cpl_valid || cpl_ready;
  assign selected_moves = selected_valid && (output_free || !spare_valid);

  for (genvar source = 0; source < SOURCES; source++) begin : g_release
    assign release_entry[source] = selected_moves && (selected_source == 4'(source));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      cpl_valid   <= spare_valid || selected_valid;
      spare_valid <= spare_valid && selected_valid;
    end else if (selected_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      output_from_tile  <= spare_valid ? spare_from_tile : selected_from_tile;
      output_identifier <= spare_valid ? spare_identifier : selected_identifier;
      output_context    <= spare_valid ? spare_context : selected_context;
      output_status     <= spare_valid ? spare_status : selected_status;
      output_index      <= spare_valid ? spare_index : selected_index;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free || !spare_valid) begin
      spare_from_tile  <= selected_from_tile;
      spare_identifier <= selected_identifier;
      spare_context    <= selected_context;
      spare_status     <= selected_status;
      spare_index      <= selected_index;
    end
  end

  assign cpl_data = {16'h0000, output_index, output_status, 3'b000, output_context, output_identifier};

  // CREDIT RETURN AND CONTEXT RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tcpl_credit   <= '0;
      release_valid <= 1'b0;
    end else begin
      tcpl_credit   <= release_entry[TILES-1:0];
      release_valid <= cpl_valid && cpl_ready && output_from_tile;
    end
  end

  always_ff @(posedge clk) begin
    release_context <= output_context;
  end

endmodule
