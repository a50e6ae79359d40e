// Traceback pointer with sixteen competitor trackers in a shift register. Each step reads one
// survivor word, spawns a tracker on the branch the pointer discards and moves every tracker
// along its own survivor. A tracker keeps only whether its reliability is below the segment's
// threshold, because that is all the low-margin flag needs. With FINAL_STATES set the pointer can
// also start seven trackers from the other final states of a segment.
module trace_pointer #(
  parameter bit FINAL_STATES = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][63:0] read_data,
  input  logic [3:0]       bank_select,
  input  logic             step,
  input  logic [6:0]       threshold,
  input  logic             start,
  input  logic [2:0]       start_state,
  input  logic             start_finals,
  input  logic [7:0]       final_marginal,
  input  logic             handoff,
  input  logic [2:0]       handoff_state,
  input  logic [15:0]      handoff_valid,
  input  logic [15:0][2:0] handoff_trackers,
  input  logic [15:0]      handoff_marginal,
  output logic [2:0]       next_state,
  output logic [15:0]      next_valid,
  output logic [15:0][2:0] next_trackers,
  output logic [15:0]      next_marginal,
  output logic             decision,
  output logic             low
);

  logic [2:0]       state;
  logic [15:0]      valid;
  logic [15:0][2:0] trackers;
  logic [15:0]      marginal;
  logic [7:0]       decisions;
  logic [7:0][6:0]  differences;
  logic [7:0]       differences_low;
  logic             taken;
  logic             final_low;

  // The read data goes straight into these selects. The bank select is folded into the same
  // AND-OR, so nothing else sits between the macros and the step.
  always_comb begin
    decisions   = '0;
    differences = '0;
    for (int bank = 0; bank < 4; bank++) begin
      decisions   = decisions | (read_data[bank][7:0] & {8{bank_select[bank]}});
      differences = differences | (read_data[bank][63:8] & {56{bank_select[bank]}});
    end
  end

  // Every difference is compared before the state picks one, which keeps the state's fan-out
  // small and off the comparator.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      differences_low[s] = differences[s] < threshold;
    end
  end

  // one step
  always_comb begin
    taken            = decisions[state];
    next_state       = {state[1:0], taken};
    next_trackers[0] = {state[1:0], ~taken};
    next_valid[0]    = 1'b1;
    next_marginal[0] = differences_low[state];
    for (int i = 1; i < 16; i++) begin
      next_trackers[i] = {trackers[i-1][1:0], decisions[trackers[i-1]]};
      next_valid[i]    = valid[i-1] & (trackers[i-1] != state);
      next_marginal[i] = marginal[i-1];
    end
  end

  // decision and low-margin flag
  assign decision = state[2];

  always_comb begin
    low = final_low;
    for (int i = 0; i < 16; i++) begin
      low = low | (valid[i] & marginal[i] & (trackers[i][2] ^ state[2]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (start) begin
      valid <= '0;
    end else if (handoff) begin
      valid <= handoff_valid;
    end else if (step) begin
      valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      state <= start_state;
    end else if (handoff) begin
      state    <= handoff_state;
      trackers <= handoff_trackers;
      marginal     <= handoff_marginal;
    end else if (step) begin
      state    <= next_state;
      trackers <= next_trackers;
      marginal     <= next_marginal;
    end
  end

  if (FINAL_STATES) begin : g_finals
    logic [7:0]      final_valid;
    logic [7:0][2:0] final_state;
    logic [7:0]      final_low_reliability;
    logic [3:0]      final_age;

    // Tracker j starts from final state j, and the one of the best state stays empty. Keeping
    // the trackers in state order takes the start state off the path from the best metric.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        final_valid <= '0;
        final_age   <= '0;
      end else if (start) begin
        for (int j = 0; j < 8; j++) begin
          final_valid[j] <= start_finals & (3'(j) != start_state);
        end
        final_age <= '0;
      end else if (step) begin
        for (int j = 0; j < 8; j++) begin
          final_valid[j] <= final_valid[j] & (final_state[j] != state) & (final_age != 4'd15);
        end
        final_age <= final_age + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < 8; j++) begin
        if (start) begin
          final_state[j]           <= 3'(j);
          final_low_reliability[j] <= final_marginal[j];
        end else if (step) begin
          final_state[j] <= {final_state[j][1:0], decisions[final_state[j]]};
        end
      end
    end

    always_comb begin
      final_low = 1'b0;
      for (int j = 0; j < 8; j++) begin
        final_low = final_low | (final_valid[j] & final_low_reliability[j] & (final_state[j][2] ^ state[2]));
      end
    end
  end else begin : g_no_finals
    assign final_low = 1'b0;
  end

endmodule
