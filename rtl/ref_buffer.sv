// Reference buffer: holds the written bits of up to two segments per track in eight banks, with
// one slot per track and seq parity. A beat from the port sits in a one-beat holding register
// while the slot rules decide to write, drop or wait. The grader's lookups, releases and the
// dispatcher's drops are serialized through one control register, and the grader's word fetches
// always win a bank over a port write, so a fetch returns a fixed three cycles later.
module ref_buffer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ref_valid,
  output logic               ref_ready,
  input  logic [63:0]        ref_data,
  input  logic [4:0]         ref_track,
  input  logic [1:0]         ref_seq,
  input  logic               ref_first,
  input  logic               drop_valid,
  input  logic [4:0]         drop_track,
  input  logic [1:0]         drop_seq,
  input  logic [LANES-1:0]   lookup_request,
  input  logic [LANES-1:0]   release_request,
  input  logic [5*LANES-1:0] request_track,
  input  logic [2*LANES-1:0] request_seq,
  output logic [LANES-1:0]   request_grant,
  output logic [LANES-1:0]   lookup_done,
  output logic               lookup_hit,
  input  logic               fetch_valid,
  input  logic [4:0]         fetch_track,
  input  logic               fetch_slot,
  input  logic [3:0]         fetch_word,
  output logic [63:0]        fetch_data
);

  localparam logic [1:0] EMPTY    = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;

  localparam logic [1:0] KIND_DROP    = 2'd0;
  localparam logic [1:0] KIND_RELEASE = 2'd1;
  localparam logic [1:0] KIND_LOOKUP  = 2'd2;

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // slot and track state
  logic [1:0] slot_state [64];
  logic       slot_high  [64];
  logic [3:0] beat_count [32];
  logic       discard_valid [32];
  logic [1:0] discard_seq   [32];

  // holding register
  logic        hold_valid;
  logic [63:0] hold_data;
  logic [4:0]  hold_track;
  logic [1:0]  hold_seq;
  logic        hold_first;

  // control register
  logic                 drop_pending;
  logic [4:0]           drop_pending_track;
  logic [1:0]           drop_pending_seq;
  logic                 control_valid;
  logic [1:0]           control_kind;
  logic [LANE_BITS-1:0] control_lane;
  logic [4:0]           control_track;
  logic [1:0]           control_seq;

  // bank interface
  logic        bank_enable  [8];
  logic        bank_write   [8];
  logic [6:0]  bank_address [8];
  logic [63:0] bank_read    [8];
  logic [2:0]  read_bank_issue;
  logic [2:0]  read_bank_data;

  // port beat rules
  logic [5:0] hold_slot;
  logic [5:0] hold_other;
  logic [1:0] hold_state;
  logic [1:0] hold_other_state;
  logic       hold_discard;
  logic       hold_filling;
  logic       hold_opens;
  logic       hold_waits;
  logic       hold_stall;
  logic       hold_go;
  logic       hold_done;
  logic       port_write;
  logic [3:0] port_beat;
  logic       accept;

  assign accept = ref_valid & ref_ready;

  assign hold_slot = {hold_track, hold_seq[0]};
  assign hold_other = {hold_track, ~hold_seq[0]};
  assign hold_state = slot_state[hold_slot];
  assign hold_other_state = slot_state[hold_other];

  assign hold_discard = discard_valid[hold_track] & (discard_seq[hold_track] == hold_seq);
  assign hold_filling = (hold_state == FILLING) & (slot_high[hold_slot] == hold_seq[1]);
  assign hold_opens = hold_first & (hold_state == EMPTY);
  assign hold_waits = ~hold_discard & ~hold_filling & hold_first & (hold_state != EMPTY);

  // a control action or a fetch on the same track or bank goes first
  assign hold_stall = (control_valid & (control_track == hold_track))
                    | (fetch_valid & (fetch_track[4:2] == hold_track[4:2]));

  assign hold_go = hold_valid & ~hold_stall;
  assign hold_done = hold_go & ~hold_waits;
  assign port_write = hold_go & ~hold_discard & (hold_filling | hold_opens);
  assign port_beat = hold_filling ? beat_count[hold_track] : 4'd0;

  // Ready stays low while the holding register is full, which also keeps its data stable for
  // the bank write in the cycle after the decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      ref_ready <= 1'b0;
    end else begin
      hold_valid <= accept | (hold_valid & ~hold_done);
      ref_ready <= ~(accept | (hold_valid & ~hold_done));
    end
  end

  always_ff @(posedge clk) begin
    if (ref_ready) begin
      hold_data <= ref_data;
      hold_track <= ref_track;
      hold_seq <= ref_seq;
      hold_first <= ref_first;
    end
  end

  // control arbitration: drop, then releases, then lookups
  logic                 pick_valid;
  logic [1:0]           pick_kind;
  logic [LANE_BITS-1:0] pick_lane;
  logic [4:0]           pick_track;
  logic [1:0]           pick_seq;

  always_comb begin
    pick_valid = 1'b0;
    pick_kind = KIND_DROP;
    pick_lane = '0;
    pick_track = drop_pending_track;
    pick_seq = drop_pending_seq;
    request_grant = '0;
    if (drop_pending) begin
      pick_valid = 1'b1;
    end else begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lookup_request[lane]) begin
          pick_valid = 1'b1;
          pick_kind = KIND_LOOKUP;
          pick_lane = LANE_BITS'(lane);
        end
      end
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (release_request[lane]) begin
          pick_valid = 1'b1;
          pick_kind = KIND_RELEASE;
          pick_lane = LANE_BITS'(lane);
        end
      end
      pick_track = request_track[5*pick_lane +: 5];
      pick_seq = request_seq[2*pick_lane +: 2];
      request_grant[pick_lane] = pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      control_valid <= 1'b0;
    end else begin
      drop_pending <= drop_valid;
      control_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    drop_pending_track <= drop_track;
    drop_pending_seq <= drop_seq;
    control_kind <= pick_kind;
    control_lane <= pick_lane;
    control_track <= pick_track;
    control_seq <= pick_seq;
  end

  // control action
  logic [5:0] control_slot;
  logic [5:0] control_other;
  logic [1:0] control_state;
  logic [1:0] control_other_state;
  logic       control_next_high;
  logic       control_holds;
  logic       control_complete;
  logic       control_later;
  logic       control_hit;
  logic       control_free;
  logic       control_discard;

  assign control_slot = {control_track, control_seq[0]};
  assign control_other = {control_track, ~control_seq[0]};
  assign control_state = slot_state[control_slot];
  assign control_other_state = slot_state[control_other];
  assign control_next_high = control_seq[1] ^ control_seq[0];

  assign control_holds = (control_state != EMPTY) & (slot_high[control_slot] == control_seq[1]);
  assign control_complete = (control_state == COMPLETE) & (slot_high[control_slot] == control_seq[1]);

  // A later reference has begun when the other slot holds seq + 1 or this slot is filling
  // seq + 2. A complete slot with seq + 2 is taken as the earlier seq - 2 still being graded.
  assign control_later = ((control_other_state != EMPTY) & (slot_high[control_other] == control_next_high))
                       | ((control_state == FILLING) & (slot_high[control_slot] != control_seq[1]));

  assign control_hit = control_valid & (control_kind == KIND_LOOKUP) & control_complete;
  assign control_free = control_valid & control_holds & ~control_hit;
  assign control_discard = control_valid & (control_kind != KIND_RELEASE) & ~control_holds & ~control_later;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_done <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lookup_done[lane] <= control_valid & (control_kind == KIND_LOOKUP) & (control_lane == LANE_BITS'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_hit <= control_hit;
  end

  // Slot updates. The port and the control register never act on the same track in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 64; slot++) begin
        slot_state[slot] <= EMPTY;
      end
      for (int track = 0; track < 32; track++) begin
        discard_valid[track] <= 1'b0;
      end
    end else begin
      if (hold_go & hold_first & discard_valid[hold_track]) begin
        discard_valid[hold_track] <= 1'b0;
      end
      if (port_write & hold_filling & (beat_count[hold_track] == 4'd15)) begin
        slot_state[hold_slot] <= COMPLETE;
      end
      if (port_write & hold_opens) begin
        slot_state[hold_slot] <= FILLING;
      end
      if (port_write & hold_opens & (hold_other_state == FILLING)) begin
        slot_state[hold_other] <= EMPTY;
      end
      if (control_free) begin
        slot_state[control_slot] <= EMPTY;
      end
      if (control_discard) begin
        discard_valid[control_track] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_write) begin
      beat_count[hold_track] <= port_beat + 4'd1;
    end
    if (port_write & hold_opens) begin
      slot_high[hold_slot] <= hold_seq[1];
    end
    if (control_discard) begin
      discard_seq[control_track] <= control_seq;
    end
  end

  // bank controls, all registered
  logic [6:0] read_address;
  logic [6:0] write_address;

  assign read_address = {fetch_track[1:0], fetch_slot, fetch_word};
  assign write_address = {hold_track[1:0], hold_seq[0], port_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_enable[bank] <= (fetch_valid & (fetch_track[4:2] == 3'(bank))) | (port_write & (hold_track[4:2] == 3'(bank)));
        bank_write[bank] <= port_write & (hold_track[4:2] == 3'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_address[bank] <= (fetch_valid & (fetch_track[4:2] == 3'(bank))) ? read_address : write_address;
    end
    read_bank_issue <= fetch_track[4:2];
    read_bank_data <= read_bank_issue;
    fetch_data <= bank_read[read_bank_data];
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    sram_128x64 u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (hold_data),
      .read_data  (bank_read[bank])
    );
  end

endmodule
