// Testbench of the four-lane hurley_sova with the main cases' target and threshold inverted
module target_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int BEATS = 128;
  localparam int REF_BEATS = 16;
  localparam int CASE_WORDS = 144;
  localparam int MAX_CASES = 16;
  localparam int CYCLE_LIMIT = 30000;
  localparam int STALL_LIMIT = 3000;

  localparam logic [11:0] REG_INFO = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TARGET = 12'h00c;
  localparam logic [11:0] REG_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_COMMIT = 12'h014;
  localparam logic [11:0] REG_STAGING = 12'h400;

  localparam logic [63:0] LANE_FIELD = 64'h180;

  // ports
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic        smp_valid;
  logic        smp_ready;
  logic [63:0] smp_data;
  logic [4:0]  smp_track;
  logic [1:0]  smp_seq;
  logic        smp_first;
  logic        ref_valid;
  logic        ref_ready;
  logic [63:0] ref_data;
  logic [4:0]  ref_track;
  logic [1:0]  ref_seq;
  logic        ref_first;
  logic        vrd_valid;
  logic        vrd_ready;
  logic [63:0] vrd_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en;
  logic        test_mode;
  logic [63:0] scan_in;
  logic [63:0] scan_out;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  real         period_ns;
  string       test_name;
  bit          gaps;
  int unsigned seed;
  int unsigned random_state;
  longint      cycle;
  longint      last_progress;
  bit          live;
  bit          sending;
  int          errors;

  // cases
  logic [63:0] header [0:2];
  logic [63:0] coefficients [0:8*MAX_CASES-1];
  logic [63:0] segments [0:CASE_WORDS*MAX_CASES-1];
  logic [63:0] expected [0:MAX_CASES-1];
  int          case_count;
  logic [15:0] target_word;
  int          threshold;

  // progress
  int beats_sent [MAX_CASES];
  int ref_beats_sent [MAX_CASES];
  bit verdict_seen [MAX_CASES];
  int verdict_count;
  int lane_verdicts [LANES];

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // a gap in one cycle of n, with gaps on
  function automatic bit pause(int n);
    return gaps && next_random() % n == 0;
  endfunction

  function automatic void bench_error(string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic logic [4:0] case_track(int index);
    return expected[index][4:0];
  endfunction

  function automatic logic [1:0] case_seq(int index);
    return expected[index][6:5];
  endfunction

  // clk and the phase-aligned aclk
  initial begin
    longint half_periods;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8928;
    end
    clk = 1'b0;
    aclk = 1'b0;
    half_periods = 0;
    forever begin
      half_periods++;
      #(half_periods * period_ns / 2.0 - $realtime);
      clk = ~clk;
      if (clk) begin
        aclk = ~aclk;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sample source
  // One beat of each open segment in turn. A segment opens once its reference is complete,
  // in the place of the one that has just sent its last beat.
  int slot_case [LANES];
  int slot_beat [LANES];
  int smp_slot;
  int smp_turn;
  int next_case;

  always @(posedge clk) begin
    int pick;
    if (smp_valid && smp_ready === 1'b1) begin
      slot_beat[smp_slot]++;
      beats_sent[slot_case[smp_slot]] = slot_beat[smp_slot];
      if (slot_beat[smp_slot] == BEATS) begin
        slot_case[smp_slot] = -1;
      end
      smp_turn = (smp_slot + 1) % LANES;
      last_progress = cycle;
    end

    if (!smp_valid || smp_ready === 1'b1) begin
      for (int s = 0; s < LANES; s++) begin
        if (sending && slot_case[s] < 0 && next_case < case_count && ref_beats_sent[next_case] == REF_BEATS) begin
          slot_case[s] = next_case;
          slot_beat[s] = 0;
          next_case++;
        end
      end
      pick = -1;
      for (int k = LANES - 1; k >= 0; k--) begin
        if (slot_case[(smp_turn + k) % LANES] >= 0) begin
          pick = (smp_turn + k) % LANES;
        end
      end
      if (pick >= 0 && !pause(4)) begin
        smp_slot = pick;
        smp_valid <= 1'b1;
        smp_data <= segments[CASE_WORDS * slot_case[pick] + slot_beat[pick]];
        smp_track <= case_track(slot_case[pick]);
        smp_seq <= case_seq(slot_case[pick]);
        smp_first <= slot_beat[pick] == 0;
      end else begin
        smp_valid <= 1'b0;
        smp_data <= {next_random(), next_random()};
        smp_track <= 5'(next_random());
        smp_seq <= 2'(next_random());
        smp_first <= 1'(next_random());
      end
    end
  end

  // reference source, every reference in case order
  int ref_case;
  int ref_beat;

  always @(posedge clk) begin
    if (ref_valid && ref_ready === 1'b1) begin
      ref_beat++;
      ref_beats_sent[ref_case] = ref_beat;
      if (ref_beat == REF_BEATS) begin
        ref_case++;
        ref_beat = 0;
      end
      last_progress = cycle;
    end

    if (!ref_valid || ref_ready === 1'b1) begin
      if (sending && ref_case < case_count && !pause(3)) begin
        ref_valid <= 1'b1;
        ref_data <= segments[CASE_WORDS * ref_case + BEATS + ref_beat];
        ref_track <= case_track(ref_case);
        ref_seq <= case_seq(ref_case);
        ref_first <= ref_beat == 0;
      end else begin
        ref_valid <= 1'b0;
        ref_data <= {next_random(), next_random()};
        ref_track <= 5'(next_random());
        ref_seq <= 2'(next_random());
        ref_first <= 1'(next_random());
      end
    end
  end

  // verdict sink and checks
  bit          vrd_waiting;
  logic [63:0] vrd_last;

  function automatic void check_verdict(logic [63:0] verdict);
    int found;
    int lane;
    logic [63:0] want;
    found = -1;
    for (int index = case_count - 1; index >= 0; index--) begin
      if (!verdict_seen[index] && beats_sent[index] == BEATS && expected[index][6:0] == verdict[6:0]) begin
        found = index;
      end
    end
    lane = int'(verdict[8:7]);
    lane_verdicts[lane]++;
    last_progress = cycle;
    if (verdict[63:53] != '0) begin
      bench_error($sformatf("verdict %h has reserved bits set", verdict));
    end
    if (found < 0) begin
      bench_error($sformatf("verdict %h (track %0d seq %0d) matches no segment sent in full",
                            verdict, verdict[4:0], verdict[6:5]));
      return;
    end

    verdict_seen[found] = 1'b1;
    verdict_count++;
    want = expected[found];
    if ((verdict & ~LANE_FIELD) !== want) begin
      bench_error($sformatf("case %0d (track %0d seq %0d lane %0d): errors %0d low_margin %0d burst %0d no_reference %0d first_error %0d, expected %0d %0d %0d %0d %0d",
                            found, verdict[4:0], verdict[6:5], lane,
                            verdict[19:9], verdict[30:20], verdict[41:31], verdict[42], verdict[52:43],
                            want[19:9], want[30:20], want[41:31], want[42], want[52:43]));
    end
  endfunction

  always @(posedge clk) begin
    if (live) begin
      if ($isunknown({smp_ready, ref_ready, vrd_valid})) begin
        bench_error($sformatf("X on a ready or valid output: smp_ready %b ref_ready %b vrd_valid %b",
                              smp_ready, ref_ready, vrd_valid));
      end
      if (vrd_waiting && !(vrd_valid === 1'b1 && vrd_data === vrd_last)) begin
        bench_error($sformatf("verdict %h withdrawn or changed to %h before vrd_ready", vrd_last, vrd_data));
      end
      if (vrd_valid === 1'b1 && vrd_ready) begin
        check_verdict(vrd_data);
      end
    end
    vrd_waiting = live && vrd_valid === 1'b1 && !vrd_ready;
    vrd_last = vrd_data;
    vrd_ready <= live && !pause(3);
  end

  // watchdog
  always @(posedge clk) begin
    if (live && (cycle > CYCLE_LIMIT || cycle - last_progress > STALL_LIMIT)) begin
      $display("BENCH FAIL: watchdog at cycle %0d, %0d of %0d segments opened, %0d references sent, %0d verdicts",
               cycle, next_case, case_count, ref_case, verdict_count);
      $finish;
    end
  end

  initial begin
    #100us;
    $display("BENCH FAIL: watchdog, simulation time ran out at cycle %0d", cycle);
    $finish;
  end

  // AXI master
  // Ports are driven and read a quarter clk period after an aclk edge, away from both edges.
  task automatic aclk_step();
    @(posedge aclk);
    #(period_ns / 4.0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    aclk_step();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
      aclk_step();
    end
    aclk_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1) begin
      aclk_step();
    end
    if (s_axi_bresp !== 2'b00) begin
      bench_error($sformatf("write of %h to %h answered %b", data, address, s_axi_bresp));
    end
    aclk_step();
    s_axi_bready = 1'b0;
    last_progress = cycle;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    aclk_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1) begin
      aclk_step();
    end
    aclk_step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1) begin
      aclk_step();
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00) begin
      bench_error($sformatf("read of %h answered %b", address, s_axi_rresp));
    end
    aclk_step();
    s_axi_rready = 1'b0;
    last_progress = cycle;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value) begin
      bench_error($sformatf("register %h reads %h, expected %h", address, data, value));
    end
  endtask

  // each case's set into the table of its track
  task automatic commit_sets();
    logic [63:0] word;
    for (int index = 0; index < case_count; index++) begin
      for (int w = 0; w < 8; w++) begin
        word = coefficients[8 * index + w];
        axi_write(REG_STAGING + 12'(8 * w), word[31:0]);
        axi_write(REG_STAGING + 12'(8 * w + 4), word[63:32]);
      end
      axi_write(REG_COMMIT, 32'(case_track(index)));
    end
  endtask

  task automatic load_cases();
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "x4/tb/cases";
    end
    $readmemh({folder, "/target.hex"}, header);
    $readmemh({folder, "/target_coef.hex"}, coefficients);
    $readmemh({folder, "/target_segments.hex"}, segments);
    $readmemh({folder, "/target_expect.hex"}, expected);
    case_count = int'(header[0]);
    target_word = header[1][15:0];
    threshold = int'(header[2][6:0]);
    if ($isunknown(header[0]) || case_count < 1 || case_count > MAX_CASES) begin
      $display("BENCH FAIL: %s/target.hex gives %0d cases", folder, case_count);
      $finish;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    smp_valid = 1'b0;
    smp_data = '0;
    smp_track = '0;
    smp_seq = '0;
    smp_first = 1'b0;
    ref_valid = 1'b0;
    ref_data = '0;
    ref_track = '0;
    ref_seq = '0;
    ref_first = 1'b0;
    vrd_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;

    // bench state
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "steady";
    end
    gaps = test_name == "gaps";
    if (!gaps && test_name != "steady") begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 * (seed + 1);
    if (random_state == 0) begin
      random_state = 1;
    end
    cycle = 0;
    last_progress = 0;
    live = 1'b0;
    sending = 1'b0;
    errors = 0;
    verdict_count = 0;
    next_case = 0;
    smp_slot = 0;
    smp_turn = 0;
    ref_case = 0;
    ref_beat = 0;
    vrd_waiting = 1'b0;
    for (int s = 0; s < LANES; s++) begin
      slot_case[s] = -1;
      slot_beat[s] = 0;
      lane_verdicts[s] = 0;
    end
    for (int index = 0; index < MAX_CASES; index++) begin
      beats_sent[index] = 0;
      ref_beats_sent[index] = 0;
      verdict_seen[index] = 1'b0;
    end
    load_cases();

    // power-on reset
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(negedge clk);
    live = 1'b1;
    last_progress = cycle;

    // registers and sets
    expect_register(REG_INFO, {16'h0, 8'h01, 4'h0, 4'(LANES)});
    commit_sets();
    axi_write(REG_TARGET, {16'h0, target_word});
    axi_write(REG_THRESHOLD, 32'(threshold));
    axi_write(REG_CTRL, 32'h1);
    expect_register(REG_TARGET, {16'h0, target_word});
    expect_register(REG_THRESHOLD, 32'(threshold));
    last_progress = cycle;

    // segments
    sending = 1'b1;
    while (verdict_count < case_count) begin
      @(negedge clk);
    end

    // all done and idle
    repeat (100) @(negedge clk);
    expect_register(REG_STATUS, 32'h0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_verdicts[lane] == 0) begin
        bench_error($sformatf("lane %0d gave no verdict", lane));
      end
    end
    $display("test %s seed %0d, target %h threshold %0d: %0d verdicts, lanes %0d %0d %0d %0d, %0d cycles",
             test_name, seed, target_word, threshold, verdict_count,
             lane_verdicts[0], lane_verdicts[1], lane_verdicts[2], lane_verdicts[3], cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
