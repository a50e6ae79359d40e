// Reset synchronizer: the first two stages clear at once and release on the clock. Two plain
// stages follow, so that an assertion also reaches the domain's synchronous resets on a clock
// edge and every register of the domain sees it in the same cycle.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] sync_stage;
  logic [1:0] hold_stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], sync_stage[1]};
  end

  // tester drives the reset directly
  assign reset_out_n = test_mode ? reset_in_n : hold_stage[1];

endmodule
