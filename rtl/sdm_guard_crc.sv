// T10-DIF guard CRC (polynomial 8BB7h, MSB first) advanced over one 16-byte beat.
module sdm_guard_crc (
  input  logic [15:0]  crc_in,
  input  logic [127:0] data,     // byte k in data[8k+7:8k], byte 0 first
  output logic [15:0]  crc_out
);

  localparam logic [15:0] POLYNOMIAL = 16'h8BB7;

  // Bit-serial reference, used only to build the masks below
  function automatic logic [15:0] serial(input logic [15:0] crc_start, input logic [127:0] bits);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_start;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc[15] ^ bits[8 * byte_index + bit_index];
        crc = {crc[14:0], 1'b0} ^ (feedback ? POLYNOMIAL : 16'h0000);
      end
    end
    serial = crc;
  endfunction

  // Mask of output bit k in bits [128k+127:128k]
  function automatic logic [2047:0] make_data_masks();
    logic [15:0]   column;
    logic [2047:0] masks;
    masks = '0;
    for (int input_bit = 0; input_bit < 128; input_bit++) begin
      column = serial(16'h0000, 128'd1 << input_bit);
      for (int output_bit = 0; output_bit < 16; output_bit++) begin
        masks[128 * output_bit + input_bit] = column[output_bit];
      end
    end
    make_data_masks = masks;
  endfunction

  // Mask of output bit k in bits [16k+15:16k]
  function automatic logic [255:0] make_crc_masks();
    logic [15:0]  column;
    logic [255:0] masks;
    masks = '0;
    for (int input_bit = 0; input_bit < 16; input_bit++) begin
      column = serial(16'h0001 << input_bit, 128'd0);
      for (int output_bit = 0; output_bit < 16; output_bit++) begin
        masks[16 * output_bit + input_bit] = column[output_bit];
      end
    end
    make_crc_masks = masks;
  endfunction

  // The CRC is linear, so each output bit is the parity of a fixed set of input bits. Writing
  // it that way gives balanced XOR trees instead of the 128-step chain of the serial form.
  localparam logic [2047:0] DATA_MASKS = make_data_masks();
  localparam logic [255:0]  CRC_MASKS  = make_crc_masks();

  always_comb begin
    for (int output_bit = 0; output_bit < 16; output_bit++) begin
      crc_out[output_bit] = ^(data & DATA_MASKS[128 * output_bit +: 128])
                          ^ ^(crc_in & CRC_MASKS[16 * output_bit +: 16]);
    end
  end

endmodule
