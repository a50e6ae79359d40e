// Best state at the end of every block, found over two stages and held for the trace pointer.
// Each final metric is held less the threshold, so a state is marginal when this limit is below
// the best metric. The spread of the metrics stays under 1,020, so the modulo compare is exact
// and matches the saturated excess against the threshold.
module best_state (
  input  logic             clk,
  input  logic             datapath_clk,
  input  logic             rst_n,
  input  logic             block_end,
  input  logic [7:0][11:0] path_metric,
  input  logic [6:0]       threshold,
  output logic [2:0]       best,
  output logic [11:0]      best_metric,
  output logic [7:0][11:0] final_limit,
  output logic             busy
);

  logic             pair_valid;
  logic [3:0]       pair_pick;
  logic [3:0][11:0] pair_metric;
  logic [3:0]       pair_pick_next;
  logic [3:0][11:0] pair_metric_next;
  logic             lower_pick;
  logic             upper_pick;
  logic             upper_half;
  logic [1:0]       best_pair;
  logic [11:0]      lower_metric;
  logic [11:0]      upper_metric;

  assign busy = pair_valid;

  // The higher-numbered state wins only when its metric is strictly lower, modulo 4096.
  function automatic logic below(input logic [11:0] challenger, input logic [11:0] holder);
    logic [11:0] gap;
    gap   = challenger - holder;
    below = gap[11];
  endfunction

  // stage 1, pairs
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_pick_next[pair]   = below(path_metric[2*pair + 1], path_metric[2*pair]);
      pair_metric_next[pair] = pair_pick_next[pair] ? path_metric[2*pair + 1] : path_metric[2*pair];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= block_end;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (block_end) begin
      pair_pick    <= pair_pick_next;
      pair_metric  <= pair_metric_next;
      for (int state = 0; state < 8; state++) begin
        final_limit[state] <= path_metric[state] - 12'(threshold);
      end
    end
  end

  // stage 2, halves and best
  always_comb begin
    lower_pick   = below(pair_metric[1], pair_metric[0]);
    upper_pick   = below(pair_metric[3], pair_metric[2]);
    lower_metric = lower_pick ? pair_metric[1] : pair_metric[0];
    upper_metric = upper_pick ? pair_metric[3] : pair_metric[2];
    upper_half   = below(upper_metric, lower_metric);
    best_pair    = upper_half ? {1'b1, upper_pick} : {1'b0, lower_pick};
  end

  always_ff @(posedge datapath_clk) begin
    if (pair_valid) begin
      best        <= {best_pair, pair_pick[best_pair]};
      best_metric <= upper_half ? upper_metric : lower_metric;
    end
  end

endmodule
