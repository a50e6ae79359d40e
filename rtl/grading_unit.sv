// Grading unit: reference buffer, grader and verdict queue.
module grading_unit #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ref_valid,
  output logic                 ref_ready,
  input  logic [63:0]          ref_data,
  input  logic [4:0]           ref_track,
  input  logic [1:0]           ref_seq,
  input  logic                 ref_first,
  output logic                 vrd_valid,
  input  logic                 vrd_ready,
  output logic [63:0]          vrd_data,
  input  logic [2*LANES-1:0]   dec_valid,
  input  logic [2*LANES-1:0]   dec_bit,
  input  logic [2*LANES-1:0]   dec_low,
  input  logic [10*LANES-1:0]  dec_pos_d,
  input  logic [10*LANES-1:0]  dec_pos_t,
  input  logic [LANES-1:0]     seg_start,
  input  logic [5*LANES-1:0]   seg_track,
  input  logic [2*LANES-1:0]   seg_seq,
  input  logic [LANES-1:0]     seg_done,
  input  logic                 sample_event_valid,
  input  logic                 sample_event_stray,
  input  logic [4:0]           sample_event_track,
  input  logic [1:0]           sample_event_seq,
  input  logic [4:0]           opening_track,
  input  logic [1:0]           opening_seq,
  input  logic                 reserve,
  input  logic [LANES-1:0]     open_lane,
  output logic                 can_reserve,
  output logic [LANES-1:0]     lane_pending
);

  logic [LANES-1:0]    lookup_request;
  logic [LANES-1:0]    release_request;
  logic [5*LANES-1:0]  request_track;
  logic [2*LANES-1:0]  request_seq;
  logic [LANES-1:0]    request_grant;
  logic [LANES-1:0]    lookup_done;
  logic                lookup_hit;
  logic                fetch_valid;
  logic [4:0]          fetch_track;
  logic                fetch_slot;
  logic [3:0]          fetch_word;
  logic [63:0]         fetch_data;
  logic [LANES-1:0]    verdict_valid;
  logic [43*LANES-1:0] verdict_data;
  logic [10*LANES-1:0] verdict_first;
  logic [LANES-1:0]    verdict_taken;

  ref_buffer #(
    .LANES (LANES)
  ) u_ref_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .ref_valid       (ref_valid),
    .ref_ready       (ref_ready),
    .ref_data        (ref_data),
    .ref_track       (ref_track),
    .ref_seq         (ref_seq),
    .ref_first       (ref_first),
    .sample_event_valid (sample_event_valid),
    .sample_event_stray (sample_event_stray),
    .sample_event_track (sample_event_track),
    .sample_event_seq   (sample_event_seq),
    .opening_track   (opening_track),
    .opening_seq     (opening_seq),
    .open_lane       (open_lane),
    .lookup_request  (lookup_request),
    .release_request (release_request),
    .request_track   (request_track),
    .request_seq     (request_seq),
    .request_grant   (request_grant),
    .lookup_done     (lookup_done),
    .lookup_hit      (lookup_hit),
    .fetch_valid     (fetch_valid),
    .fetch_track     (fetch_track),
    .fetch_slot      (fetch_slot),
    .fetch_word      (fetch_word),
    .fetch_data      (fetch_data)
  );

  grader #(
    .LANES (LANES)
  ) u_grader (
    .clk             (clk),
    .rst_n           (rst_n),
    .dec_valid       (dec_valid),
    .dec_bit         (dec_bit),
    .dec_low         (dec_low),
    .dec_pos_d       (dec_pos_d),
    .dec_pos_t       (dec_pos_t),
    .seg_start       (seg_start),
    .seg_track       (seg_track),
    .seg_seq         (seg_seq),
    .seg_done        (seg_done),
    .lookup_request  (lookup_request),
    .release_request (release_request),
    .request_track   (request_track),
    .request_seq     (request_seq),
    .request_grant   (request_grant),
    .lookup_done     (lookup_done),
    .lookup_hit      (lookup_hit),
    .fetch_valid     (fetch_valid),
    .fetch_track     (fetch_track),
    .fetch_slot      (fetch_slot),
    .fetch_word      (fetch_word),
    .fetch_data      (fetch_data),
    .verdict_valid   (verdict_valid),
    .verdict_data    (verdict_data),
    .verdict_first   (verdict_first),
    .verdict_taken   (verdict_taken)
  );

  verdict_queue #(
    .LANES (LANES)
  ) u_verdict_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .verdict_first (verdict_first),
    .verdict_taken (verdict_taken),
    .reserve       (reserve),
    .can_reserve   (can_reserve),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (vrd_ready),
    .vrd_data      (vrd_data)
  );

  // segments per lane whose verdict has not left the port
  localparam int PENDING_BITS = $clog2(2 * LANES + 1);

  logic [PENDING_BITS-1:0] pending [LANES];
  logic                    verdict_left;
  logic [1:0]              verdict_lane;

  // The departure is registered first, which keeps vrd_ready's load to one flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_left <= 1'b0;
    end else begin
      verdict_left <= vrd_valid & vrd_ready;
    end
  end

  always_ff @(posedge clk) begin
    verdict_lane <= vrd_data[8:7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pending[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        pending[lane] <= pending[lane] + PENDING_BITS'(open_lane[lane])
                       - PENDING_BITS'(verdict_left & (verdict_lane == 2'(lane)));
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pending[lane] = pending[lane] != '0;
    end
  end

endmodule
