// Hurley-SOVA write-verify detector. Lanes 0 and 1 sit west of the hub and lanes 2 and 3 east,
// and every signal between the hub and a lane has one register stage per lane boundary it
// crosses. Scan chains are stitched after placement, so scan_out is tied low here.
module hurley_sova #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [63:0] smp_data,
  input  logic [4:0]  smp_track,
  input  logic [1:0]  smp_seq,
  input  logic        smp_first,

  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [63:0] ref_data,
  input  logic [4:0]  ref_track,
  input  logic [1:0]  ref_seq,
  input  logic        ref_first,

  output logic        vrd_valid,
  input  logic        vrd_ready,
  output logic [63:0] vrd_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [63:0] scan_in,
  output logic [63:0] scan_out
);

  // resets
  logic core_rst_n;
  logic axi_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk         (aclk),
    .reset_in_n  (aresetn),
    .test_mode   (test_mode),
    .reset_out_n (axi_rst_n)
  );

  // register file
  logic               enable;
  logic [7:0]         target_g0;
  logic [7:0]         target_g1;
  logic [6:0]         threshold;
  logic [511:0]       staging;
  logic [4:0]         commit_track;
  logic               commit_request;
  logic               commit_done;
  logic               copy_busy;
  logic               read_request;
  logic [8:0]         read_address;
  logic               read_done;
  logic [31:0]        read_data;
  logic [LANES-1:0]   lane_status;

  axi_regs #(
    .LANES (LANES)
  ) u_axi_regs (
    .aclk           (aclk),
    .axi_rst_n      (axi_rst_n),
    .core_rst_n     (core_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .enable         (enable),
    .target_g0      (target_g0),
    .target_g1      (target_g1),
    .threshold      (threshold),
    .staging        (staging),
    .commit_track   (commit_track),
    .commit_request (commit_request),
    .commit_done    (commit_done),
    .copy_busy      (copy_busy),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_done      (read_done),
    .read_data      (read_data),
    .lane_busy      (lane_status)
  );

  // coefficient table
  logic        table_ready;
  logic        load_start;
  logic [4:0]  load_track;
  logic        load_valid;
  logic [2:0]  load_index;
  logic [63:0] load_data;

  coef_table u_coef_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .commit_request (commit_request),
    .commit_track   (commit_track),
    .staging        (staging),
    .commit_done    (commit_done),
    .copy_busy      (copy_busy),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_done      (read_done),
    .read_data      (read_data),
    .table_ready    (table_ready),
    .load_start     (load_start),
    .load_track     (load_track),
    .load_valid     (load_valid),
    .load_index     (load_index),
    .load_data      (load_data)
  );

  // dispatcher
  logic [LANES-1:0] feed_valid;
  logic [69:0]      west_word;
  logic [69:0]      east_word;
  logic [LANES-1:0] credit_return;
  logic             can_reserve;
  logic             reserve;
  logic [LANES-1:0] open_lane;
  logic             sample_event_valid;
  logic             sample_event_stray;
  logic [4:0]       sample_event_track;
  logic [1:0]       sample_event_seq;
  logic [4:0]       opening_track;
  logic [1:0]       opening_seq;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_pending;

  dispatcher #(
    .LANES (LANES)
  ) u_dispatcher (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_track     (smp_track),
    .smp_seq       (smp_seq),
    .smp_first     (smp_first),
    .ref_begin     (ref_valid & ref_ready & ref_first),
    .ref_begin_track (ref_track),
    .ref_begin_seq   (ref_seq),
    .enable        (enable),
    .target_g0     (target_g0),
    .target_g1     (target_g1),
    .threshold     (threshold),
    .table_ready   (table_ready),
    .load_start    (load_start),
    .load_track    (load_track),
    .load_valid    (load_valid),
    .load_index    (load_index),
    .load_data     (load_data),
    .feed_valid    (feed_valid),
    .west_word     (west_word),
    .east_word     (east_word),
    .feed_credit   (credit_return),
    .can_reserve   (can_reserve),
    .reserve       (reserve),
    .open_lane     (open_lane),
    .sample_event_valid (sample_event_valid),
    .sample_event_stray (sample_event_stray),
    .sample_event_track (sample_event_track),
    .sample_event_seq   (sample_event_seq),
    .opening_track (opening_track),
    .opening_seq   (opening_seq),
    .lane_busy     (lane_busy | lane_pending),
    .lane_status   (lane_status)
  );

  // feed bus stages
  logic [LANES-1:0] lane_feed_valid;
  logic [69:0]      lane_feed_word [LANES];
  logic [LANES-1:0] lane_feed_credit;
  logic [1:0]       west_near_valid;
  logic [69:0]      west_near_word;
  logic             west_far_credit;

  feed_stage #(
    .LANE_COUNT (2)
  ) u_feed_west_near (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .valid_in   (feed_valid[1:0]),
    .word_in    (west_word),
    .valid_out  (west_near_valid),
    .word_out   (west_near_word),
    .credit_in  ({lane_feed_credit[1], west_far_credit}),
    .credit_out (credit_return[1:0])
  );

  assign lane_feed_valid[1] = west_near_valid[1];
  assign lane_feed_word[1]  = west_near_word;

  feed_stage #(
    .LANE_COUNT (1)
  ) u_feed_west_far (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .valid_in   (west_near_valid[0]),
    .word_in    (west_near_word),
    .valid_out  (lane_feed_valid[0]),
    .word_out   (lane_feed_word[0]),
    .credit_in  (lane_feed_credit[0]),
    .credit_out (west_far_credit)
  );

  if (LANES == 4) begin : g_east_two
    logic [1:0]  east_near_valid;
    logic [69:0] east_near_word;
    logic        east_far_credit;

    feed_stage #(
      .LANE_COUNT (2)
    ) u_feed_east_near (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .valid_in   (feed_valid[3:2]),
      .word_in    (east_word),
      .valid_out  (east_near_valid),
      .word_out   (east_near_word),
      .credit_in  ({east_far_credit, lane_feed_credit[2]}),
      .credit_out (credit_return[3:2])
    );

    assign lane_feed_valid[2] = east_near_valid[0];
    assign lane_feed_word[2]  = east_near_word;

    feed_stage #(
      .LANE_COUNT (1)
    ) u_feed_east_far (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .valid_in   (east_near_valid[1]),
      .word_in    (east_near_word),
      .valid_out  (lane_feed_valid[3]),
      .word_out   (lane_feed_word[3]),
      .credit_in  (lane_feed_credit[3]),
      .credit_out (east_far_credit)
    );
  end else if (LANES == 3) begin : g_east_one
    feed_stage #(
      .LANE_COUNT (1)
    ) u_feed_east_near (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .valid_in   (feed_valid[2]),
      .word_in    (east_word),
      .valid_out  (lane_feed_valid[2]),
      .word_out   (lane_feed_word[2]),
      .credit_in  (lane_feed_credit[2]),
      .credit_out (credit_return[2])
    );
  end else begin : g_east_none
    logic [69:0] unused_east_word;

    assign unused_east_word = east_word;
  end

  // lanes and their result stages
  logic [2*LANES-1:0]  dec_valid;
  logic [2*LANES-1:0]  dec_bit;
  logic [2*LANES-1:0]  dec_low;
  logic [10*LANES-1:0] dec_pos_d;
  logic [10*LANES-1:0] dec_pos_t;
  logic [LANES-1:0]    seg_start;
  logic [5*LANES-1:0]  seg_track;
  logic [2*LANES-1:0]  seg_seq;
  logic [LANES-1:0]    seg_done;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] dec_valid_raw;
    logic [1:0] dec_bit_raw;
    logic [1:0] dec_low_raw;
    logic [9:0] dec_pos_d_raw;
    logic [9:0] dec_pos_t_raw;
    logic       seg_start_raw;
    logic [4:0] seg_track_raw;
    logic [1:0] seg_seq_raw;
    logic       seg_done_raw;
    logic       busy_raw;

    sova_lane u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .feed_valid  (lane_feed_valid[lane]),
      .feed_kind   (lane_feed_word[lane][69:68]),
      .feed_index  (lane_feed_word[lane][67:65]),
      .feed_first  (lane_feed_word[lane][64]),
      .feed_data   (lane_feed_word[lane][63:0]),
      .feed_credit (lane_feed_credit[lane]),
      .dec_valid   (dec_valid_raw),
      .dec_bit     (dec_bit_raw),
      .dec_low     (dec_low_raw),
      .dec_pos_d   (dec_pos_d_raw),
      .dec_pos_t   (dec_pos_t_raw),
      .seg_start   (seg_start_raw),
      .seg_track   (seg_track_raw),
      .seg_seq     (seg_seq_raw),
      .seg_done    (seg_done_raw),
      .busy        (busy_raw)
    );

    // outer lanes cross two boundaries
    result_stage #(
      .DEPTH ((lane == 0 || lane == 3) ? 2 : 1)
    ) u_result_stage (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .dec_valid_in  (dec_valid_raw),
      .dec_bit_in    (dec_bit_raw),
      .dec_low_in    (dec_low_raw),
      .dec_pos_d_in  (dec_pos_d_raw),
      .dec_pos_t_in  (dec_pos_t_raw),
      .seg_start_in  (seg_start_raw),
      .seg_track_in  (seg_track_raw),
      .seg_seq_in    (seg_seq_raw),
      .seg_done_in   (seg_done_raw),
      .busy_in       (busy_raw),
      .dec_valid_out (dec_valid[2*lane +: 2]),
      .dec_bit_out   (dec_bit[2*lane +: 2]),
      .dec_low_out   (dec_low[2*lane +: 2]),
      .dec_pos_d_out (dec_pos_d[10*lane +: 10]),
      .dec_pos_t_out (dec_pos_t[10*lane +: 10]),
      .seg_start_out (seg_start[lane]),
      .seg_track_out (seg_track[5*lane +: 5]),
      .seg_seq_out   (seg_seq[2*lane +: 2]),
      .seg_done_out  (seg_done[lane]),
      .busy_out      (lane_busy[lane])
    );
  end

  // reference buffer, grader and verdict queue
  grading_unit #(
    .LANES (LANES)
  ) u_grading (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .ref_data      (ref_data),
    .ref_track     (ref_track),
    .ref_seq       (ref_seq),
    .ref_first     (ref_first),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (vrd_ready),
    .vrd_data      (vrd_data),
    .dec_valid     (dec_valid),
    .dec_bit       (dec_bit),
    .dec_low       (dec_low),
    .dec_pos_d     (dec_pos_d),
    .dec_pos_t     (dec_pos_t),
    .seg_start     (seg_start),
    .seg_track     (seg_track),
    .seg_seq       (seg_seq),
    .seg_done      (seg_done),
    .sample_event_valid (sample_event_valid),
    .sample_event_stray (sample_event_stray),
    .sample_event_track (sample_event_track),
    .sample_event_seq   (sample_event_seq),
    .opening_track (opening_track),
    .opening_seq   (opening_seq),
    .reserve       (reserve),
    .open_lane     (open_lane),
    .can_reserve   (can_reserve),
    .lane_pending  (lane_pending)
  );

  // scan is inserted in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
