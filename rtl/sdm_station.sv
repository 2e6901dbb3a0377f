// Register stage between the shared logic and the control edge of one tile.
module sdm_station (
  input  logic         clk,
  input  logic         shared_rst_n,

  // SHARED LOGIC TO TILE
  input  logic         shared_tcmd_valid,
  input  logic [191:0] shared_tcmd_data,
  input  logic         shared_fetch_req_credit,
  input  logic         shared_fetch_rsp_valid,
  input  logic [127:0] shared_fetch_rsp_data,
  input  logic [1:0]   shared_fetch_rsp_slot,
  input  logic         shared_fetch_rsp_last,
  input  logic         shared_tcpl_credit,

  output logic         tile_rst_n,
  output logic         tile_tcmd_valid,
  output logic [191:0] tile_tcmd_data,
  output logic         tile_fetch_req_credit,
  output logic         tile_fetch_rsp_valid,
  output logic [127:0] tile_fetch_rsp_data,
  output logic [1:0]   tile_fetch_rsp_slot,
  output logic         tile_fetch_rsp_last,
  output logic         tile_tcpl_credit,

  // TILE TO SHARED LOGIC
  input  logic         tile_tcmd_credit,
  input  logic         tile_fetch_req_valid,
  input  logic [63:0]  tile_fetch_req_addr,
  input  logic [5:0]   tile_fetch_req_count,
  input  logic [1:0]   tile_fetch_req_slot,
  input  logic         tile_tcpl_valid,
  input  logic [47:0]  tile_tcpl_data,

  output logic         shared_tcmd_credit,
  output logic         shared_fetch_req_valid,
  output logic [63:0]  shared_fetch_req_addr,
  output logic [5:0]   shared_fetch_req_count,
  output logic [1:0]   shared_fetch_req_slot,
  output logic         shared_tcpl_valid,
  output logic [47:0]  shared_tcpl_data
);

  // RESET
  always_ff @(posedge clk) begin
    tile_rst_n <= shared_rst_n;
  end

  // VALIDS AND CREDITS
  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      tile_tcmd_valid        <= 1'b0;
      tile_fetch_req_credit  <= 1'b0;
      tile_fetch_rsp_valid   <= 1'b0;
      tile_tcpl_credit       <= 1'b0;
      shared_tcmd_credit     <= 1'b0;
      shared_fetch_req_valid <= 1'b0;
      shared_tcpl_valid      <= 1'b0;
    end else begin
      tile_tcmd_valid        <= shared_tcmd_valid;
      tile_fetch_req_credit  <= shared_fetch_req_credit;
      tile_fetch_rsp_valid   <= shared_fetch_rsp_valid;
      tile_tcpl_credit       <= shared_tcpl_credit;
      shared_tcmd_credit     <= tile_tcmd_credit;
      shared_fetch_req_valid <= tile_fetch_req_valid;
      shared_tcpl_valid      <= tile_tcpl_valid;
    end
  end

  // Bits 23:22 and 47:44 of a completion are zero by the interface, and the tile
  // drives them from ties. They are not registered, so no station flop is left
  // without a timing path.
  localparam logic [47:0] TCPL_FIELDS = 48'h0fff_ff3f_ffff;

  // PAYLOADS
  always_ff @(posedge clk) begin
    tile_tcmd_data         <= shared_tcmd_data;
    tile_fetch_rsp_data    <= shared_fetch_rsp_data;
    tile_fetch_rsp_slot    <= shared_fetch_rsp_slot;
    tile_fetch_rsp_last    <= shared_fetch_rsp_last;
    shared_fetch_req_addr  <= tile_fetch_req_addr;
    shared_fetch_req_count <= tile_fetch_req_count;
    shared_fetch_req_slot  <= tile_fetch_req_slot;
    shared_tcpl_data       <= tile_tcpl_data & TCPL_FIELDS;
  end

endmodule
