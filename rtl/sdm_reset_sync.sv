// Engine reset synchronizer and fan-out register.
module sdm_reset_sync (
  input  logic clk,
  input  logic rst_n,    // engine pin, asynchronous
  output logic reset_n   // synchronous, to the shared logic and the stations
);

  logic synced_n;

  sdm_sync_cell u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (synced_n)
  );

  always_ff @(posedge clk) begin
    reset_n <= synced_n;
  end

endmodule
