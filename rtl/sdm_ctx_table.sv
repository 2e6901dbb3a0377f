// Context table wrapper with a datapath port that goes first and a tile control port.
module sdm_ctx_table (
  input  logic         clk,
  input  logic         rst_n,

  // DATAPATH PORT
  input  logic         dp_read_next,       // the datapath reads in the next cycle
  input  logic         dp_read,
  input  logic [5:0]   dp_ctx,
  output logic [2:0]   dp_mode,            // data size and action, valid after dp_read
  output logic [2:0]   dp_checks,          // guard, application tag, reference tag
  output logic [31:0]  dp_app,             // application tag mask and tag
  output logic [31:0]  dp_ref,             // initial reference tag

  // TILE CONTROL PORT
  input  logic         table_valid,
  output logic         table_ready,
  input  logic         table_write,
  input  logic [5:0]   table_ctx,
  input  logic [191:0] table_wdata,
  output logic         table_rvalid,
  output logic [191:0] table_rdata
);

  logic         control_access;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] sram_data;             // bits 255 to 192 are written as zero and never used
  /* verilator lint_on UNUSEDSIGNAL */

  assign control_access = table_valid & table_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ready  <= 1'b0;
      table_rvalid <= 1'b0;
    end else begin
      table_ready  <= ~dp_read_next;
      table_rvalid <= control_access & ~table_write;
    end
  end

  fakeram7_64x256 u_sram (
    .rd_out  (sram_data),
    .addr_in (dp_read ? dp_ctx : table_ctx),
    .we_in   (~dp_read & table_write),
    .wd_in   ({64'h0, table_wdata}),
    .clk     (clk),
    .ce_in   (dp_read | control_access)
  );

  assign dp_mode     = sram_data[9:7];
  assign dp_checks   = {sram_data[10], sram_data[11], sram_data[12]};
  assign dp_app      = sram_data[45:14];
  assign dp_ref      = sram_data[109:78];
  assign table_rdata = sram_data[191:0];

endmodule
