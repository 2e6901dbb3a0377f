// Command dispatch to the tiles, with command credits and context busy bits.
module sdm_dispatch (
  input  logic         clk,
  input  logic         rst_n,

  // DECODED COMMANDS
  input  logic         decoded_valid,
  output logic         decoded_ready,
  input  logic [191:0] decoded_tcmd,
  input  logic [2:0]   decoded_tile,
  input  logic [3:0]   decoded_status,
  input  logic [8:0]   lookup_context,     // context of the command that the decoder emits

  // TILE COMMANDS TO THE STATIONS
  output logic [7:0]   tcmd_valid,
  output logic [191:0] tcmd_data,
  input  logic [7:0]   tcmd_credit,

  // FAILED COMMANDS TO THE MERGE
  output logic         decode_cpl_valid,
  input  logic         decode_cpl_ready,
  output logic [15:0]  decode_cpl_identifier,
  output logic [8:0]   decode_cpl_context,
  output logic [3:0]   decode_cpl_status,

  // CONTEXT RELEASE FROM THE MERGE
  input  logic         release_valid,
  input  logic [8:0]   release_context
);

  localparam int TILES    = 8;
  localparam int CONTEXTS = 512;
  localparam int CREDITS  = 64;

  localparam logic [3:0] STATUS_OK           = 4'd0;
  localparam logic [3:0] STATUS_CONTEXT_BUSY = 4'd5;

  // CONTEXT BUSY LOOKUP
  // The 512-way lookup has a register of its own. It reads the context that the decoder emits
  // whenever the decoder's output register can load, so a command can be taken in its first cycle
  // there, and otherwise the context of the command that waits there. A busy bit set by a take
  // in the cycle before is not in the lookup yet, so that take is bypassed.
  logic [CONTEXTS-1:0] busy;
  logic                lookup_busy;
  logic [8:0]          lookup_index;
  logic                free;   // !held || issued, in a flop of its own because it loads the whole register
  logic                take;

  assign lookup_index = (!decoded_valid || free) ? lookup_context : {decoded_tile, decoded_tcmd[5:0]};

  always_ff @(posedge clk) begin
    lookup_busy <= busy[lookup_index];
  end

  // COMMAND REGISTER
  // A command stays here until the next one is taken, because this register also drives
  // tcmd_data, which the stations take in the cycle after the issue together with tcmd_valid.
  logic       held;
  logic       issued;
  logic [2:0] tile;
  logic [3:0] status;
  logic [8:0] context_number;
  logic [8:0] decoded_context;
  logic       just_set;   // a take set a busy bit at the last edge
  logic       decoded_busy;
  logic       accept;     // taken with status OK, so its context turns busy

  assign context_number  = {tile, tcmd_data[5:0]};
  assign decoded_context = {decoded_tile, decoded_tcmd[5:0]};
  assign decoded_busy    = lookup_busy || (just_set && (context_number == decoded_context));
  assign take            = free && decoded_valid;
  assign decoded_ready   = take;
  assign accept          = take && (decoded_status == STATUS_OK) && !decoded_busy;

  always_ff @(posedge clk) begin
    if (take) begin
      tcmd_data <= decoded_tcmd;
      tile      <= decoded_tile;
      if (decoded_status != STATUS_OK) begin
        status <= decoded_status;
      end else if (decoded_busy) begin
        status <= STATUS_CONTEXT_BUSY;
      end else begin
        status <= STATUS_OK;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      just_set <= 1'b0;
    end else begin
      just_set <= accept;
    end
  end

  // ISSUE
  // A command whose tile has a credit goes out in the cycle it is taken. One taken in the cycle
  // after an issue waits a cycle in the register, so tcmd_valid stays high at most every other
  // cycle.
  logic [TILES-1:0]      credit_return;
  logic [TILES-1:0][6:0] credit_count;
  logic [TILES-1:0]      credit_left;
  logic                  pending;
  logic                  send_taken;
  logic                  send_held;
  logic                  send_to_merge;

  assign pending       = held && !issued;
  assign send_taken    = accept && credit_left[decoded_tile] && (tcmd_valid == '0);
  assign send_held     = pending && (status == STATUS_OK) && credit_left[tile];
  assign send_to_merge = pending && (status != STATUS_OK) && decode_cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held   <= 1'b0;
      issued <= 1'b0;
      free   <= 1'b1;
    end else if (take) begin
      held   <= 1'b1;
      issued <= send_taken;
      free   <= send_taken;
    end else if (send_held || send_to_merge) begin
      issued <= 1'b1;
      free   <= 1'b1;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= tcmd_credit;
    end
  end

  for (genvar index = 0; index < TILES; index++) begin : g_tile
    logic       sent;
    logic [6:0] credit_kept;

    assign credit_left[index] = credit_count[index] != 7'd0;
    assign sent               = (send_taken && (decoded_tile == 3'(index))) || (send_held && (tile == 3'(index)));
    assign credit_kept        = credit_count[index] + 7'(credit_return[index]);

    // The late send only selects between the two sums.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[index] <= 7'(CREDITS);
        tcmd_valid[index]   <= 1'b0;
      end else begin
        credit_count[index] <= sent ? credit_kept - 7'd1 : credit_kept;
        tcmd_valid[index]   <= sent;
      end
    end
  end

  // BUSY UPDATE
  // Both context numbers are decoded in two groups (bits 8:4 and 3:0), and every busy bit
  // takes one line of each group.
  logic [31:0] set_high;
  logic [15:0] set_low;
  logic [31:0] release_high;
  logic [15:0] release_low;

  assign set_high     = accept ? (32'b1 << decoded_context[8:4]) : 32'b0;
  assign set_low      = 16'b1 << decoded_context[3:0];
  assign release_high = release_valid ? (32'b1 << release_context[8:4]) : 32'b0;
  assign release_low  = 16'b1 << release_context[3:0];

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[index] <= 1'b0;
      end else if (set_high[index / 16] && set_low[index % 16]) begin
        busy[index] <= 1'b1;
      end else if (release_high[index / 16] && release_low[index % 16]) begin
        busy[index] <= 1'b0;
      end
    end
  end

  // FAILED COMMANDS
  assign decode_cpl_valid      = pending && (status != STATUS_OK);
  assign decode_cpl_identifier = tcmd_data[61:46];
  assign decode_cpl_context    = context_number;
  assign decode_cpl_status     = status;

endmodule
