// Two coefficient sets of a lane. A set's words arrive while it is idle, and its registers are
// clocked through the set's own clock gate only while they are being written. The snapshot word
// closes the set, and the next set words go to the other one.
module coef_sets (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   feed_valid,
  input  logic [1:0]             feed_kind,
  input  logic [2:0]             feed_index,
  input  logic [63:0]            feed_data,
  output logic                   set_loaded,
  output logic                   newest_set,
  output logic [1:0][15:0][31:0] patterns,
  output logic [1:0][7:0]        g0,
  output logic [1:0][7:0]        g1,
  output logic [1:0][4:0]        track,
  output logic [1:0][1:0]        seq,
  output logic [1:0][6:0]        threshold
);

  logic            load_set;
  logic            set_word;
  logic            snapshot;

  assign set_word   = feed_valid & ~feed_kind[1];
  assign snapshot   = set_word & feed_kind[0];
  assign set_loaded = snapshot;
  assign newest_set = ~load_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_set <= 1'b0;
    end else if (snapshot) begin
      load_set <= ~load_set;
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic             set_clk;
    logic [15:0][31:0] set_patterns;
    logic [7:0]       set_g0;
    logic [7:0]       set_g1;
    logic [4:0]       set_track;
    logic [1:0]       set_seq;
    logic [6:0]       set_threshold;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (set_word & (load_set == set)),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      for (int word = 0; word < 8; word++) begin
        if (!feed_kind[0] && feed_index == 3'(word)) begin
          set_patterns[2*word]   <= feed_data[31:0];
          set_patterns[2*word+1] <= feed_data[63:32];
        end
      end
      if (feed_kind[0]) begin
        set_g0        <= feed_data[23:16];
        set_g1        <= feed_data[31:24];
        set_track     <= feed_data[4:0];
        set_seq       <= feed_data[9:8];
        set_threshold <= feed_data[38:32];
      end
    end

    assign patterns[set]  = set_patterns;
    assign g0[set]        = set_g0;
    assign g1[set]        = set_g1;
    assign track[set]     = set_track;
    assign seq[set]       = set_seq;
    assign threshold[set] = set_threshold;
  end

endmodule
