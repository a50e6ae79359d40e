// AXI4-Lite slave and register file on aclk. We serve one transaction at a time. Once a whole
// write (address and data) or a read is waiting, the ready outputs are raised for one cycle, and
// a write goes first. COMMIT and TABLE accesses are handed to the core as request levels and are
// answered when the core's done level comes back, or with SLVERR if the core is reset meanwhile.
module axi_regs #(
  parameter int LANES = 4
) (
  input  logic               aclk,
  input  logic               axi_rst_n,
  input  logic               core_rst_n,

  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [11:0]        s_axi_awaddr,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  output logic [1:0]         s_axi_bresp,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  input  logic [11:0]        s_axi_araddr,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,

  output logic               enable,
  output logic [7:0]         target_g0,
  output logic [7:0]         target_g1,
  output logic [6:0]         threshold,
  output logic [511:0]       staging,
  output logic [4:0]         commit_track,

  output logic               commit_request,
  input  logic               commit_done,
  input  logic               copy_busy,
  output logic               read_request,
  output logic [8:0]         read_address,
  input  logic               read_done,
  input  logic [31:0]        read_data,

  input  logic [LANES-1:0]   lane_busy
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [7:0] VERSION     = 8'd1;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_WRITE_ACCEPT,
    ST_WRITE,
    ST_COMMIT_WAIT,
    ST_READ_ACCEPT,
    ST_READ,
    ST_TABLE_WAIT,
    ST_RESPOND
  } state_t;

  state_t      state;
  logic [11:2] address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  // address decode
  logic sel_info;
  logic sel_ctrl;
  logic sel_status;
  logic sel_target;
  logic sel_threshold;
  logic sel_commit;
  logic sel_staging;
  logic sel_table;
  logic write_mapped;
  logic read_mapped;

  assign sel_info      = address == 10'd0;
  assign sel_ctrl      = address == 10'd1;
  assign sel_status    = address == 10'd2;
  assign sel_target    = address == 10'd3;
  assign sel_threshold = address == 10'd4;
  assign sel_commit    = address == 10'd5;
  assign sel_staging   = address[11:10] == 2'b01 && address[9:6] == 4'd0;
  assign sel_table     = address[11];

  assign write_mapped = sel_ctrl | sel_target | sel_threshold | sel_commit | sel_staging;
  assign read_mapped  = write_mapped | sel_info | sel_status | sel_table;

  // core out of reset and quiet
  logic core_quiet;
  logic commit_write;
  logic staging_write;

  assign core_quiet    = core_rst_n && !copy_busy && !commit_done && !read_done;
  assign commit_write  = state == ST_WRITE && sel_commit && write_strobe[0];
  assign staging_write = state == ST_WRITE && sel_staging;

  // register read value
  logic [31:0] info_value;
  logic [31:0] status_value;
  logic [31:0] staging_value;
  logic [31:0] read_value;

  assign info_value    = {16'd0, VERSION, 4'd0, 4'(LANES)};
  assign status_value  = {20'd0, 4'(lane_busy), 6'd0, commit_request | copy_busy, !core_rst_n};
  assign staging_value = staging[32 * address[5:2] +: 32];

  always_comb begin
    read_value = '0;
    if (sel_info) begin
      read_value = info_value;
    end
    if (sel_ctrl) begin
      read_value = {31'd0, enable};
    end
    if (sel_status) begin
      read_value = status_value;
    end
    if (sel_target) begin
      read_value = {16'd0, target_g1, target_g0};
    end
    if (sel_threshold) begin
      read_value = {25'd0, threshold};
    end
    if (sel_commit) begin
      read_value = {27'd0, commit_track};
    end
    if (sel_staging) begin
      read_value = staging_value;
    end
  end

  // transaction sequence
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      state          <= ST_IDLE;
      s_axi_awready  <= 1'b0;
      s_axi_wready   <= 1'b0;
      s_axi_arready  <= 1'b0;
      s_axi_bvalid   <= 1'b0;
      s_axi_bresp    <= RESP_OKAY;
      s_axi_rvalid   <= 1'b0;
      s_axi_rresp    <= RESP_OKAY;
      commit_request <= 1'b0;
      read_request   <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (core_quiet) begin
            if (s_axi_awvalid && s_axi_wvalid) begin
              state         <= ST_WRITE_ACCEPT;
              s_axi_awready <= 1'b1;
              s_axi_wready  <= 1'b1;
            end else if (!s_axi_awvalid && !s_axi_wvalid && s_axi_arvalid) begin
              state         <= ST_READ_ACCEPT;
              s_axi_arready <= 1'b1;
            end
          end
        end

        ST_WRITE_ACCEPT: begin
          state         <= ST_WRITE;
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
        end

        ST_WRITE: begin
          if (commit_write && core_rst_n) begin
            state          <= ST_COMMIT_WAIT;
            commit_request <= 1'b1;
          end else begin
            state        <= ST_RESPOND;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= (write_mapped && !commit_write) ? RESP_OKAY : RESP_SLVERR;
          end
        end

        ST_COMMIT_WAIT: begin
          if (!core_rst_n || commit_done) begin
            state          <= ST_RESPOND;
            commit_request <= 1'b0;
            s_axi_bvalid   <= 1'b1;
            s_axi_bresp    <= core_rst_n ? RESP_OKAY : RESP_SLVERR;
          end
        end

        ST_READ_ACCEPT: begin
          state         <= ST_READ;
          s_axi_arready <= 1'b0;
        end

        ST_READ: begin
          if (sel_table && core_rst_n) begin
            state        <= ST_TABLE_WAIT;
            read_request <= 1'b1;
          end else begin
            state        <= ST_RESPOND;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= (read_mapped && !sel_table) ? RESP_OKAY : RESP_SLVERR;
          end
        end

        ST_TABLE_WAIT: begin
          if (!core_rst_n || read_done) begin
            state        <= ST_RESPOND;
            read_request <= 1'b0;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= core_rst_n ? RESP_OKAY : RESP_SLVERR;
          end
        end

        ST_RESPOND: begin
          if (s_axi_bvalid && s_axi_bready) begin
            state        <= ST_IDLE;
            s_axi_bvalid <= 1'b0;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            state        <= ST_IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // captured request
  always_ff @(posedge aclk) begin
    if (state == ST_WRITE_ACCEPT) begin
      address      <= s_axi_awaddr[11:2];
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (state == ST_READ_ACCEPT) begin
      address <= s_axi_araddr[11:2];
    end
  end

  assign read_address = address[10:2];

  // registers are word addressed
  logic [3:0] unused_byte_offset;

  assign unused_byte_offset = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // read data
  always_ff @(posedge aclk) begin
    if (state == ST_READ) begin
      s_axi_rdata <= sel_table ? 32'd0 : read_value;
    end
    if (state == ST_TABLE_WAIT) begin
      s_axi_rdata <= core_rst_n ? read_data : 32'd0;
    end
  end

  // control registers
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      enable    <= 1'b0;
      target_g0 <= 8'd0;
      target_g1 <= 8'd0;
      threshold <= 7'd0;
    end else if (state == ST_WRITE) begin
      if (sel_ctrl && write_strobe[0]) begin
        enable <= write_data[0];
      end
      if (sel_target && write_strobe[0]) begin
        target_g0 <= write_data[7:0];
      end
      if (sel_target && write_strobe[1]) begin
        target_g1 <= write_data[15:8];
      end
      if (sel_threshold && write_strobe[0]) begin
        threshold <= write_data[6:0];
      end
    end
  end

  // Staging buffer and commit track keep their contents through aresetn, because a copy that
  // has started reads them until it is finished.
  always_ff @(posedge aclk) begin
    if (axi_rst_n && commit_write && core_rst_n) begin
      commit_track <= write_data[4:0];
    end
    for (int register_index = 0; register_index < 16; register_index++) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (axi_rst_n && staging_write && address[5:2] == 4'(register_index) && write_strobe[byte_index]) begin
          staging[32 * register_index + 8 * byte_index +: 8] <= write_data[8 * byte_index +: 8];
        end
      end
    end
  end

endmodule
