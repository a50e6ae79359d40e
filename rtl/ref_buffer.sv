// Reference buffer: holds the written bits of up to two segments per track in eight banks, with
// one slot per track and seq parity. A beat from the port sits in a one-beat holding register
// while the slot rules decide to write, drop or wait. The grader's lookups and releases are
// serialized through one control register, which takes the track state ahead of the port for
// that cycle. A lookup without a complete reference sets a discard mark for its seq, which drops
// the late reference until the segment's 121st sample beat has gone to its lane. A sample beat
// of no open segment releases an unread reference with its tag, since that segment was dropped
// or lost to a core reset; the dispatcher reports such a beat only where no reference of its tag
// began after it transferred. A lookup also releases an unread older reference whose segment does
// not wait for its lookup. The grader's word fetches always win a bank over a port write, so a
// fetch returns a fixed three cycles later.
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
  input  logic               sample_event_valid,
  input  logic               sample_event_stray,
  input  logic [4:0]         sample_event_track,
  input  logic [1:0]         sample_event_seq,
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

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // per-track state, one read and one write per cycle, and one write for a sample event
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
  logic        hold_marked;
  logic        hold_strayed;

  // control register
  logic                 control_valid;
  logic                 control_release;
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

  // control arbitration, releases first, then lookups
  logic                 pick_valid;
  logic                 pick_release;
  logic [LANE_BITS-1:0] pick_lane;
  logic [4:0]           pick_track;
  logic [1:0]           pick_seq;
  logic [1:0]           pick_previous;
  logic [1:0]           pick_before;
  logic                 pick_previous_waits;
  logic                 pick_before_waits;

  always_comb begin
    pick_valid = 1'b0;
    pick_release = 1'b0;
    pick_lane = '0;
    request_grant = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lookup_request[lane]) begin
        pick_valid = 1'b1;
        pick_lane = LANE_BITS'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (release_request[lane]) begin
        pick_valid = 1'b1;
        pick_release = 1'b1;
        pick_lane = LANE_BITS'(lane);
      end
    end
    pick_track = request_track[5*pick_lane +: 5];
    pick_seq = request_seq[2*pick_lane +: 2];
    request_grant[pick_lane] = pick_valid;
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

  assign lookup_grant = pick_release ? '0 : request_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_valid <= 1'b0;
    end else begin
      control_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    control_release <= pick_release;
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

  // sample events: a stray beat of no open segment, or a segment's 121st beat sent to its lane
  logic       event_stray;
  logic       event_lapse;
  logic       event_slot;
  logic [1:0] event_state;
  logic       event_high;
  logic       event_frees;
  logic       event_holds;

  assign event_stray = sample_event_valid & sample_event_stray;
  assign event_lapse = sample_event_valid & ~sample_event_stray;
  assign event_slot = sample_event_seq[0];
  assign event_state = slot_state[sample_event_track][event_slot];
  assign event_high = slot_high[sample_event_track][event_slot];
  assign event_frees = event_stray & ((event_state == FILLING) | (event_state == COMPLETE))
                     & (event_high == sample_event_seq[1]);
  // The dispatcher reports no stray beat that transferred after a held first beat of its tag.
  assign event_holds = event_stray & hold_valid & hold_first
                     & (sample_event_track == hold_track) & (sample_event_seq == hold_seq);

  // port beat rules
  logic       held_mark;
  logic       held_late;
  logic       hold_opens;
  logic       hold_waits;
  logic       hold_go;
  logic       hold_done;
  logic       port_write;
  logic [3:0] port_beat;

  // A held first beat is dropped once it has seen the mark of its seq or a stray beat of its tag.
  // A complete slot of the same seq was never looked up. Its segment lies four back, so nothing
  // will read it and the new reference takes the slot.
  assign held_mark = discard[hold_track][hold_seq];
  assign held_late = hold_first & (hold_marked | held_mark | hold_strayed | event_holds);
  assign hold_opens = hold_first & ~held_late & ((state == EMPTY) | ((state == COMPLETE) & same_seq));
  assign hold_waits = hold_first & ~held_late & ~filling_seq & ~hold_opens;

  // a control action or a fetch from the same bank goes first
  assign hold_go = hold_valid & ~control_valid & ~(fetch_valid & (fetch_track[4:2] == hold_track[4:2]));
  assign hold_done = hold_go & ~hold_waits;
  assign port_write = hold_go & ~held_late & (filling_seq | hold_opens);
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

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_marked <= 1'b0;
      hold_strayed <= 1'b0;
    end else begin
      hold_marked <= hold_marked | (hold_valid & held_mark);
      hold_strayed <= hold_strayed | event_holds;
    end
  end

  // control action
  logic control_lookup;
  logic control_hit;
  logic held_same;
  logic own_stale;
  logic own_free;
  logic other_free;

  assign control_lookup = control_valid & ~control_release;
  assign control_hit = control_lookup & (state == COMPLETE) & same_seq;

  // An unread reference of seq - 1 belongs to a segment that opened earlier. Unless that segment
  // still waits for its lookup, nothing will read it and it is released. The other seq in this
  // slot is normally seq + 2, begun early, but with this seq's first beat held behind it it is
  // seq - 2 and is released in the same way.
  assign held_same = hold_valid & hold_first & (hold_track == track) & (hold_seq == seq);
  assign own_stale = own_unread & ~same_seq & held_same & ~control_before_waits;
  assign own_free = control_release ? control_valid & (state == GRADING) & same_seq
                  : control_lookup & ((own_unread & same_seq & ~control_hit) | own_stale);
  assign other_free = control_lookup & other_unread & (other_high == seq_previous[1]) & ~control_previous_waits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_done <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lookup_done[lane] <= control_lookup & (control_lane == LANE_BITS'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_hit <= control_hit;
  end

  // next state of the track under access
  logic       main_write;
  logic [1:0] state_next;
  logic [1:0] other_state_next;
  logic [3:0] marks_next;

  assign main_write = control_valid | hold_go;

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
      // a lookup without its reference drops the late one
      if (control_lookup & ~control_hit) begin
        marks_next[seq] = 1'b1;
      end
    end else begin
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

  // A stray beat frees its tag's slot unless a new first beat takes that slot in the same cycle.
  // The segment's 121st beat ends its mark.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 32; index++) begin
        slot_state[index][0] <= EMPTY;
        slot_state[index][1] <= EMPTY;
        discard[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 32; index++) begin
        for (int side = 0; side < 2; side++) begin
          if (main_write & (track == 5'(index))) begin
            slot_state[index][side] <= (1'(side) == slot) ? state_next : other_state_next;
          end
          if (event_frees & (sample_event_track == 5'(index)) & (event_slot == 1'(side))
              & ~(port_write & hold_opens & (track == 5'(index)) & (slot == 1'(side)))) begin
            slot_state[index][side] <= EMPTY;
          end
        end
        if (control_valid & (track == 5'(index))) begin
          discard[index] <= marks_next;
        end
        if (event_lapse & (sample_event_track == 5'(index))) begin
          discard[index][sample_event_seq] <= 1'b0;
        end
      end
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
