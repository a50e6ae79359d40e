// PDNP branch metrics of the sixteen 4-bit patterns, one sample per cycle over seven register
// stages. The errors against the four ideal samples are formed once per sample and serve as e1
// and e2 of the next two samples. Every sample carries its set bit, and each stage takes its
// coefficients from that set, so the tail of one segment and the head of the next can follow
// each other without a gap.
module branch_metrics #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   datapath_clk,
  input  logic                   rst_n,
  input  logic                   issue,
  input  logic                   issue_first,
  input  logic                   issue_set,
  input  logic [7:0]             issue_sample,
  input  logic [TAG_WIDTH-1:0]   issue_tag,
  input  logic [1:0][15:0][31:0] patterns,
  input  logic [1:0][7:0]        g0,
  input  logic [1:0][7:0]        g1,
  output logic                   metric_valid,
  output logic                   metric_first,
  output logic [TAG_WIDTH-1:0]   metric_tag,
  output logic [15:0][7:0]       metric,
  output logic                   busy
);

  localparam int STAGES = 7;

  // per-stage control
  logic [STAGES-1:0]                valid;
  logic [STAGES-1:0]                first;
  logic [STAGES-1:0]                set;
  logic [STAGES-1:0][TAG_WIDTH-1:0] tag;
  logic                             after_first;
  logic                             second;
  logic [15:0]                      scale_set;

  // stage registers
  logic signed [7:0]  sample;
  logic signed [9:0]  error0 [4];
  logic signed [9:0]  error1 [4];
  logic signed [9:0]  error2 [4];
  logic signed [9:0]  error0_late [4];
  logic signed [7:0]  tap1 [16];
  logic signed [7:0]  tap2 [16];
  logic signed [18:0] prediction [16];
  logic signed [7:0]  whitened [16];
  logic        [14:0] square [16];
  logic        [13:0] scaled [16];

  // combinational results
  logic signed [9:0]  error_now [4];
  logic signed [18:0] prediction_next [16];
  logic signed [7:0]  whitened_next [16];
  logic        [14:0] square_next [16];
  logic        [13:0] scaled_next [16];
  logic        [15:0][7:0] metric_next;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid       <= '0;
      after_first <= 1'b0;
    end else begin
      valid <= {valid[STAGES-2:0], issue};
      if (valid[0]) begin
        after_first <= first[0];
      end
    end
  end

  assign busy         = |valid;
  assign metric_valid = valid[STAGES-1];
  assign metric_first = first[STAGES-1];
  assign metric_tag   = tag[STAGES-1];

  // sample tags
  always_ff @(posedge datapath_clk) begin
    first <= {first[STAGES-2:0], issue_first};
    set   <= {set[STAGES-2:0], issue_set};
    tag   <= {tag[STAGES-2:0], issue_tag};
  end

  // One copy of the set bit per branch for the scale select. A single bit would drive over a
  // hundred mux inputs through a buffer tree in front of the multipliers.
  always_ff @(posedge datapath_clk) begin
    scale_set <= {16{set[3]}};
  end

  // stage 0, sample
  always_ff @(posedge datapath_clk) begin
    sample <= issue_sample;
  end

  // stage 1, errors against the ideal samples g0 x_k + g1 x_k-1 (index 2 a_k + a_k-1)
  // These registers shift only with a valid sample, and a segment's first two samples take zeros
  // for the history they lack.
  assign second = after_first & ~first[0];

  always_comb begin
    logic [9:0] sample_wide;
    logic [9:0] g0_wide;
    logic [9:0] g1_wide;
    sample_wide = {{2{sample[7]}}, sample};
    g0_wide     = {{2{g0[set[0]][7]}}, g0[set[0]]};
    g1_wide     = {{2{g1[set[0]][7]}}, g1[set[0]]};
    error_now[0] = sample_wide + g0_wide + g1_wide;
    error_now[1] = sample_wide + g0_wide - g1_wide;
    error_now[2] = sample_wide - g0_wide + g1_wide;
    error_now[3] = sample_wide - g0_wide - g1_wide;
  end

  // The predictor taps of the sample are picked here, so that stage 2 starts at registers.
  always_ff @(posedge datapath_clk) begin
    for (int branch = 0; branch < 16; branch++) begin
      tap1[branch] <= patterns[set[0]][branch][7:0];
      tap2[branch] <= patterns[set[0]][branch][15:8];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (valid[0]) begin
      for (int level = 0; level < 4; level++) begin
        error0[level] <= error_now[level];
        error1[level] <= first[0] ? 10'sd0 : error0[level];
        error2[level] <= (first[0] || second) ? 10'sd0 : error1[level];
      end
    end
  end

  // stage 2, noise prediction p1 e1 + p2 e2
  always_comb begin
    for (int branch = 0; branch < 16; branch++) begin
      prediction_next[branch] = tap1[branch] * error1[(branch >> 1) & 3] + tap2[branch] * error2[branch & 3];
    end
  end

  always_ff @(posedge datapath_clk) begin
    prediction  <= prediction_next;
    error0_late <= error0;
  end

  // stage 3, whitened error rounded and saturated
  always_comb begin
    logic [19:0]        full;
    logic signed [13:0] rounded;
    for (int branch = 0; branch < 16; branch++) begin
      full    = {{4{error0_late[branch >> 2][9]}}, error0_late[branch >> 2], 6'd0}
                - {prediction[branch][18], prediction[branch]}
                + 20'd32;
      rounded = full[19:6];
      if (rounded > 14'sd127) begin
        whitened_next[branch] = 8'sd127;
      end else if (rounded < -14'sd128) begin
        whitened_next[branch] = -8'sd128;
      end else begin
        whitened_next[branch] = rounded[7:0];
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    whitened <= whitened_next;
  end

  // stage 4, squares
  always_comb begin
    logic signed [15:0] power;
    for (int branch = 0; branch < 16; branch++) begin
      power               = whitened[branch] * whitened[branch];
      square_next[branch] = power[14:0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    square <= square_next;
  end

  // stage 5, inverse variance
  always_comb begin
    logic [22:0] weighted;
    for (int branch = 0; branch < 16; branch++) begin
      weighted            = patterns[scale_set[branch]][branch][23:16] * square[branch] + 23'd128;
      scaled_next[branch] = weighted[21:8];
    end
  end

  always_ff @(posedge datapath_clk) begin
    scaled <= scaled_next;
  end

  // stage 6, log-variance bias and ceiling
  always_comb begin
    logic [14:0] total;
    for (int branch = 0; branch < 16; branch++) begin
      total               = {7'd0, patterns[set[5]][branch][31:24]} + {1'b0, scaled[branch]};
      metric_next[branch] = (total > 15'd255) ? 8'd255 : total[7:0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    metric <= metric_next;
  end

endmodule
