// Register stages on one lane's outputs to the hub, the same number on every signal
module result_stage #(
  parameter int DEPTH = 1
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] dec_valid_in,
  input  logic [1:0] dec_bit_in,
  input  logic [1:0] dec_low_in,
  input  logic [9:0] dec_pos_d_in,
  input  logic [9:0] dec_pos_t_in,
  input  logic       seg_start_in,
  input  logic [4:0] seg_track_in,
  input  logic [1:0] seg_seq_in,
  input  logic       seg_done_in,
  input  logic       busy_in,

  output logic [1:0] dec_valid_out,
  output logic [1:0] dec_bit_out,
  output logic [1:0] dec_low_out,
  output logic [9:0] dec_pos_d_out,
  output logic [9:0] dec_pos_t_out,
  output logic       seg_start_out,
  output logic [4:0] seg_track_out,
  output logic [1:0] seg_seq_out,
  output logic       seg_done_out,
  output logic       busy_out
);

  // control bits are reset, the rest is data
  logic [4:0]  control [DEPTH+1];
  logic [30:0] payload [DEPTH+1];

  assign control[0] = {busy_in, seg_done_in, seg_start_in, dec_valid_in};
  assign payload[0] = {seg_seq_in, seg_track_in, dec_pos_t_in, dec_pos_d_in, dec_low_in, dec_bit_in};

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        control[stage+1] <= '0;
      end else begin
        control[stage+1] <= control[stage];
      end
    end

    always_ff @(posedge clk) begin
      payload[stage+1] <= payload[stage];
    end
  end

  assign {busy_out, seg_done_out, seg_start_out, dec_valid_out} = control[DEPTH];
  assign {seg_seq_out, seg_track_out, dec_pos_t_out, dec_pos_d_out, dec_low_out, dec_bit_out} = payload[DEPTH];

endmodule
