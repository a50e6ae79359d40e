// Feed bus register stage at a lane boundary, with the credit returns of the lanes beyond it
module feed_stage #(
  parameter int LANE_COUNT = 1,
  parameter int WIDTH      = 70
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANE_COUNT-1:0] valid_in,
  input  logic [WIDTH-1:0]      word_in,
  output logic [LANE_COUNT-1:0] valid_out,
  output logic [WIDTH-1:0]      word_out,
  input  logic [LANE_COUNT-1:0] credit_in,
  output logic [LANE_COUNT-1:0] credit_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out  <= '0;
      credit_out <= '0;
    end else begin
      valid_out  <= valid_in;
      credit_out <= credit_in;
    end
  end

  always_ff @(posedge clk) begin
    word_out <= word_in;
  end

endmodule
