// The dispatcher binds each new segment to a free lane and drives the feed bus. A beat from the
// sample port waits in the holding register until it can be sent to its lane, dropped, or has
// opened a segment. An opening sends the lane its eight coefficient words and the snapshot word
// before the opening beat itself, and sample beats only go out against the lane's credits.
module dispatcher #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               axi_rst_n,

  input  logic               smp_valid,
  output logic               smp_ready,
  input  logic [63:0]        smp_data,
  input  logic [4:0]         smp_track,
  input  logic [1:0]         smp_seq,
  input  logic               smp_first,

  // first beat of a reference taken at the reference port this cycle, and its tag
  input  logic               ref_begin,
  input  logic [4:0]         ref_begin_track,
  input  logic [1:0]         ref_begin_seq,

  input  logic               enable,
  input  logic [7:0]         target_g0,
  input  logic [7:0]         target_g1,
  input  logic [6:0]         threshold,

  input  logic               table_ready,
  output logic               load_start,
  output logic [4:0]         load_track,
  input  logic               load_valid,
  input  logic [2:0]         load_index,
  input  logic [63:0]        load_data,

  // feed bus, a valid bit per lane and one word for each side
  output logic [LANES-1:0]   feed_valid,
  output logic [69:0]        west_word,
  output logic [69:0]        east_word,
  input  logic [LANES-1:0]   feed_credit,

  input  logic               can_reserve,
  output logic               reserve,
  output logic [LANES-1:0]   open_lane,
  output logic               sample_event_valid,
  output logic               sample_event_stray,
  output logic [4:0]         sample_event_track,
  output logic [1:0]         sample_event_seq,
  output logic [4:0]         opening_track,
  output logic [1:0]         opening_seq,

  input  logic [LANES-1:0]   lane_busy,
  output logic [LANES-1:0]   lane_status
);

  localparam logic [1:0] KIND_COEFFICIENT = 2'd0;
  localparam logic [1:0] KIND_SNAPSHOT    = 2'd1;
  localparam logic [1:0] KIND_SAMPLE      = 2'd2;

  // Holding register and the entry behind it, as a two-entry buffer. The read pointer selects
  // the held beat, so that the wide data enables do not wait for the dispatch decision.
  logic [1:0]  buffer_valid;
  logic [63:0] buffer_data  [2];
  logic [4:0]  buffer_track [2];
  logic [1:0]  buffer_seq   [2];
  logic        buffer_first [2];
  logic        buffer_behind [2];
  logic        read_pointer;
  logic        write_pointer;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic [4:0]  hold_track;
  logic [1:0]  hold_seq;
  logic        hold_first;
  logic        hold_behind;

  assign hold_valid = buffer_valid[read_pointer];
  assign hold_data  = buffer_data[read_pointer];
  assign hold_track = buffer_track[read_pointer];
  assign hold_seq   = buffer_seq[read_pointer];
  assign hold_first = buffer_first[read_pointer];
  assign hold_behind = buffer_behind[read_pointer];

  // lane table
  logic [LANES-1:0] entry_valid;
  logic [LANES-1:0] entry_loading;
  logic [4:0]       entry_track [LANES];
  logic [1:0]       entry_seq   [LANES];
  logic [6:0]       entry_count [LANES];
  logic [1:0]       credit      [LANES];

  // set transfer in progress
  logic       loading;
  logic [1:0] load_lane;
  logic       snapshot_due;
  logic [4:0] snapshot_track;
  logic [1:0] snapshot_seq;
  logic [7:0] snapshot_g0;
  logic [7:0] snapshot_g1;
  logic [6:0] snapshot_threshold;

  // lookup
  logic [LANES-1:0] match;
  logic             matched;
  logic [1:0]       match_lane;
  logic             match_credit;
  logic             match_loading;
  logic             match_fresh;
  logic             match_lapse;
  logic             any_free;
  logic [1:0]       free_lane;

  always_comb begin
    match         = '0;
    match_lane    = 2'd0;
    match_credit  = 1'b0;
    match_loading = 1'b0;
    match_fresh   = 1'b0;
    match_lapse   = 1'b0;
    any_free      = 1'b0;
    free_lane     = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      match[lane] = entry_valid[lane] && entry_track[lane] == hold_track && entry_seq[lane] == hold_seq;
      if (match[lane]) begin
        match_lane    = 2'(lane);
        match_credit  = credit[lane] != 2'd0;
        match_loading = entry_loading[lane];
        match_fresh   = entry_count[lane] == 7'd0;
        match_lapse   = entry_count[lane] == 7'd120;
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (!entry_valid[lane]) begin
        any_free  = 1'b1;
        free_lane = 2'(lane);
      end
    end
  end

  assign matched = |match;

  // what happens to the held beat
  logic bus_busy;
  logic opening_enabled;
  logic send_beat;
  logic drop_unmatched;
  logic drop_disabled;
  logic open_segment;
  logic hold_consumed;
  logic hold_waits;

  assign bus_busy        = load_valid | snapshot_due;
  assign opening_enabled = enable & axi_rst_n;

  assign send_beat      = hold_valid && matched && match_credit && !match_loading && !bus_busy;
  assign drop_unmatched = hold_valid && !matched && !hold_first;
  assign drop_disabled  = hold_valid && !matched && hold_first && !opening_enabled;
  assign open_segment   = hold_valid && !matched && hold_first && opening_enabled && any_free && can_reserve
                          && table_ready && !loading;

  assign hold_consumed = send_beat | drop_unmatched | drop_disabled;
  assign hold_waits    = hold_valid & !hold_consumed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_start <= 1'b0;
    end else begin
      load_start <= open_segment;
    end
  end

  always_ff @(posedge clk) begin
    if (open_segment) begin
      load_track <= hold_track;
    end
  end

  // sample port
  logic accept;

  assign accept = smp_valid & smp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_ready     <= 1'b0;
      buffer_valid  <= 2'b00;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      smp_ready <= !hold_waits;
      if (hold_consumed) begin
        buffer_valid[read_pointer] <= 1'b0;
        read_pointer               <= !read_pointer;
      end
      if (accept) begin
        buffer_valid[write_pointer] <= 1'b1;
        write_pointer               <= !write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (accept && write_pointer == 1'(entry)) begin
        buffer_data[entry]  <= smp_data;
        buffer_track[entry] <= smp_track;
        buffer_seq[entry]   <= smp_seq;
        buffer_first[entry] <= smp_first;
      end
    end
  end

  // A beat is behind a reference of its tag when that reference's first beat transferred in the
  // same cycle as the beat or while the beat waited here. Such a reference belongs to a later
  // segment than the beat's, so a report of the beat must not touch it.
  logic accept_behind;
  logic hold_now_behind;
  logic entry_now_behind [2];

  assign accept_behind   = ref_begin && ref_begin_track == smp_track && ref_begin_seq == smp_seq;
  assign hold_now_behind = hold_behind | (ref_begin && ref_begin_track == hold_track && ref_begin_seq == hold_seq);

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      entry_now_behind[entry] = ref_begin && ref_begin_track == buffer_track[entry]
                                && ref_begin_seq == buffer_seq[entry];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (accept && write_pointer == 1'(entry)) begin
        buffer_behind[entry] <= accept_behind;
      end else if (entry_now_behind[entry]) begin
        buffer_behind[entry] <= 1'b1;
      end
    end
  end

  // lane table and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_loading <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        entry_count[lane] <= 7'd0;
        credit[lane]      <= 2'd2;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (send_beat && match_lane == 2'(lane)) begin
          credit[lane] <= credit[lane] - 2'd1 + {1'b0, feed_credit[lane]};
          entry_count[lane] <= entry_count[lane] + 7'd1;
          if (entry_count[lane] == 7'd127) begin
            entry_valid[lane] <= 1'b0;
          end
        end else begin
          credit[lane] <= credit[lane] + {1'b0, feed_credit[lane]};
        end
        if (open_segment && free_lane == 2'(lane)) begin
          entry_valid[lane]   <= 1'b1;
          entry_loading[lane] <= 1'b1;
          entry_count[lane]   <= 7'd0;
        end
        if (snapshot_due && load_lane == 2'(lane)) begin
          entry_loading[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (open_segment && free_lane == 2'(lane)) begin
        entry_track[lane] <= hold_track;
        entry_seq[lane]   <= hold_seq;
      end
    end
  end

  // set transfer, eight table words and then the snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading      <= 1'b0;
      snapshot_due <= 1'b0;
    end else begin
      if (open_segment) begin
        loading <= 1'b1;
      end else if (snapshot_due) begin
        loading <= 1'b0;
      end
      snapshot_due <= load_valid && load_index == 3'd7;
    end
  end

  // We sample target and threshold when the segment opens, so an aresetn during the transfer
  // cannot give the lane a cleared snapshot.
  always_ff @(posedge clk) begin
    if (open_segment) begin
      load_lane          <= free_lane;
      snapshot_track     <= hold_track;
      snapshot_seq       <= hold_seq;
      snapshot_g0        <= target_g0;
      snapshot_g1        <= target_g1;
      snapshot_threshold <= threshold;
    end
  end

  // word for the bus this cycle
  logic        word_go;
  logic [1:0]  word_lane;
  logic [69:0] word;
  logic [63:0] snapshot_word;

  assign snapshot_word = {25'd0, snapshot_threshold, snapshot_g1, snapshot_g0, 6'd0, snapshot_seq, 3'd0,
                          snapshot_track};

  always_comb begin
    word_go   = 1'b0;
    word_lane = load_lane;
    word      = {KIND_SAMPLE, 3'd0, match_fresh, hold_data};
    if (load_valid) begin
      word_go = 1'b1;
      word    = {KIND_COEFFICIENT, load_index, 1'b0, load_data};
    end else if (snapshot_due) begin
      word_go = 1'b1;
      word    = {KIND_SNAPSHOT, 3'd0, 1'b0, snapshot_word};
    end else if (send_beat) begin
      word_go   = 1'b1;
      word_lane = match_lane;
    end
  end

  // bus output registers
  // We let a word register also load a held beat that ends up waiting. Its valid bit stays low,
  // and this keeps the lookup out of the enable of 70 flops.
  logic west_load;
  logic east_load;

  always_comb begin
    if (load_valid || snapshot_due) begin
      west_load = !load_lane[1];
      east_load = load_lane[1];
    end else begin
      west_load = 1'b0;
      east_load = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < 2) begin
          west_load = west_load | match[lane];
        end else begin
          east_load = east_load | match[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        feed_valid[lane] <= word_go && word_lane == 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (west_load) begin
      west_word <= word;
    end
    if (east_load) begin
      east_word <= word;
    end
  end

  // grading unit notices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve    <= 1'b0;
      open_lane  <= '0;
    end else begin
      reserve    <= open_segment;
      for (int lane = 0; lane < LANES; lane++) begin
        open_lane[lane] <= open_segment && free_lane == 2'(lane);
      end
    end
  end

  // tag of the last segment opened
  always_ff @(posedge clk) begin
    if (open_segment) begin
      opening_track <= hold_track;
      opening_seq   <= hold_seq;
    end
  end

  // Reference buffer notices: a beat of no open segment dropped, whose segment was dropped at its
  // opening or lost to a core reset, or a segment's 121st beat sent to its lane. A dropped beat
  // behind a reference of its tag is not reported, since that reference is of a later segment,
  // and so the buffer acts only on references that began before the beat transferred.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_event_valid <= 1'b0;
    end else begin
      sample_event_valid <= (drop_unmatched & ~hold_now_behind) | (send_beat & match_lapse);
    end
  end

  always_ff @(posedge clk) begin
    sample_event_stray <= drop_unmatched;
    sample_event_track <= hold_track;
    sample_event_seq   <= hold_seq;
  end

  // lane activity for STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_status <= '0;
    end else begin
      lane_status <= lane_busy | entry_valid;
    end
  end

endmodule
