// One detector lane. Samples from the FIFO go through the PDNP branch metrics into an 8-state
// ACS that writes one survivor word per step into four banks. The trace pointer T walks each
// block back from its best final state and hands its state and trackers to the decode pointer D,
// which gives the decisions of the block below. At a segment's end T decodes the last block.
module sova_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        feed_valid,
  input  logic [1:0]  feed_kind,
  input  logic [2:0]  feed_index,
  input  logic        feed_first,
  input  logic [63:0] feed_data,
  output logic        feed_credit,
  output logic [1:0]  dec_valid,
  output logic [1:0]  dec_bit,
  output logic [1:0]  dec_low,
  output logic [9:0]  dec_pos_d,
  output logic [9:0]  dec_pos_t,
  output logic        seg_start,
  output logic [4:0]  seg_track,
  output logic [1:0]  seg_seq,
  output logic        seg_done,
  output logic        busy
);

  // coefficient sets
  logic                   set_loaded;
  logic                   newest_set;
  logic [1:0][15:0][31:0] patterns;
  logic [1:0][7:0]        g0;
  logic [1:0][7:0]        g1;
  logic [1:0][4:0]        set_track;
  logic [1:0][1:0]        set_seq;
  logic [1:0][6:0]        set_threshold;

  // samples and schedule
  logic             sample_ready;
  logic             sample_first;
  logic             sample_set;
  logic [7:0]       sample;
  logic             issue;
  logic [1:0]       issue_bank;
  logic [6:0]       issue_address;
  logic             trace_read;
  logic [1:0]       trace_bank;
  logic [6:0]       trace_address;
  logic             decode_read;
  logic [1:0]       decode_bank;
  logic [6:0]       decode_address;
  logic             trace_start;
  logic             trace_finals;
  logic             trace_step;
  logic [3:0]       trace_select;
  logic             trace_decides;
  logic [6:0]       trace_position;
  logic             decode_step;
  logic [3:0]       decode_select;
  logic             decode_handoff;
  logic [9:0]       decode_position;
  logic             decode_last;
  logic             threshold_load;
  logic [6:0]       threshold;
  logic             segment_start;
  logic [4:0]       segment_track;
  logic [1:0]       segment_seq;

  // datapath
  logic             datapath_on;
  logic             datapath_clk;
  logic             metrics_busy;
  logic             metric_valid;
  logic             metric_first;
  logic [8:0]       metric_tag;
  logic [15:0][7:0] metric;
  logic             step_valid;
  logic [8:0]       step_tag;
  logic [7:0][11:0] path_metric;
  logic [63:0]      survivor_word;
  logic             block_end;
  logic [2:0]       best;
  logic [11:0]      best_metric;
  logic [7:0][11:0] final_limit;
  logic             best_busy;
  logic [3:0][63:0] read_data;

  // pointers
  logic [6:0]       decode_threshold;
  logic [7:0]       final_marginal;
  logic [2:0]       trace_next_state;
  logic [15:0]      trace_next_valid;
  logic [15:0][2:0] trace_next_trackers;
  logic [15:0]      trace_next_marginal;
  logic             trace_decision;
  logic             trace_low;
  logic             decode_decision;
  logic             decode_low;
  logic             last_decision;
  logic [1:0]       segments;
  logic [1:0]       segments_next;

  coef_sets u_sets (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .feed_valid (feed_valid),
    .feed_kind  (feed_kind),
    .feed_index (feed_index),
    .feed_data  (feed_data),
    .set_loaded (set_loaded),
    .newest_set (newest_set),
    .patterns   (patterns),
    .g0         (g0),
    .g1         (g1),
    .track      (set_track),
    .seq        (set_seq),
    .threshold  (set_threshold)
  );

  lane_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (feed_valid & (feed_kind == 2'd2)),
    .push_first   (feed_first),
    .push_set     (newest_set),
    .push_data    (feed_data),
    .issue        (issue),
    .sample_ready (sample_ready),
    .sample_first (sample_first),
    .sample_set   (sample_set),
    .sample       (sample),
    .credit       (feed_credit)
  );

  lane_schedule u_schedule (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample_ready     (sample_ready),
    .sample_first     (sample_first),
    .sample_track     (set_track[sample_set]),
    .sample_seq       (set_seq[sample_set]),
    .sample_threshold (set_threshold[sample_set]),
    .issue            (issue),
    .issue_bank       (issue_bank),
    .issue_address    (issue_address),
    .trace_read       (trace_read),
    .trace_bank       (trace_bank),
    .trace_address    (trace_address),
    .decode_read      (decode_read),
    .decode_bank      (decode_bank),
    .decode_address   (decode_address),
    .trace_start      (trace_start),
    .trace_finals     (trace_finals),
    .trace_step       (trace_step),
    .trace_select     (trace_select),
    .trace_decides    (trace_decides),
    .trace_position   (trace_position),
    .decode_step      (decode_step),
    .decode_select    (decode_select),
    .decode_handoff   (decode_handoff),
    .decode_position  (decode_position),
    .decode_last      (decode_last),
    .threshold_load   (threshold_load),
    .threshold        (threshold),
    .segment_start    (segment_start),
    .segment_track    (segment_track),
    .segment_seq      (segment_seq)
  );

  // datapath clock, on while samples are waiting or in flight
  assign datapath_on = sample_ready | metrics_busy | step_valid | best_busy;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_on),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  branch_metrics #(
    .TAG_WIDTH (9)
  ) u_metrics (
    .clk          (clk),
    .datapath_clk (datapath_clk),
    .rst_n        (rst_n),
    .issue        (issue),
    .issue_first  (sample_first),
    .issue_set    (sample_set),
    .issue_sample (sample),
    .issue_tag    ({issue_bank, issue_address}),
    .patterns     (patterns),
    .g0           (g0),
    .g1           (g1),
    .metric_valid (metric_valid),
    .metric_first (metric_first),
    .metric_tag   (metric_tag),
    .metric       (metric),
    .busy         (metrics_busy)
  );

  acs_array #(
    .TAG_WIDTH (9)
  ) u_acs (
    .clk           (clk),
    .datapath_clk  (datapath_clk),
    .rst_n         (rst_n),
    .metric_valid  (metric_valid),
    .metric_first  (metric_first),
    .metric_tag    (metric_tag),
    .metric        (metric),
    .step_valid    (step_valid),
    .step_tag      (step_tag),
    .path_metric   (path_metric),
    .survivor_word (survivor_word)
  );

  assign block_end = step_valid & (step_tag[6:0] == 7'd127);

  // The threshold is taken at every block end, but only a segment's last block uses the limits.
  // By then the segment's own threshold has been loaded, and the next one is loaded only after T
  // has started that block.
  best_state u_best (
    .clk          (clk),
    .datapath_clk (datapath_clk),
    .rst_n        (rst_n),
    .block_end    (block_end),
    .path_metric  (path_metric),
    .threshold    (decode_threshold),
    .best         (best),
    .best_metric  (best_metric),
    .final_limit  (final_limit),
    .busy         (best_busy)
  );

  survivor_banks u_banks (
    .clk           (clk),
    .datapath_clk  (datapath_clk),
    .rst_n         (rst_n),
    .write         (step_valid),
    .write_bank    (step_tag[8:7]),
    .write_address (step_tag[6:0]),
    .write_word    (survivor_word),
    .trace_read    (trace_read),
    .trace_bank     (trace_bank),
    .trace_address  (trace_address),
    .decode_read    (decode_read),
    .decode_bank    (decode_bank),
    .decode_address (decode_address),
    .read_data     (read_data)
  );

  // threshold of the segment being decoded
  always_ff @(posedge clk) begin
    if (threshold_load) begin
      decode_threshold <= threshold;
    end
  end

  // final states whose excess over the best state is below the threshold
  always_comb begin
    logic [11:0] gap;
    for (int state = 0; state < 8; state++) begin
      gap                   = final_limit[state] - best_metric;
      final_marginal[state] = gap[11];
    end
  end

  trace_pointer #(
    .FINAL_STATES (1'b1)
  ) u_trace (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_data        (read_data),
    .bank_select      (trace_select),
    .step             (trace_step),
    .threshold        (decode_threshold),
    .start            (trace_start),
    .start_state      (best),
    .start_finals     (trace_finals),
    .final_marginal       (final_marginal),
    .handoff          (1'b0),
    .handoff_state    (3'd0),
    .handoff_valid    (16'd0),
    .handoff_trackers ('0),
    .handoff_marginal     (16'd0),
    .next_state       (trace_next_state),
    .next_valid       (trace_next_valid),
    .next_trackers    (trace_next_trackers),
    .next_marginal        (trace_next_marginal),
    .decision         (trace_decision),
    .low              (trace_low)
  );

  trace_pointer #(
    .FINAL_STATES (1'b0)
  ) u_decode (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_data        (read_data),
    .bank_select      (decode_select),
    .step             (decode_step),
    .threshold        (decode_threshold),
    .start            (1'b0),
    .start_state      (3'd0),
    .start_finals     (1'b0),
    .final_marginal       (8'd0),
    .handoff          (decode_handoff),
    .handoff_state    (trace_next_state),
    .handoff_valid    (trace_next_valid),
    .handoff_trackers (trace_next_trackers),
    .handoff_marginal     (trace_next_marginal),
    .next_state       (),
    .next_valid       (),
    .next_trackers    (),
    .next_marginal        (),
    .decision         (decode_decision),
    .low              (decode_low)
  );

  // decision streams, bit 0 for D and bit 1 for T
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid     <= 2'b00;
      dec_bit       <= 2'b00;
      dec_low       <= 2'b00;
      seg_start     <= 1'b0;
      last_decision <= 1'b0;
      seg_done      <= 1'b0;
    end else begin
      dec_valid     <= {trace_decides, decode_step};
      dec_bit       <= {trace_decides & trace_decision, decode_step & decode_decision};
      dec_low       <= {trace_decides & trace_low, decode_step & decode_low};
      seg_start     <= segment_start;
      last_decision <= decode_last;
      seg_done      <= last_decision;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_step) begin
      dec_pos_d <= decode_position;
    end
    if (trace_decides) begin
      dec_pos_t <= {3'd7, trace_position};
    end
    if (segment_start) begin
      seg_track <= segment_track;
      seg_seq   <= segment_seq;
    end
  end

  // busy from a set's snapshot word until its segment is done
  assign segments_next = segments + {1'b0, set_loaded} - {1'b0, seg_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segments <= 2'd0;
      busy     <= 1'b0;
    end else begin
      segments <= segments_next;
      busy     <= segments_next != 2'd0;
    end
  end

endmodule
