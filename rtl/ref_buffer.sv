// Reference buffer: holds the written bits of up to two segments per track in eight banks, with
// one slot per track and seq parity. A beat from the port sits in a one-beat holding register
// while the slot rules decide to write, drop or wait. The grader's lookups and releases and the
// dispatcher's dropped openings are serialized through one control register, which takes the track
// state ahead of the port for that cycle. Each track keeps a discard mark per seq for references
// that missed their lookup, and a lookup or drop releases an unread older reference whose segment
// is not waiting for its lookup. The grader's word fetches always win a bank over a port write, so
// a fetch returns a fixed three cycles later.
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
  input  logic [4:0]         opening_track,
  input  logic [1:0]         opening_seq,
  input  logic [LANES-1:0]   open_lane,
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
  localparam logic [1:0] GRADING  = 2'd3;

  localparam logic [1:0] KIND_DROP    = 2'd0;
  localparam logic [1:0] KIND_RELEASE = 2'd1;
  localparam logic [1:0] KIND_LOOKUP  = 2'd2;

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // per-track state, one read and one write per cycle
  logic [1:0] slot_state [32][2];
  logic       slot_high  [32][2];
  logic [3:0] beat_count [32];
  logic [3:0] discard    [32];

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
  logic                 control_previous_waits;
  logic                 control_before_waits;

  // bank interface
  logic        bank_enable  [8];
  logic        bank_write   [8];
  logic [6:0]  bank_address [8];
  logic [63:0] bank_read    [8];
  logic [2:0]  read_bank_issue;
  logic [2:0]  read_bank_data;

  logic accept;

  assign accept = ref_valid & ref_ready;

  // segments opened and not yet looked up
  logic [LANES-1:0] awaiting;
  logic [4:0]       awaiting_track [LANES];
  logic [1:0]       awaiting_seq   [LANES];
  logic [LANES-1:0] lookup_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting <= '0;
    end else begin
      awaiting <= (awaiting & ~lookup_grant) | open_lane;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (open_lane[lane]) begin
        awaiting_track[lane] <= opening_track;
        awaiting_seq[lane] <= opening_seq;
      end
    end
  end

  // segments in grading, and which lanes' segments opened before each lane's
  logic [LANES-1:0] graded;
  logic [LANES-1:0] opened_before [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        opened_before[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (open_lane[lane]) begin
          opened_before[lane] <= ~(LANES'(1) << lane);
        end else begin
          opened_before[lane] <= opened_before[lane] & ~open_lane;
        end
      end
    end
  end

  // control arbitration, drops first, then releases, then lookups
  logic                 pick_valid;
  logic [1:0]           pick_kind;
  logic [LANE_BITS-1:0] pick_lane;
  logic [4:0]           pick_track;
  logic [1:0]           pick_seq;
  logic [1:0]           pick_previous;
  logic [1:0]           pick_before;
  logic                 pick_previous_waits;
  logic                 pick_before_waits;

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

  // open segments of seq - 1 and seq - 2 of the track that still wait for their lookup
  assign pick_previous = pick_seq - 2'd1;
  assign pick_before = pick_seq - 2'd2;

  always_comb begin
    pick_previous_waits = 1'b0;
    pick_before_waits = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (awaiting[lane] & (awaiting_track[lane] == pick_track)) begin
        pick_previous_waits |= awaiting_seq[lane] == pick_previous;
        pick_before_waits |= awaiting_seq[lane] == pick_before;
      end
    end
  end

  assign lookup_grant = (pick_kind == KIND_LOOKUP) ? request_grant : '0;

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
    drop_pending_track <= opening_track;
    drop_pending_seq <= opening_seq;
    control_kind <= pick_kind;
    control_lane <= pick_lane;
    control_track <= pick_track;
    control_seq <= pick_seq;
    control_previous_waits <= pick_previous_waits;
    control_before_waits <= pick_before_waits;
  end

  // the track under access: the control action if any, else the held beat
  logic [4:0] track;
  logic [1:0] seq;
  logic       slot;
  logic [1:0] state;
  logic [1:0] other_state;
  logic       high;
  logic       other_high;
  logic [3:0] count;
  logic [3:0] marks;
  logic       own_unread;
  logic       other_unread;
  logic       same_seq;
  logic       filling_seq;
  logic [1:0] seq_previous;
  logic [1:0] seq_before;
  logic [1:0] seq_next;

  assign track = control_valid ? control_track : hold_track;
  assign seq = control_valid ? control_seq : hold_seq;
  assign slot = seq[0];
  assign state = slot_state[track][slot];
  assign other_state = slot_state[track][~slot];
  assign high = slot_high[track][slot];
  assign other_high = slot_high[track][~slot];
  assign count = beat_count[track];
  assign marks = discard[track];
  assign own_unread = (state == FILLING) | (state == COMPLETE);
  assign other_unread = (other_state == FILLING) | (other_state == COMPLETE);
  assign same_seq = high == seq[1];
  assign filling_seq = (state == FILLING) & same_seq;
  assign seq_previous = seq - 2'd1;
  assign seq_before = seq - 2'd2;
  assign seq_next = seq + 2'd1;

  // port beat rules
  logic       marked;
  logic       hold_opens;
  logic       hold_waits;
  logic       hold_go;
  logic       hold_done;
  logic       port_write;
  logic [3:0] port_beat;

  // A complete slot of the same seq was never looked up. Its segment lies four back, so nothing
  // will read it and the new reference takes the slot.
  assign marked = hold_first & marks[hold_seq];
  assign hold_opens = hold_first & ~marked & ((state == EMPTY) | ((state == COMPLETE) & same_seq));
  assign hold_waits = hold_first & ~marked & ~filling_seq & ~hold_opens;

  // a control action or a fetch from the same bank goes first
  assign hold_go = hold_valid & ~control_valid & ~(fetch_valid & (fetch_track[4:2] == hold_track[4:2]));
  assign hold_done = hold_go & ~hold_waits;
  assign port_write = hold_go & ~marked & (filling_seq | hold_opens);
  assign port_beat = filling_seq ? count : 4'd0;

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

  // control action
  logic control_release;
  logic control_hit;
  logic held_same;
  logic own_stale;
  logic own_free;
  logic other_free;
  logic later_begun;
  logic control_mark;

  // A lane that opened after this lookup's segment and graded seq + 1 of the track shows that
  // the reference of seq + 1 has come. The same tag in grading for a lane that opened before
  // belongs to seq - 3.
  logic younger_graded;

  always_comb begin
    younger_graded = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (graded[lane] & ~opened_before[control_lane][lane] & (LANE_BITS'(lane) != control_lane)
          & (request_track[5*lane +: 5] == control_track) & (request_seq[2*lane +: 2] == seq_next)) begin
        younger_graded = control_kind == KIND_LOOKUP;
      end
    end
  end

  assign control_release = control_valid & (control_kind == KIND_RELEASE);
  assign control_hit = control_valid & (control_kind == KIND_LOOKUP) & (state == COMPLETE) & same_seq;

  // An unread reference of seq - 1 belongs to a segment that opened earlier. Unless that segment
  // still waits for its lookup, it was lost (to a core reset, say) and is released. The other seq
  // in this slot is normally seq + 2, begun early, but with this seq's first beat held behind it
  // it is seq - 2 and is released in the same way.
  assign held_same = hold_valid & hold_first & (hold_track == track) & (hold_seq == seq);
  assign own_stale = own_unread & ~same_seq & held_same & ~control_before_waits;
  assign own_free = control_release ? ((state == GRADING) & same_seq)
                  : control_valid & ((own_unread & same_seq & ~control_hit) | own_stale);
  assign other_free = control_valid & ~control_release & other_unread & (other_high == seq_previous[1])
                    & ~control_previous_waits;

  // no mark once a later reference of the track has begun, because this one will never come
  assign later_begun = (other_unread & (other_high == seq_next[1])) | (own_unread & ~same_seq & ~own_stale)
                     | younger_graded;
  assign control_mark = control_valid & ~control_release & ~(own_unread & same_seq) & ~later_begun;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      graded <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (control_valid & (control_lane == LANE_BITS'(lane))) begin
          if (control_hit) begin
            graded[lane] <= 1'b1;
          end
          if (control_release) begin
            graded[lane] <= 1'b0;
          end
        end
      end
    end
  end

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

  // next state of the track under access
  logic [1:0] state_next;
  logic [1:0] other_state_next;
  logic [3:0] marks_next;

  always_comb begin
    state_next = state;
    other_state_next = other_state;
    marks_next = marks;
    if (control_valid) begin
      if (control_hit) begin
        state_next = GRADING;
      end
      if (own_free) begin
        state_next = EMPTY;
      end
      if (other_free) begin
        other_state_next = EMPTY;
      end
      // A late reference is recognised for two segments. After that its mark would drop the
      // reference four segments on.
      if (~control_release) begin
        marks_next[seq_before] = 1'b0;
      end
      if (control_mark) begin
        marks_next[seq] = 1'b1;
      end
    end else begin
      // references of a track come in order, so the two before a new one will never come
      if (hold_done & hold_first) begin
        marks_next[seq] = 1'b0;
        marks_next[seq_previous] = 1'b0;
        marks_next[seq_before] = 1'b0;
      end
      if (port_write & filling_seq & (count == 4'd15)) begin
        state_next = COMPLETE;
      end
      if (port_write & hold_opens) begin
        state_next = FILLING;
      end
      // only one reference of a track fills at a time, so a new one abandons the other slot
      if (port_write & hold_opens & (other_state == FILLING)) begin
        other_state_next = EMPTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 32; index++) begin
        slot_state[index][0] <= EMPTY;
        slot_state[index][1] <= EMPTY;
        discard[index] <= '0;
      end
    end else if (control_valid | hold_go) begin
      slot_state[track][slot] <= state_next;
      slot_state[track][~slot] <= other_state_next;
      discard[track] <= marks_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_write) begin
      beat_count[track] <= port_beat + 4'd1;
    end
    if (port_write & hold_opens) begin
      slot_high[track][slot] <= seq[1];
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
