// Hardened tile of the scatter-gather data mover: SGL walk, request generation and the datapath.
module sdm_tile #(
  parameter int NUM_WALKERS = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // COMMANDS AND COMPLETIONS
  input  logic         tcmd_valid,
  input  logic [191:0] tcmd_data,
  output logic         tcmd_credit,
  output logic         tcpl_valid,
  output logic [47:0]  tcpl_data,
  input  logic         tcpl_credit,

  // DESCRIPTOR FETCH
  output logic         fetch_req_valid,
  output logic [63:0]  fetch_req_addr,
  output logic [5:0]   fetch_req_count,
  output logic [1:0]   fetch_req_slot,
  input  logic         fetch_req_credit,
  input  logic         fetch_rsp_valid,
  input  logic [127:0] fetch_rsp_data,
  input  logic [1:0]   fetch_rsp_slot,
  input  logic         fetch_rsp_last,

  // HOST READS
  output logic         host_rreq_valid,
  input  logic         host_rreq_ready,
  output logic [63:0]  host_rreq_addr,
  output logic [12:0]  host_rreq_len,
  output logic [8:0]   host_rreq_tag,
  output logic         host_rreq_keyed,
  output logic [31:0]  host_rreq_key,
  input  logic         host_rdat_valid,
  output logic         host_rdat_ready,
  input  logic [127:0] host_rdat_data,
  input  logic [8:0]   host_rdat_tag,
  input  logic         host_rdat_last,

  // HOST WRITES
  output logic         host_wreq_valid,
  input  logic         host_wreq_ready,
  output logic [63:0]  host_wreq_addr,
  output logic [12:0]  host_wreq_len,
  output logic         host_wreq_keyed,
  output logic [31:0]  host_wreq_key,
  output logic         host_wdat_valid,
  input  logic         host_wdat_ready,
  output logic [127:0] host_wdat_data,
  output logic [15:0]  host_wdat_strb,
  output logic         host_wdat_last,

  // NOC STREAMS
  output logic         noc_out_valid,
  input  logic         noc_out_ready,
  output logic [127:0] noc_out_data,
  output logic         noc_out_rd,
  output logic [5:0]   noc_out_ctx,
  output logic         noc_out_last,
  input  logic         noc_in_valid,
  output logic         noc_in_ready,
  input  logic [127:0] noc_in_data,
  input  logic         noc_in_last,

  // SCAN
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Chains are stitched by the flow, which reconnects these ports.
  assign scan_out = 4'd0;

  // TILE CONTROL
  logic         reset;
  logic         port_reset;
  logic         table_valid;
  logic         table_ready;
  logic         table_write;
  logic [5:0]   table_ctx;
  logic [191:0] table_wdata;
  logic         table_rvalid;
  logic [191:0] table_rdata;
  logic         done_valid;
  logic         done_ready;
  logic [5:0]   done_ctx;
  logic [3:0]   done_status;
  logic [15:0]  done_block;
  logic         done_final;
  logic         next_valid;
  logic [5:0]   next_context;
  logic         next_direction;
  logic         next_data_size;
  logic         next_pass;
  logic         next_keys_allowed;
  logic [15:0]  next_block_count;
  logic [63:0]  next_sgl_address;
  logic [12:0]  next_sgl_descriptors;
  logic         next_sgl_last;
  logic [28:0]  next_host_length;
  logic         next_loading;
  logic         pin_start;
  logic [63:0]  pin_sgl_address;
  logic [12:0]  pin_sgl_descriptors;
  logic         pin_sgl_last;
  logic         promote;
  logic         promote_gen;

  sdm_tile_ctrl u_tile_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset                (reset),
    .port_reset           (port_reset),
    .tcmd_valid           (tcmd_valid),
    .tcmd_data            (tcmd_data),
    .tcmd_credit          (tcmd_credit),
    .tcpl_valid           (tcpl_valid),
    .tcpl_data            (tcpl_data),
    .tcpl_credit          (tcpl_credit),
    .table_valid          (table_valid),
    .table_ready          (table_ready),
    .table_write          (table_write),
    .table_ctx            (table_ctx),
    .table_wdata          (table_wdata),
    .table_rvalid         (table_rvalid),
    .table_rdata          (table_rdata),
    .done_valid           (done_valid),
    .done_ready           (done_ready),
    .done_ctx             (done_ctx),
    .done_status          (done_status),
    .done_block           (done_block),
    .done_final           (done_final),
    .next_valid           (next_valid),
    .next_context         (next_context),
    .next_direction       (next_direction),
    .next_data_size       (next_data_size),
    .next_pass            (next_pass),
    .next_keys_allowed    (next_keys_allowed),
    .next_block_count     (next_block_count),
    .next_sgl_address     (next_sgl_address),
    .next_sgl_descriptors (next_sgl_descriptors),
    .next_sgl_last        (next_sgl_last),
    .next_host_length     (next_host_length),
    .next_loading         (next_loading),
    .promote              (promote),
    .pin_start            (pin_start),
    .pin_sgl_address      (pin_sgl_address),
    .pin_sgl_descriptors  (pin_sgl_descriptors),
    .pin_sgl_last         (pin_sgl_last)
  );

  // DESCRIPTOR PREFETCH
  logic [NUM_WALKERS-1:0] desc_valid;
  logic [NUM_WALKERS-1:0] desc_offer;
  logic [NUM_WALKERS-1:0] desc_ready;
  logic [127:0]           desc_data;
  logic                   desc_gen;
  logic                   desc_segment_end;
  logic                   desc_last_segment;
  logic                   close_valid;
  logic                   close_gen;

  sdm_desc_buf #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_desc_buf (
    .clk                  (clk),
    .reset                (reset),
    .port_reset           (port_reset),
    .fetch_req_valid      (fetch_req_valid),
    .fetch_req_addr       (fetch_req_addr),
    .fetch_req_count      (fetch_req_count),
    .fetch_req_slot       (fetch_req_slot),
    .fetch_req_credit     (fetch_req_credit),
    .fetch_rsp_valid      (fetch_rsp_valid),
    .fetch_rsp_data       (fetch_rsp_data),
    .fetch_rsp_slot       (fetch_rsp_slot),
    .fetch_rsp_last       (fetch_rsp_last),
    .next_valid           (next_valid),
    .next_loading         (next_loading),
    .next_sgl_address     (next_sgl_address),
    .next_sgl_descriptors (next_sgl_descriptors),
    .next_sgl_last        (next_sgl_last),
    .pin_start            (pin_start),
    .pin_sgl_address      (pin_sgl_address),
    .pin_sgl_descriptors  (pin_sgl_descriptors),
    .pin_sgl_last         (pin_sgl_last),
    .promote              (promote),
    .promote_gen          (promote_gen),
    .desc_valid           (desc_valid),
    .desc_offer           (desc_offer),
    .desc_data            (desc_data),
    .desc_gen             (desc_gen),
    .desc_segment_end     (desc_segment_end),
    .desc_last_segment    (desc_last_segment),
    .desc_ready           (desc_ready),
    .close_valid          (close_valid),
    .close_gen            (close_gen)
  );

  // SGL WALKERS
  logic [NUM_WALKERS-1:0] token_valid;
  logic [NUM_WALKERS-1:0] token_gen;
  logic [28:0]            token_remaining [NUM_WALKERS];
  logic [NUM_WALKERS-1:0] item_valid;
  logic [NUM_WALKERS-1:0] item_gen;
  logic [1:0]             item_kind [NUM_WALKERS];
  logic [63:0]            item_address [NUM_WALKERS];
  logic [12:0]            item_length [NUM_WALKERS];
  logic [NUM_WALKERS-1:0] item_bit_bucket;
  logic [NUM_WALKERS-1:0] item_keyed;
  logic [31:0]            item_key [NUM_WALKERS];
  logic [NUM_WALKERS-1:0] item_descriptor_last;
  logic [NUM_WALKERS-1:0] item_walk_last;
  logic [3:0]             item_status [NUM_WALKERS];
  logic [NUM_WALKERS-1:0] item_pop;

  for (genvar walker = 0; walker < NUM_WALKERS; walker++) begin : g_walker
    localparam int PREVIOUS = (walker + NUM_WALKERS - 1) % NUM_WALKERS;

    sdm_sgl_walker u_walker (
      .clk                  (clk),
      .reset                (reset),
      .start_valid          (promote),
      .start_gen            (promote_gen),
      .start_direction      (next_direction),
      .start_keys_allowed   (next_keys_allowed),
      .start_token          (walker == 0),
      .start_host_length    (next_host_length),
      .desc_valid           (desc_valid[walker]),
      .desc_offer           (desc_offer[walker]),
      .desc_data            (desc_data),
      .desc_gen             (desc_gen),
      .desc_segment_end     (desc_segment_end),
      .desc_last_segment    (desc_last_segment),
      .desc_ready           (desc_ready[walker]),
      .token_in_valid       (token_valid[PREVIOUS]),
      .token_in_gen         (token_gen[PREVIOUS]),
      .token_in_remaining   (token_remaining[PREVIOUS]),
      .token_out_valid      (token_valid[walker]),
      .token_out_gen        (token_gen[walker]),
      .token_out_remaining  (token_remaining[walker]),
      .close_valid          (close_valid),
      .close_gen            (close_gen),
      .item_valid           (item_valid[walker]),
      .item_gen             (item_gen[walker]),
      .item_kind            (item_kind[walker]),
      .item_address         (item_address[walker]),
      .item_length          (item_length[walker]),
      .item_bit_bucket      (item_bit_bucket[walker]),
      .item_keyed           (item_keyed[walker]),
      .item_key             (item_key[walker]),
      .item_descriptor_last (item_descriptor_last[walker]),
      .item_walk_last       (item_walk_last[walker]),
      .item_status          (item_status[walker]),
      .item_pop             (item_pop[walker])
    );
  end

  // REQUEST UNIT
  logic         alloc_valid;
  logic         alloc_ready;
  logic         alloc_end_ready;
  logic         alloc_read_ready;
  logic [8:0]   alloc_slot;
  logic [9:0]   alloc_free;
  logic [8:0]   alloc_beats;
  logic         rec_alloc;
  logic         rec_queue;
  logic [5:0]   rec_ctx;
  logic         rec_dir;
  logic         rec_first;
  logic [1:0]   rec_kind;
  logic [3:0]   rec_offset;
  logic [12:0]  rec_length;
  logic [3:0]   rec_blocks;
  logic [3:0]   rec_status;
  logic         span_valid;
  logic         span_ready;
  logic [5:0]   span_ctx;
  logic [3:0]   span_lane;
  logic [12:0]  span_length;
  logic         span_bucket;
  logic         span_last;
  logic         pull_valid;
  logic         pull_ready;
  logic [5:0]   pull_ctx;
  logic [15:0]  pull_block;
  logic [3:0]   pull_count;
  logic [8:0]   pull_slot;

  sdm_host_req #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_host_req (
    .clk                  (clk),
    .reset                (reset),
    .port_reset           (port_reset),
    .next_valid           (next_valid),
    .start_valid          (promote),
    .start_gen            (promote_gen),
    .start_context        (next_context),
    .start_direction      (next_direction),
    .start_data_size      (next_data_size),
    .start_pass           (next_pass),
    .start_block_count    (next_block_count),
    .item_valid           (item_valid),
    .item_gen             (item_gen),
    .item_kind            (item_kind),
    .item_address         (item_address),
    .item_length          (item_length),
    .item_bit_bucket      (item_bit_bucket),
    .item_keyed           (item_keyed),
    .item_key             (item_key),
    .item_descriptor_last (item_descriptor_last),
    .item_walk_last       (item_walk_last),
    .item_status          (item_status),
    .item_pop             (item_pop),
    .close_valid          (close_valid),
    .close_gen            (close_gen),
    .alloc_valid          (alloc_valid),
    .alloc_ready          (alloc_ready),
    .alloc_end_ready      (alloc_end_ready),
    .alloc_read_ready     (alloc_read_ready),
    .alloc_slot           (alloc_slot),
    .alloc_free           (alloc_free),
    .alloc_beats          (alloc_beats),
    .rec_alloc            (rec_alloc),
    .rec_queue            (rec_queue),
    .rec_ctx              (rec_ctx),
    .rec_dir              (rec_dir),
    .rec_first            (rec_first),
    .rec_kind             (rec_kind),
    .rec_offset           (rec_offset),
    .rec_length           (rec_length),
    .rec_blocks           (rec_blocks),
    .rec_status           (rec_status),
    .span_valid           (span_valid),
    .span_ready           (span_ready),
    .span_ctx             (span_ctx),
    .span_lane            (span_lane),
    .span_length          (span_length),
    .span_bucket          (span_bucket),
    .span_last            (span_last),
    .pull_valid           (pull_valid),
    .pull_ready           (pull_ready),
    .pull_ctx             (pull_ctx),
    .pull_block           (pull_block),
    .pull_count           (pull_count),
    .pull_slot            (pull_slot),
    .host_rreq_valid      (host_rreq_valid),
    .host_rreq_ready      (host_rreq_ready),
    .host_rreq_addr       (host_rreq_addr),
    .host_rreq_len        (host_rreq_len),
    .host_rreq_tag        (host_rreq_tag),
    .host_rreq_keyed      (host_rreq_keyed),
    .host_rreq_key        (host_rreq_key),
    .host_wreq_valid      (host_wreq_valid),
    .host_wreq_ready      (host_wreq_ready),
    .host_wreq_addr       (host_wreq_addr),
    .host_wreq_len        (host_wreq_len),
    .host_wreq_keyed      (host_wreq_keyed),
    .host_wreq_key        (host_wreq_key)
  );

  // DATAPATH
  sdm_datapath u_datapath (
    .clk             (clk),
    .rst_n           (!reset),
    .port_reset      (port_reset),
    .host_rdat_valid (host_rdat_valid),
    .host_rdat_ready (host_rdat_ready),
    .host_rdat_data  (host_rdat_data),
    .host_rdat_tag   (host_rdat_tag),
    .host_rdat_last  (host_rdat_last),
    .host_wdat_valid (host_wdat_valid),
    .host_wdat_ready (host_wdat_ready),
    .host_wreq_taken (host_wreq_valid && host_wreq_ready),
    .host_wdat_data  (host_wdat_data),
    .host_wdat_strb  (host_wdat_strb),
    .host_wdat_last  (host_wdat_last),
    .noc_out_valid   (noc_out_valid),
    .noc_out_ready   (noc_out_ready),
    .noc_out_data    (noc_out_data),
    .noc_out_rd      (noc_out_rd),
    .noc_out_ctx     (noc_out_ctx),
    .noc_out_last    (noc_out_last),
    .noc_in_valid    (noc_in_valid),
    .noc_in_ready    (noc_in_ready),
    .noc_in_data     (noc_in_data),
    .noc_in_last     (noc_in_last),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_end_ready (alloc_end_ready),
    .alloc_read_ready (alloc_read_ready),
    .alloc_slot      (alloc_slot),
    .alloc_free      (alloc_free),
    .alloc_beats     (alloc_beats),
    .rec_alloc       (rec_alloc),
    .rec_queue       (rec_queue),
    .rec_ctx         (rec_ctx),
    .rec_dir         (rec_dir),
    .rec_first       (rec_first),
    .rec_kind        (rec_kind),
    .rec_offset      (rec_offset),
    .rec_length      (rec_length),
    .rec_blocks      (rec_blocks),
    .rec_status      (rec_status),
    .span_valid      (span_valid),
    .span_ready      (span_ready),
    .span_ctx        (span_ctx),
    .span_lane       (span_lane),
    .span_length     (span_length),
    .span_bucket     (span_bucket),
    .span_last       (span_last),
    .pull_valid      (pull_valid),
    .pull_ready      (pull_ready),
    .pull_ctx        (pull_ctx),
    .pull_block      (pull_block),
    .pull_count      (pull_count),
    .pull_slot       (pull_slot),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_ctx        (done_ctx),
    .done_status     (done_status),
    .done_block      (done_block),
    .done_final      (done_final),
    .table_valid     (table_valid),
    .table_ready     (table_ready),
    .table_write     (table_write),
    .table_ctx       (table_ctx),
    .table_wdata     (table_wdata),
    .table_rvalid    (table_rvalid),
    .table_rdata     (table_rdata)
  );

endmodule
