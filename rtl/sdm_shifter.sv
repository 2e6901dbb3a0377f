// Byte packer that moves the stream between host spans and whole NoC blocks.
module sdm_shifter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  // STAGE 5 STEERING
  input  logic         steer_valid,
  input  logic         steer_consume,
  input  logic         steer_emit,
  input  logic         steer_acc_write,
  input  logic [3:0]   steer_rotate,
  input  logic [3:0]   steer_rotate_left,
  input  logic [3:0]   steer_acc_rotate,
  input  logic [15:0]  steer_acc_mask,
  input  logic [15:0]  steer_take_mask,
  input  logic [15:0]  steer_left_mask,
  input  logic         steer_dir,
  input  logic [5:0]   steer_ctx,
  input  logic [4:0]   steer_count,
  input  logic [3:0]   steer_lane,
  input  logic         steer_pi_insert,
  input  logic         steer_pi_check,
  input  logic         steer_block_first,
  input  logic         steer_block_last,
  input  logic         steer_block_long,
  input  logic         steer_bucket,
  input  logic         steer_span_end,
  input  logic         steer_raw,
  input  logic         steer_raw_pi,
  input  logic         steer_raw_block_first,
  input  logic         steer_end,
  input  logic [3:0]   steer_end_status,
  input  logic [15:0]  steer_end_block,
  input  logic [127:0] skid_head,

  // STAGE 6
  output logic         stage6_valid,
  output logic         stage6_dir,
  output logic [5:0]   stage6_ctx,
  output logic         stage6_emit,
  output logic [127:0] stage6_packed,      // output bytes from lane 0
  output logic [127:0] stage6_placed,      // output bytes at their host lanes, others zero
  output logic [15:0]  stage6_strobe,
  output logic         stage6_pi_insert,
  output logic         stage6_pi_check,
  output logic         stage6_block_first,
  output logic         stage6_block_last,
  output logic         stage6_block_long,
  output logic         stage6_bucket,
  output logic         stage6_span_end,
  output logic         stage6_raw,
  output logic [127:0] stage6_raw_data,
  output logic         stage6_raw_pi,
  output logic         stage6_raw_block_first,
  output logic         stage6_end,
  output logic [3:0]   stage6_end_status,
  output logic [15:0]  stage6_end_block
);

  // Lane j of the result is lane (j + amount) mod 16 of the data.
  function automatic logic [127:0] rotate(input logic [127:0] data, input logic [3:0] amount);
    logic [127:0] by_one;
    logic [127:0] by_two;
    logic [127:0] by_four;
    by_one  = amount[0] ? {data[7:0], data[127:8]} : data;
    by_two  = amount[1] ? {by_one[15:0], by_one[127:16]} : by_one;
    by_four = amount[2] ? {by_two[31:0], by_two[127:32]} : by_two;
    rotate  = amount[3] ? {by_four[63:0], by_four[127:64]} : by_four;
  endfunction

  // Both lane masks are registered, and a block fill clears both to send zero bytes without a
  // gate in the data path.
  function automatic logic [127:0] lane_merge(input logic [15:0] first_mask,
                                              input logic [127:0] first,
                                              input logic [15:0] second_mask,
                                              input logic [127:0] second);
    logic [127:0] result;
    for (int lane = 0; lane < 16; lane++) begin
      result[8 * lane +: 8] = ({8{first_mask[lane]}} & first[8 * lane +: 8])
                            | ({8{second_mask[lane]}} & second[8 * lane +: 8]);
    end
    lane_merge = result;
  endfunction

  function automatic logic [127:0] lane_select(input logic [15:0] mask, input logic [127:0] when_set,
                                               input logic [127:0] when_clear);
    logic [127:0] result;
    for (int lane = 0; lane < 16; lane++) begin
      result[8 * lane +: 8] = mask[lane] ? when_set[8 * lane +: 8] : when_clear[8 * lane +: 8];
    end
    lane_select = result;
  endfunction

  // STAGE 5: ACCUMULATOR AND INPUT BEAT
  logic [127:0] accumulator;
  logic [127:0] input_rotated;
  logic [127:0] left_rotated;
  logic [127:0] acc_rotated;
  logic [127:0] merged;
  logic [127:0] leftover;
  logic         execute;

  assign execute       = steer_valid & advance;
  assign input_rotated = rotate(skid_head, steer_rotate);
  assign left_rotated  = rotate(skid_head, steer_rotate_left);
  assign acc_rotated   = rotate(accumulator, steer_acc_rotate);
  assign merged        = lane_merge(steer_acc_mask, accumulator, steer_take_mask, input_rotated);
  assign leftover      = lane_select(steer_left_mask, acc_rotated, left_rotated);

  always_ff @(posedge clk) begin
    if (execute & steer_acc_write) begin
      accumulator <= steer_emit ? leftover : merged;
    end
  end

  // STAGE 6 REGISTERS
  logic [3:0]  stage6_lane;
  logic [15:0] stage6_count_mask;
  logic [15:0] count_mask;

  assign count_mask = steer_count[4] ? 16'hFFFF : ((16'h0001 << steer_count[3:0]) - 16'h0001);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else if (advance) begin
      stage6_valid <= steer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage6_dir             <= steer_dir;
      stage6_ctx             <= steer_ctx;
      stage6_emit            <= steer_emit;
      stage6_packed          <= merged;
      stage6_lane            <= steer_lane;
      stage6_count_mask      <= count_mask;
      stage6_strobe          <= count_mask << steer_lane;
      stage6_pi_insert       <= steer_pi_insert;
      stage6_pi_check        <= steer_pi_check;
      stage6_block_first     <= steer_block_first;
      stage6_block_last      <= steer_block_last;
      stage6_block_long      <= steer_block_long;
      stage6_bucket          <= steer_bucket;
      stage6_span_end        <= steer_span_end;
      stage6_raw             <= steer_raw & steer_consume;
      stage6_raw_data        <= skid_head;
      stage6_raw_pi          <= steer_raw_pi;
      stage6_raw_block_first <= steer_raw_block_first;
      stage6_end             <= steer_end;
      stage6_end_status      <= steer_end_status;
      stage6_end_block       <= steer_end_block;
    end
  end

  // STAGE 6: PLACEMENT ON HOST LANES
  logic [127:0] counted;

  // Placing the first byte at lane L is a rotation by 16 - L.
  assign counted       = lane_select(stage6_count_mask, stage6_packed, '0);
  assign stage6_placed = rotate(counted, 4'd0 - stage6_lane);

endmodule
