// Round-robin arbiter of the tiles' descriptor fetches, with the return path by tag.
module sdm_fetch_arb (
  input  logic             clk,
  input  logic             rst_n,

  // TILE REQUESTS FROM THE STATIONS
  input  logic [7:0]       fetch_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][63:0] fetch_req_addr,   // bits 3:0 are dropped, segments start on 16 bytes
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0][5:0]  fetch_req_count,
  input  logic [7:0][1:0]  fetch_req_slot,
  output logic [7:0]       fetch_req_credit,

  // DESCRIPTOR RETURNS TO THE STATIONS
  output logic [7:0]       fetch_rsp_valid,
  output logic [127:0]     fetch_rsp_data,
  output logic [1:0]       fetch_rsp_slot,
  output logic             fetch_rsp_last,

  // ENGINE DESCRIPTOR PORTS
  output logic             desc_req_valid,
  input  logic             desc_req_ready,
  output logic [63:0]      desc_req_addr,
  output logic [5:0]       desc_req_count,
  output logic [4:0]       desc_req_tag,

  input  logic             desc_rsp_valid,
  output logic             desc_rsp_ready,
  input  logic [127:0]     desc_rsp_data,
  input  logic [4:0]       desc_rsp_tag,
  input  logic             desc_rsp_last
);

  localparam int TILES = 8;

  // REQUEST QUEUES
  // An entry stays full after the arbiter selects it, until it moves into the port register
  // or the spare, so the selected request needs no register of its own.
  logic [TILES-1:0]            request;
  logic [TILES-1:0]            select;
  logic [TILES-1:0]            release_entry;
  logic [TILES-1:0]            next_entry;
  logic [2*TILES-1:0][63:4]    entry_addr;    // index {tile, entry}
  logic [2*TILES-1:0][5:0]     entry_count;
  logic [2*TILES-1:0][1:0]     entry_slot;
  logic                        selected_entry;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_queue
    logic [1:0] full;
    logic       write_pointer;
    logic       read_pointer;

    // A free entry loads the station output every cycle, so the write needs no enable from the valid.
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      always_ff @(posedge clk) begin
        if (!full[entry]) begin
          entry_addr[2 * tile + entry]  <= fetch_req_addr[tile][63:4];
          entry_count[2 * tile + entry] <= fetch_req_count[tile];
          entry_slot[2 * tile + entry]  <= fetch_req_slot[tile];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full          <= 2'b00;
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
      end else begin
        if (fetch_req_valid[tile]) begin
          full[write_pointer] <= 1'b1;
          write_pointer       <= !write_pointer;
        end
        if (select[tile]) begin
          read_pointer <= !read_pointer;
        end
        if (release_entry[tile]) begin
          full[selected_entry] <= 1'b0;
        end
      end
    end

    assign request[tile]    = full[read_pointer];
    assign next_entry[tile] = read_pointer;
  end

  // ROUND ROBIN
  logic [TILES-1:0] priority_mask;   // tiles after the last grant
  logic [TILES-1:0] masked_request;
  logic [TILES-1:0] grant;
  logic             selected_valid;
  logic [2:0]       selected_tile;
  logic             spare_valid;
  logic             take;
  logic             selected_moves;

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
      selected_tile  <= '0;
      selected_entry <= |(grant & next_entry);
      for (int tile = 0; tile < TILES; tile++) begin
        if (grant[tile]) begin
          selected_tile <= 3'(tile);
        end
      end
    end
  end

  // SELECTED REQUEST
  logic [63:4] selected_addr;
  logic [5:0]  selected_count;
  logic [4:0]  selected_tag;

  assign selected_addr  = entry_addr[{selected_tile, selected_entry}];
  assign selected_count = entry_count[{selected_tile, selected_entry}];
  assign selected_tag   = {selected_tile, entry_slot[{selected_tile, selected_entry}]};

  // DESCRIPTOR REQUEST PORT
  // The port register has a spare behind it. desc_req_ready reaches only the loads of these two
  // registers and the release of the selected entry, never the arbitration.
  logic        output_free;
  logic [63:4] output_addr;
  logic [63:4] spare_addr;
  logic [5:0]  spare_count;
  logic [4:0]  spare_tag;

  assign output_free    = !desc_req_valid || desc_req_ready;
  assign selected_moves = selected_valid && (output_free || !spare_valid);

  for (genvar tile = 0; tile < TILES; tile++) begin : g_release
    assign release_entry[tile] = selected_moves && (selected_tile == 3'(tile));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_req_valid <= 1'b0;
      spare_valid    <= 1'b0;
    end else if (output_free) begin
      desc_req_valid <= spare_valid || selected_valid;
      spare_valid    <= spare_valid && selected_valid;
    end else if (selected_valid) begin
      spare_valid    <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      output_addr    <= spare_valid ? spare_addr : selected_addr;
      desc_req_count <= spare_valid ? spare_count : selected_count;
      desc_req_tag   <= spare_valid ? spare_tag : selected_tag;
    end
  end

  assign desc_req_addr = {output_addr, 4'd0};

  always_ff @(posedge clk) begin
    if (output_free || !spare_valid) begin
      spare_addr  <= selected_addr;
      spare_count <= selected_count;
      spare_tag   <= selected_tag;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_req_credit <= '0;
    end else begin
      fetch_req_credit <= release_entry;
    end
  end

  // DESCRIPTOR RETURN PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_rsp_ready <= 1'b0;
    end else begin
      desc_rsp_ready <= 1'b1;
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_rsp_valid[tile] <= 1'b0;
      end else begin
        fetch_rsp_valid[tile] <= desc_rsp_valid && desc_rsp_ready && (desc_rsp_tag[4:2] == 3'(tile));
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_rsp_data <= desc_rsp_data;
    fetch_rsp_slot <= desc_rsp_tag[1:0];
    fetch_rsp_last <= desc_rsp_last;
  end

endmodule
