// Eight radix-2 add-compare-select units with 12-bit metrics compared modulo 4096. Each unit
// closes in one cycle; the magnitude of its difference, saturated to 127, leaves the loop and is
// registered with the decision as part of the survivor word.
module acs_array #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 datapath_clk,
  input  logic                 rst_n,
  input  logic                 metric_valid,
  input  logic                 metric_first,
  input  logic [TAG_WIDTH-1:0] metric_tag,
  input  logic [15:0][7:0]     metric,
  output logic                 step_valid,
  output logic [TAG_WIDTH-1:0] step_tag,
  output logic [7:0][11:0]     path_metric,
  output logic [63:0]          survivor_word
);

  logic [7:0][11:0] path_metric_next;
  logic [7:0][6:0]  reliability_next;
  logic [7:0]       decision_next;
  logic [7:0][6:0]  reliability;
  logic [7:0]       decision;

  // add, compare, select
  always_comb begin
    logic [11:0] origin0;
    logic [11:0] origin1;
    logic [11:0] candidate0;
    logic [11:0] candidate1;
    logic [11:0] difference;
    logic [11:0] magnitude;
    for (int state = 0; state < 8; state++) begin
      // all metrics start from zero at a segment's first step
      origin0                 = metric_first ? 12'd0 : path_metric[2*(state % 4)];
      origin1                 = metric_first ? 12'd0 : path_metric[2*(state % 4) + 1];
      candidate0              = origin0 + 12'(metric[2*state]);
      candidate1              = origin1 + 12'(metric[2*state + 1]);
      difference              = candidate1 - candidate0;
      decision_next[state]    = difference[11];
      path_metric_next[state] = decision_next[state] ? candidate1 : candidate0;
      magnitude               = difference[11] ? 12'd0 - difference : difference;
      reliability_next[state] = (magnitude > 12'd127) ? 7'd127 : magnitude[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= metric_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    decision    <= decision_next;
    reliability <= reliability_next;
    step_tag    <= metric_tag;
    if (metric_valid) begin
      path_metric <= path_metric_next;
    end
  end

  // survivor word
  assign survivor_word = {reliability, decision};

endmodule
