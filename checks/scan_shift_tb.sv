// Shift of random bits through every scan chain of the netlist, both clocks at 100 MHz
`timescale 1ns/1ps
module scan_shift_tb;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic [63:0] scan_in = '0;
  wire  [63:0] scan_out;
  wire         smp_ready;
  wire         ref_ready;
  wire         vrd_valid;
  wire  [63:0] vrd_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  // Functional inputs are held at 0 and the resets released, so only the chains move.
  hurley_sova dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .aclk          (aclk),
    .aresetn       (1'b1),
    .smp_valid     (1'b0),
    .smp_ready     (smp_ready),
    .smp_data      (64'd0),
    .smp_track     (5'd0),
    .smp_seq       (2'd0),
    .smp_first     (1'b0),
    .ref_valid     (1'b0),
    .ref_ready     (ref_ready),
    .ref_data      (64'd0),
    .ref_track     (5'd0),
    .ref_seq       (2'd0),
    .ref_first     (1'b0),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (1'b0),
    .vrd_data      (vrd_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift clocks in phase
  always #5 clk = ~clk;
  always #5 aclk = ~aclk;

  // Inputs change and outputs are sampled at the falling edge, half a period from either side
  // of the capture.
  int cycles;
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 500;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = {$urandom, $urandom};
      $display("SHIFT %0d %h %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
