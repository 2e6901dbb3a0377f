// Tile datapath between the host and NoC streams, driven by the records of the request unit.
module sdm_datapath (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_reset,         // high from the first cycle rst_n is low at the pin

  // TILE DATA PINS
  input  logic         host_rdat_valid,
  output logic         host_rdat_ready,
  input  logic [127:0] host_rdat_data,
  input  logic [8:0]   host_rdat_tag,
  input  logic         host_rdat_last,
  output logic         host_wdat_valid,
  input  logic         host_wdat_ready,
  input  logic         host_wreq_taken,
  output logic [127:0] host_wdat_data,
  output logic [15:0]  host_wdat_strb,
  output logic         host_wdat_last,
  output logic         noc_out_valid,
  input  logic         noc_out_ready,
  output logic [127:0] noc_out_data,
  output logic         noc_out_rd,
  output logic [5:0]   noc_out_ctx,
  output logic         noc_out_last,
  input  logic         noc_in_valid,
  output logic         noc_in_ready,
  input  logic [127:0] noc_in_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         noc_in_last,        // block ends are known from the pull records
  /* verilator lint_on UNUSEDSIGNAL */

  // SLOT ALLOCATION AND INPUT RECORD
  input  logic         alloc_valid,
  output logic         alloc_ready,
  output logic         alloc_end_ready,    // a host-to-NoC end record can be taken
  output logic         alloc_read_ready,   // a host read record can be taken
  output logic [8:0]   alloc_slot,
  output logic [9:0]   alloc_free,
  input  logic [8:0]   alloc_beats,
  input  logic         rec_alloc,
  input  logic         rec_queue,
  input  logic [5:0]   rec_ctx,
  input  logic         rec_dir,
  input  logic         rec_first,
  input  logic [1:0]   rec_kind,
  input  logic [3:0]   rec_offset,
  input  logic [12:0]  rec_length,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   rec_blocks,         // the beats of a pull carry its block count
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   rec_status,

  // OUTPUT RECORD
  input  logic         span_valid,
  output logic         span_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   span_ctx,           // spans follow the command order of the records
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   span_lane,
  input  logic [12:0]  span_length,
  input  logic         span_bucket,
  input  logic         span_last,

  // NoC PULL
  input  logic         pull_valid,
  output logic         pull_ready,
  input  logic [5:0]   pull_ctx,
  input  logic [15:0]  pull_block,
  input  logic [3:0]   pull_count,
  input  logic [8:0]   pull_slot,

  // COMMAND DONE
  output logic         done_valid,
  input  logic         done_ready,
  output logic [5:0]   done_ctx,
  output logic [3:0]   done_status,
  output logic [15:0]  done_block,
  output logic         done_final,

  // CONTEXT TABLE, TILE CONTROL PORT
  input  logic         table_valid,
  output logic         table_ready,
  input  logic         table_write,
  input  logic [5:0]   table_ctx,
  input  logic [191:0] table_wdata,
  output logic         table_rvalid,
  output logic [191:0] table_rdata
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_PULL = 2'd1;
  localparam logic [1:0] KIND_END  = 2'd2;

  // STREAM INTERFACE
  logic         host_valid;
  logic [127:0] host_data;
  logic [8:0]   host_tag;
  logic         host_last;
  logic         host_waiting;
  logic         noc_valid;
  logic [127:0] noc_data;
  logic         noc_waiting;
  logic         host_ready_next;
  logic         noc_ready_next;

  logic         stage7_valid;
  logic         stage7_to_noc;
  logic         stage7_to_host;
  logic [127:0] stage7_data;
  logic [15:0]  stage7_strobe;
  logic         stage7_last;
  logic         stage7_long;
  logic [5:0]   stage7_ctx;
  logic         stage7_end;
  logic [3:0]   stage7_status;
  logic [15:0]  stage7_block;
  logic         stage7_leave;
  logic         advance;
  logic [8:0]   read_slot;          // reorder read pointer

  assign advance = ~stage7_valid | stage7_leave;

  sdm_stream_if u_stream_if (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_reset      (port_reset),
    .host_rdat_valid (host_rdat_valid),
    .host_rdat_ready (host_rdat_ready),
    .host_rdat_data  (host_rdat_data),
    .host_rdat_tag   (host_rdat_tag),
    .host_rdat_last  (host_rdat_last),
    .host_wdat_valid (host_wdat_valid),
    .host_wdat_ready (host_wdat_ready),
    .host_wreq_taken (host_wreq_taken),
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
    .host_valid      (host_valid),
    .host_data       (host_data),
    .host_tag        (host_tag),
    .host_last       (host_last),
    .host_waiting    (host_waiting),
    .noc_valid       (noc_valid),
    .noc_data        (noc_data),
    .noc_waiting     (noc_waiting),
    .host_ready_next (host_ready_next),
    .noc_ready_next  (noc_ready_next),
    .stage7_valid    (stage7_valid),
    .stage7_to_noc   (stage7_to_noc),
    .stage7_to_host  (stage7_to_host),
    .stage7_data     (stage7_data),
    .stage7_strobe   (stage7_strobe),
    .stage7_last     (stage7_last),
    .stage7_long     (stage7_long),
    .stage7_ctx      (stage7_ctx),
    .stage7_end      (stage7_end),
    .stage7_status   (stage7_status),
    .stage7_block    (stage7_block),
    .stage7_leave    (stage7_leave),
    .pull_valid      (pull_valid),
    .pull_ready      (pull_ready),
    .pull_ctx        (pull_ctx),
    .pull_block      (pull_block),
    .pull_count      (pull_count),
    .pull_slot       (pull_slot),
    .read_slot       (read_slot),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_ctx        (done_ctx),
    .done_status     (done_status),
    .done_block      (done_block),
    .done_final      (done_final)
  );

  // REORDER BUFFER
  logic         alloc_take;
  logic         pull_room_next;
  logic         pop;
  logic [127:0] skid_head;
  logic [2:0]   skid_ahead;

  logic         record_take;

  // An early pull takes its slots ahead of its record, which follows the end of the command before it.
  assign record_take = alloc_valid & alloc_ready & ((rec_kind != KIND_READ) | alloc_read_ready)
                     & (rec_dir | (rec_kind != KIND_END) | alloc_end_ready)
                     & (~rec_alloc | ({1'b0, alloc_beats} <= alloc_free));
  assign alloc_take  = record_take & rec_alloc;

  sdm_reorder u_reorder (
    .clk             (clk),
    .rst_n           (rst_n),
    .alloc_take      (alloc_take),
    .alloc_beats     (alloc_beats),
    .alloc_pull      (rec_kind == KIND_PULL),
    .alloc_slot      (alloc_slot),
    .alloc_free      (alloc_free),
    .pull_room_next  (pull_room_next),
    .host_valid      (host_valid),
    .host_data       (host_data),
    .host_tag        (host_tag),
    .host_last       (host_last),
    .host_waiting    (host_waiting),
    .noc_valid       (noc_valid),
    .noc_data        (noc_data),
    .noc_waiting     (noc_waiting),
    .host_ready_next (host_ready_next),
    .noc_ready_next  (noc_ready_next),
    .pop             (pop),
    .skid_head       (skid_head),
    .skid_ahead      (skid_ahead),
    .read_slot       (read_slot)
  );

  // CONTEXT TABLE
  logic         table_read_next;
  logic         table_read;
  logic [5:0]   table_read_ctx;
  logic [2:0]   table_mode;
  logic [2:0]   table_checks;
  logic [31:0]  table_app;
  logic [31:0]  table_ref;

  sdm_ctx_table u_ctx_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .dp_read_next (table_read_next),
    .dp_read      (table_read),
    .dp_ctx       (table_read_ctx),
    .dp_mode      (table_mode),
    .dp_checks    (table_checks),
    .dp_app       (table_app),
    .dp_ref       (table_ref),
    .table_valid  (table_valid),
    .table_ready  (table_ready),
    .table_write  (table_write),
    .table_ctx    (table_ctx),
    .table_wdata  (table_wdata),
    .table_rvalid (table_rvalid),
    .table_rdata  (table_rdata)
  );

  // SEQUENCER
  logic         end_pop;
  logic         cover_pop;
  logic [28:0]  cover_first;
  logic [28:0]  cover_second;
  logic [28:0]  cover_third;
  logic [2:0]   cover_final;
  logic         fields_push;
  logic [2:0]   fields_checks;
  logic [15:0]  fields_app_tag;
  logic [15:0]  fields_app_mask;
  logic [31:0]  fields_ref_tag;
  logic [1:0]   fields_count;

  logic         item_valid;
  logic         item_end;
  logic [5:0]   item_ctx;
  logic         item_dir;
  logic [1:0]   item_action;
  logic         item_size;
  logic [3:0]   item_low;
  logic [4:0]   item_count;
  logic         item_pi;
  logic         item_block_first;
  logic         item_command_last;
  logic [3:0]   item_status;
  logic         item_take;

  logic         head_span_valid;
  logic [3:0]   head_span_lane;
  logic [12:0]  head_span_length;
  logic [4:0]   head_span_first_need;
  logic         head_span_single;
  logic         head_span_bucket;
  logic         head_span_last;
  logic         head_span_closing;
  logic         head_span_take;

  sdm_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .record_take       (record_take & rec_queue),
    .record_beats      (alloc_beats),
    .record_ctx        (rec_ctx),
    .record_dir        (rec_dir),
    .record_first      (rec_first),
    .record_kind       (rec_kind),
    .record_offset     (rec_offset),
    .record_length     (rec_length),
    .record_status     (rec_status),
    .record_room       (pull_room_next),
    .record_ready      (alloc_ready),
    .end_ready         (alloc_end_ready),
    .read_ready        (alloc_read_ready),
    .end_pop           (end_pop),
    .cover_pop         (cover_pop),
    .cover_first       (cover_first),
    .cover_second      (cover_second),
    .cover_third       (cover_third),
    .cover_final       (cover_final),
    .span_in_valid     (span_valid),
    .span_in_lane      (span_lane),
    .span_in_length    (span_length),
    .span_in_bucket    (span_bucket),
    .span_in_last      (span_last),
    .span_in_ready     (span_ready),
    .table_read_next   (table_read_next),
    .table_read        (table_read),
    .table_read_ctx    (table_read_ctx),
    .table_mode        (table_mode),
    .table_checks      (table_checks),
    .table_app         (table_app),
    .table_ref         (table_ref),
    .fields_push       (fields_push),
    .fields_checks     (fields_checks),
    .fields_app_tag    (fields_app_tag),
    .fields_app_mask   (fields_app_mask),
    .fields_ref_tag    (fields_ref_tag),
    .fields_count      (fields_count),
    .item_valid        (item_valid),
    .item_end          (item_end),
    .item_ctx          (item_ctx),
    .item_dir          (item_dir),
    .item_action       (item_action),
    .item_size         (item_size),
    .item_low          (item_low),
    .item_count        (item_count),
    .item_pi           (item_pi),
    .item_block_first  (item_block_first),
    .item_command_last (item_command_last),
    .item_status       (item_status),
    .item_take         (item_take),
    .span_valid        (head_span_valid),
    .span_lane         (head_span_lane),
    .span_length       (head_span_length),
    .span_first_need   (head_span_first_need),
    .span_single       (head_span_single),
    .span_bucket       (head_span_bucket),
    .span_last         (head_span_last),
    .span_closing      (head_span_closing),
    .span_take         (head_span_take)
  );

  // BLOCK TRACKER
  logic         steer_valid;
  logic         steer_consume;
  logic         steer_emit;
  logic         steer_acc_write;
  logic [3:0]   steer_rotate;
  logic [3:0]   steer_rotate_left;
  logic [3:0]   steer_acc_rotate;
  logic [15:0]  steer_acc_mask;
  logic [15:0]  steer_take_mask;
  logic [15:0]  steer_left_mask;
  logic         steer_dir;
  logic [5:0]   steer_ctx;
  logic [4:0]   steer_count;
  logic [3:0]   steer_lane;
  logic         steer_pi_insert;
  logic         steer_pi_check;
  logic         steer_block_first;
  logic         steer_block_last;
  logic         steer_block_long;
  logic         steer_bucket;
  logic         steer_span_end;
  logic         steer_raw;
  logic         steer_raw_pi;
  logic         steer_raw_block_first;
  logic         steer_end;
  logic [3:0]   steer_end_status;
  logic [15:0]  steer_end_block;

  assign pop = steer_valid & steer_consume & advance;

  sdm_block_track u_block_track (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .item_valid            (item_valid),
    .item_end              (item_end),
    .item_ctx              (item_ctx),
    .item_dir              (item_dir),
    .item_action           (item_action),
    .item_size             (item_size),
    .item_low              (item_low),
    .item_count            (item_count),
    .item_pi               (item_pi),
    .item_block_first      (item_block_first),
    .item_command_last     (item_command_last),
    .item_status           (item_status),
    .item_take             (item_take),
    .skid_ahead            (skid_ahead),
    .span_valid            (head_span_valid),
    .span_lane             (head_span_lane),
    .span_length           (head_span_length),
    .span_first_need       (head_span_first_need),
    .span_single           (head_span_single),
    .span_bucket           (head_span_bucket),
    .span_last             (head_span_last),
    .span_closing          (head_span_closing),
    .span_take             (head_span_take),
    .cover_first           (cover_first),
    .cover_second          (cover_second),
    .cover_third           (cover_third),
    .cover_final           (cover_final),
    .cover_bypass          (alloc_valid & ~record_take),
    .end_pop               (end_pop),
    .cover_pop             (cover_pop),
    .advance               (advance),
    .steer_valid           (steer_valid),
    .steer_consume         (steer_consume),
    .steer_emit            (steer_emit),
    .steer_acc_write       (steer_acc_write),
    .steer_rotate          (steer_rotate),
    .steer_rotate_left     (steer_rotate_left),
    .steer_acc_rotate      (steer_acc_rotate),
    .steer_acc_mask        (steer_acc_mask),
    .steer_take_mask       (steer_take_mask),
    .steer_left_mask       (steer_left_mask),
    .steer_dir             (steer_dir),
    .steer_ctx             (steer_ctx),
    .steer_count           (steer_count),
    .steer_lane            (steer_lane),
    .steer_pi_insert       (steer_pi_insert),
    .steer_pi_check        (steer_pi_check),
    .steer_block_first     (steer_block_first),
    .steer_block_last      (steer_block_last),
    .steer_block_long      (steer_block_long),
    .steer_bucket          (steer_bucket),
    .steer_span_end        (steer_span_end),
    .steer_raw             (steer_raw),
    .steer_raw_pi          (steer_raw_pi),
    .steer_raw_block_first (steer_raw_block_first),
    .steer_end             (steer_end),
    .steer_end_status      (steer_end_status),
    .steer_end_block       (steer_end_block)
  );

  // SHIFTER
  logic         stage6_valid;
  logic         stage6_dir;
  logic [5:0]   stage6_ctx;
  logic         stage6_emit;
  logic [127:0] stage6_packed;
  logic [127:0] stage6_placed;
  logic [15:0]  stage6_strobe;
  logic         stage6_pi_insert;
  logic         stage6_pi_check;
  logic         stage6_block_first;
  logic         stage6_block_last;
  logic         stage6_block_long;
  logic         stage6_bucket;
  logic         stage6_span_end;
  logic         stage6_raw;
  logic [127:0] stage6_raw_data;
  logic         stage6_raw_pi;
  logic         stage6_raw_block_first;
  logic         stage6_end;
  logic [3:0]   stage6_end_status;
  logic [15:0]  stage6_end_block;

  sdm_shifter u_shifter (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .advance                (advance),
    .steer_valid            (steer_valid),
    .steer_consume          (steer_consume),
    .steer_emit             (steer_emit),
    .steer_acc_write        (steer_acc_write),
    .steer_rotate           (steer_rotate),
    .steer_rotate_left      (steer_rotate_left),
    .steer_acc_rotate       (steer_acc_rotate),
    .steer_acc_mask         (steer_acc_mask),
    .steer_take_mask        (steer_take_mask),
    .steer_left_mask        (steer_left_mask),
    .steer_dir              (steer_dir),
    .steer_ctx              (steer_ctx),
    .steer_count            (steer_count),
    .steer_lane             (steer_lane),
    .steer_pi_insert        (steer_pi_insert),
    .steer_pi_check         (steer_pi_check),
    .steer_block_first      (steer_block_first),
    .steer_block_last       (steer_block_last),
    .steer_block_long       (steer_block_long),
    .steer_bucket           (steer_bucket),
    .steer_span_end         (steer_span_end),
    .steer_raw              (steer_raw),
    .steer_raw_pi           (steer_raw_pi),
    .steer_raw_block_first  (steer_raw_block_first),
    .steer_end              (steer_end),
    .steer_end_status       (steer_end_status),
    .steer_end_block        (steer_end_block),
    .skid_head              (skid_head),
    .stage6_valid           (stage6_valid),
    .stage6_dir             (stage6_dir),
    .stage6_ctx             (stage6_ctx),
    .stage6_emit            (stage6_emit),
    .stage6_packed          (stage6_packed),
    .stage6_placed          (stage6_placed),
    .stage6_strobe          (stage6_strobe),
    .stage6_pi_insert       (stage6_pi_insert),
    .stage6_pi_check        (stage6_pi_check),
    .stage6_block_first     (stage6_block_first),
    .stage6_block_last      (stage6_block_last),
    .stage6_block_long      (stage6_block_long),
    .stage6_bucket          (stage6_bucket),
    .stage6_span_end        (stage6_span_end),
    .stage6_raw             (stage6_raw),
    .stage6_raw_data        (stage6_raw_data),
    .stage6_raw_pi          (stage6_raw_pi),
    .stage6_raw_block_first (stage6_raw_block_first),
    .stage6_end             (stage6_end),
    .stage6_end_status      (stage6_end_status),
    .stage6_end_block       (stage6_end_block)
  );

  // PI ENGINE
  sdm_pi_engine u_pi_engine (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .advance                (advance),
    .fields_push            (fields_push),
    .fields_checks          (fields_checks),
    .fields_app_tag         (fields_app_tag),
    .fields_app_mask        (fields_app_mask),
    .fields_ref_tag         (fields_ref_tag),
    .fields_count           (fields_count),
    .stage6_valid           (stage6_valid),
    .stage6_dir             (stage6_dir),
    .stage6_ctx             (stage6_ctx),
    .stage6_emit            (stage6_emit),
    .stage6_packed          (stage6_packed),
    .stage6_placed          (stage6_placed),
    .stage6_strobe          (stage6_strobe),
    .stage6_pi_insert       (stage6_pi_insert),
    .stage6_pi_check        (stage6_pi_check),
    .stage6_block_first     (stage6_block_first),
    .stage6_block_last      (stage6_block_last),
    .stage6_block_long      (stage6_block_long),
    .stage6_bucket          (stage6_bucket),
    .stage6_span_end        (stage6_span_end),
    .stage6_raw             (stage6_raw),
    .stage6_raw_data        (stage6_raw_data),
    .stage6_raw_pi          (stage6_raw_pi),
    .stage6_raw_block_first (stage6_raw_block_first),
    .stage6_end             (stage6_end),
    .stage6_end_status      (stage6_end_status),
    .stage6_end_block       (stage6_end_block),
    .stage7_valid           (stage7_valid),
    .stage7_to_noc          (stage7_to_noc),
    .stage7_to_host         (stage7_to_host),
    .stage7_data            (stage7_data),
    .stage7_strobe          (stage7_strobe),
    .stage7_last            (stage7_last),
    .stage7_long            (stage7_long),
    .stage7_ctx             (stage7_ctx),
    .stage7_end             (stage7_end),
    .stage7_status          (stage7_status),
    .stage7_block           (stage7_block)
  );

endmodule
