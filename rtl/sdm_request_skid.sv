// Two-entry output buffer of a host request channel, driving the pins from its entries.
module sdm_request_skid (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,         // drops the pin valid from the first cycle rst_n is low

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

  typedef struct packed {
    logic [63:0] address;
    logic [12:0] length;
    logic [8:0]  tag;
    logic        keyed;
    logic [31:0] key;
  } request_t;

  // Each copy of the read pointer selects 16 bits of the entry on the pins, so no buffer tree
  // stands between the pointer and the pins. The copies toggle together.
  localparam int SELECT_GROUP = 16;
  localparam int REQUEST_BITS = $bits(request_t);
  localparam int COPIES       = (REQUEST_BITS + SELECT_GROUP - 1) / SELECT_GROUP;

  request_t          even;             // entries written at write pointer 0 and 1
  request_t          odd;
  request_t          incoming;
  request_t          head;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              write_pointer;
  logic [COPIES-1:0] read_pointer;
  logic              pop;

  assign incoming = {push_address, push_length, push_tag, push_keyed, push_key};
  assign pop = out_valid && out_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign occupancy = count;

  // POINTERS AND COUNT
  // The pin ready steers only these registers. Entries are written at the write pointer and
  // never move, so no load enable waits for the ready.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push && !write_pointer) begin
      even <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (push && write_pointer) begin
      odd <= incoming;
    end
  end

  for (genvar index = 0; index < REQUEST_BITS; index++) begin : g_head
    assign head[index] = read_pointer[index / SELECT_GROUP] ? odd[index] : even[index];
  end

  assign {out_address, out_length, out_tag, out_keyed, out_key} = head;

endmodule
