// Two-beat sample FIFO of a lane, with a credit back to the dispatcher for every beat it frees
module lane_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic        push_first,
  input  logic        push_set,
  input  logic [63:0] push_data,
  input  logic        issue,
  output logic        sample_ready,
  output logic        sample_first,
  output logic        sample_set,
  output logic [7:0]  sample,
  output logic        credit
);

  logic [1:0]       beat_valid;
  logic [1:0]       beat_first;
  logic [1:0]       beat_set;
  logic [1:0][63:0] beat_data;
  logic             head;
  logic             tail;
  logic [2:0]       sample_index;
  logic             accept;
  logic             pop;

  // head sample
  assign sample_ready = beat_valid[head];
  assign sample_first = beat_first[head] & (sample_index == 3'd0);
  assign sample_set   = beat_set[head];
  assign sample       = beat_data[head][8*sample_index +: 8];

  // A beat sent without a credit would land on the head entry, so it is refused.
  assign accept = push & ~beat_valid[tail];
  assign pop    = issue & (sample_index == 3'd7);

  // pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid   <= 2'b00;
      beat_first   <= 2'b00;
      beat_set     <= 2'b00;
      head         <= 1'b0;
      tail         <= 1'b0;
      sample_index <= 3'd0;
      credit       <= 1'b0;
    end else begin
      credit <= pop;
      if (issue) begin
        sample_index <= sample_index + 3'd1;
      end
      if (pop) begin
        beat_valid[head] <= 1'b0;
        head             <= ~head;
      end
      if (accept) begin
        beat_valid[tail] <= 1'b1;
        beat_first[tail] <= push_first;
        beat_set[tail]   <= push_set;
        tail             <= ~tail;
      end
    end
  end

  // beat data
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data[tail] <= push_data;
    end
  end

endmodule
