// Four-state check that no handshake output of hurley_sova is unknown once both resets have
// been applied and released. The bench drives the ports only: a few AXI accesses, a commit, one
// segment with its reference, and a verdict port that is not always ready.
`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 50;
  localparam int CHECK_CYCLES = 2500;
  localparam int BEATS = 128;
  localparam int REFERENCE_BEATS = 16;
  localparam int REPORTED = 10;

  logic        clk;
  logic        aclk;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        smp_valid = 1'b0;
  wire         smp_ready;
  logic [63:0] smp_data = '0;
  logic [4:0]  smp_track = '0;
  logic [1:0]  smp_seq = '0;
  logic        smp_first = 1'b0;
  logic        ref_valid = 1'b0;
  wire         ref_ready;
  logic [63:0] ref_data = '0;
  logic [4:0]  ref_track = '0;
  logic [1:0]  ref_seq = '0;
  logic        ref_first = 1'b0;
  wire         vrd_valid;
  logic        vrd_ready = 1'b0;
  wire  [63:0] vrd_data;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire  [63:0] scan_out;

  hurley_sova dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_track     (smp_track),
    .smp_seq       (smp_seq),
    .smp_first     (smp_first),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .ref_data      (ref_data),
    .ref_track     (ref_track),
    .ref_seq       (ref_seq),
    .ref_first     (ref_first),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (vrd_ready),
    .vrd_data      (vrd_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (64'd0),
    .scan_out      (scan_out)
  );

  // clk and the phase-aligned aclk
  // Both clocks change in the same blocking step, so that no aclk register sees a clk register
  // that has already moved at a shared edge.
  localparam real HALF_NS = 0.4464;
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(HALF_NS);
      clk = ~clk;
      if (clk) begin
        aclk = ~aclk;
      end
    end
  end

  // AXI master
  int answered = 0;
  int sample_beats = 0;
  int reference_beats = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do @(posedge aclk); while (s_axi_awready !== 1'b1);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do @(posedge aclk); while (s_axi_bvalid !== 1'b1);
    answered++;
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge aclk); while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do @(posedge aclk); while (s_axi_rvalid !== 1'b1);
    answered++;
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // register traffic
  // Track 0 gets a whole coefficient set, so that the segment below is detected from known values.
  task automatic configure;
    axi_read(12'h000);
    axi_read(12'h008);
    for (int word = 0; word < 16; word++) begin
      axi_write(12'h400 + 12'(4 * word), $urandom, 4'hf);
    end
    axi_write(12'h014, 32'd0, 4'h1);
    axi_write(12'h00c, 32'h0000_1c40, 4'hf);
    axi_write(12'h010, 32'd20, 4'hf);
    axi_write(12'h004, 32'd1, 4'hf);
    axi_write(12'h0f0, 32'd1, 4'hf);
    axi_read(12'h804);
    axi_read(12'h0f0);
  endtask

  // one segment and its reference on track 0
  task automatic send_samples;
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_first = (beat == 0);
      smp_data = {$urandom, $urandom};
      do @(posedge clk); while (smp_ready !== 1'b1);
      sample_beats++;
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic send_reference;
    for (int beat = 0; beat < REFERENCE_BEATS; beat++) begin
      @(negedge clk);
      ref_valid = 1'b1;
      ref_first = (beat == 0);
      ref_data = {$urandom, $urandom};
      do @(posedge clk); while (ref_ready !== 1'b1);
      reference_beats++;
    end
    @(negedge clk);
    ref_valid = 1'b0;
  endtask

  always @(negedge clk) begin
    vrd_ready <= ($urandom % 4) != 0;
  end

  // checker
  bit checking = 1'b0;
  int faults = 0;
  int cycle = 0;

  task automatic expect_known(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      faults++;
      if (faults <= REPORTED) begin
        $display("FAIL %s is unknown in cycle %0d after the reset release (%0.3f ns)", name, cycle, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      expect_known("smp_ready", smp_ready);
      expect_known("ref_ready", ref_ready);
      expect_known("vrd_valid", vrd_valid);
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      if (s_axi_bvalid === 1'b1) begin
        expect_known("s_axi_bresp", s_axi_bresp);
      end
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rresp", s_axi_rresp);
      end
    end
  end

  // run
  int verdicts = 0;
  always @(posedge clk) begin
    if (vrd_valid === 1'b1 && vrd_ready === 1'b1) begin
      verdicts++;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    checking = 1'b1;
    fork
      begin
        repeat (IDLE_CYCLES) @(negedge clk);
        configure();
        fork
          send_samples();
          send_reference();
        join
      end
    join_none
    wait (cycle == CHECK_CYCLES);
    if (faults) begin
      $display("reset x: FAIL (%0d unknown control outputs in %0d cycles)", faults, CHECK_CYCLES);
      $error("unknown control outputs after reset");
    end else begin
      $display("reset x: PASS (%0d cycles after both resets, no unknown control output; taken: %0d AXI accesses, %0d sample and %0d reference beats, %0d verdicts)",
        CHECK_CYCLES, answered, sample_beats, reference_beats, verdicts);
    end
    $finish;
  end

endmodule
