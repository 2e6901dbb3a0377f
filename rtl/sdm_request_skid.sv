// Two-entry output stage of a host request channel, driving the pins from flops.
module sdm_request_skid (
  input  logic        clk,
  input  logic        reset,

  // REQUESTS FROM THE MERGE
  input  logic        push,
  input  logic [63:0] push_address,
  input  logic [12:0] push_length,
  input  logic [8:0]  push_tag,
  input  logic        push_keyed,
  input  logic [31:0] push_key,
  output logic [1:0]  occupancy,

  // PINS
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_address,
  output logic [12:0] out_length,
  output logic [8:0]  out_tag,
  output logic        out_keyed,
  output logic [31:0] out_key
);

  logic        skid_valid;
  logic [63:0] skid_address;
  logic [12:0] skid_length;
  logic [8:0]  skid_tag;
  logic        skid_keyed;
  logic [31:0] skid_key;
  logic        advance;

  assign advance = !out_valid || out_ready;
  assign occupancy = {1'b0, out_valid} + {1'b0, skid_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid || push;
      skid_valid <= skid_valid && push;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && skid_valid) begin
      out_address <= skid_address;
      out_length <= skid_length;
      out_tag <= skid_tag;
      out_keyed <= skid_keyed;
      out_key <= skid_key;
    end else if (advance && push) begin
      out_address <= push_address;
      out_length <= push_length;
      out_tag <= push_tag;
      out_keyed <= push_keyed;
      out_key <= push_key;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (skid_valid || !advance)) begin
      skid_address <= push_address;
      skid_length <= push_length;
      skid_tag <= push_tag;
      skid_keyed <= push_keyed;
      skid_key <= push_key;
    end
  end

endmodule
