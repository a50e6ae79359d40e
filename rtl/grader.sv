// Grader: two comparison streams per lane (D and T) check each decision against the written bit,
// count errors and low-margin bits and track error runs. A lane's segment looks up its reference
// at seg_start, and each stream then fetches its reference chunks ahead into two buffers, taken
// in decoding order. Runs are joined across block edges through a carry that D passes from block
// 0 up to block 6, and T's block 7 is joined to it when the verdict is formed at seg_done.
// From release 1.1 each lane also keeps the lowest index among its segment's errors.
module grader #(
  parameter int LANES = 4,
  parameter int CHUNK_BITS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2*LANES-1:0]   dec_valid,
  input  logic [2*LANES-1:0]   dec_bit,
  input  logic [2*LANES-1:0]   dec_low,
  input  logic [10*LANES-1:0]  dec_pos_d,
  input  logic [10*LANES-1:0]  dec_pos_t,
  input  logic [LANES-1:0]     seg_start,
  input  logic [5*LANES-1:0]   seg_track,
  input  logic [2*LANES-1:0]   seg_seq,
  input  logic [LANES-1:0]     seg_done,
  output logic [LANES-1:0]     lookup_request,
  output logic [LANES-1:0]     release_request,
  output logic [5*LANES-1:0]   request_track,
  output logic [2*LANES-1:0]   request_seq,
  input  logic [LANES-1:0]     request_grant,
  input  logic [LANES-1:0]     lookup_done,
  input  logic                 lookup_hit,
  output logic                 fetch_valid,
  output logic [4:0]           fetch_track,
  output logic                 fetch_slot,
  output logic [3:0]           fetch_word,
  input  logic [63:0]          fetch_data,
  output logic [LANES-1:0]     verdict_valid,
  output logic [43*LANES-1:0]  verdict_data,
  output logic [10*LANES-1:0]  verdict_first,
  input  logic [LANES-1:0]     verdict_taken
);

  localparam int STREAMS = 2 * LANES;
  localparam int STREAM_BITS = $clog2(STREAMS);
  localparam int CHUNK_SHIFT = $clog2(CHUNK_BITS);
  localparam int INDEX_BITS = 10 - CHUNK_SHIFT;
  localparam int PER_BLOCK = 128 / CHUNK_BITS;
  localparam int WORD_SHIFT = 6 - CHUNK_SHIFT;

  // D takes blocks 0 to 6 and T takes block 7, each block from its top chunk down
  localparam logic [INDEX_BITS-1:0] D_FIRST = '0;
  localparam logic [INDEX_BITS-1:0] D_LAST = INDEX_BITS'(7 * PER_BLOCK - 1);
  localparam logic [INDEX_BITS-1:0] T_FIRST = INDEX_BITS'(7 * PER_BLOCK);
  localparam logic [INDEX_BITS-1:0] T_LAST = INDEX_BITS'(8 * PER_BLOCK - 1);
  localparam logic [INDEX_BITS-1:0] FLIP = INDEX_BITS'(PER_BLOCK - 1);

  // input registers
  logic [STREAMS-1:0] in_valid;
  logic [STREAMS-1:0] in_bit;
  logic [STREAMS-1:0] in_low;
  logic [9:0]         in_pos [STREAMS];
  logic [LANES-1:0]   in_start;
  logic [LANES-1:0]   in_done;
  logic [4:0]         in_track [LANES];
  logic [1:0]         in_seq [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_start <= '0;
      in_done <= '0;
    end else begin
      in_valid <= dec_valid;
      in_start <= seg_start;
      in_done <= seg_done;
    end
  end

  always_ff @(posedge clk) begin
    in_bit <= dec_bit;
    in_low <= dec_low;
    for (int lane = 0; lane < LANES; lane++) begin
      in_pos[2*lane] <= dec_pos_d[10*lane +: 10];
      in_pos[2*lane+1] <= dec_pos_t[10*lane +: 10];
      in_track[lane] <= seg_track[5*lane +: 5];
      in_seq[lane] <= seg_seq[2*lane +: 2];
    end
  end

  // lane state
  logic [LANES-1:0] active;
  logic [LANES-1:0] hit;
  logic [LANES-1:0] start_pending;
  logic [LANES-1:0] holding;
  logic [LANES-1:0] done_compare;
  logic [LANES-1:0] done_count;
  logic [LANES-1:0] closing;
  logic [LANES-1:0] begin_segment;
  logic [LANES-1:0] form;
  logic [4:0]       lane_track [LANES];
  logic [1:0]       lane_seq [LANES];
  logic [4:0]       next_track [LANES];
  logic [1:0]       next_seq [LANES];

  assign form = done_count;
  assign closing = in_done | done_compare | done_count | holding | release_request;
  assign begin_segment = start_pending & ~closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      hit <= '0;
      start_pending <= '0;
      holding <= '0;
      done_compare <= '0;
      done_count <= '0;
      lookup_request <= '0;
      release_request <= '0;
    end else begin
      done_compare <= in_done;
      done_count <= done_compare;
      for (int lane = 0; lane < LANES; lane++) begin
        if (in_start[lane]) begin
          start_pending[lane] <= 1'b1;
        end else if (begin_segment[lane]) begin
          start_pending[lane] <= 1'b0;
        end

        if (begin_segment[lane]) begin
          active[lane] <= 1'b1;
        end else if (form[lane]) begin
          active[lane] <= 1'b0;
        end

        if (begin_segment[lane]) begin
          hit[lane] <= 1'b0;
        end else if (lookup_done[lane]) begin
          hit[lane] <= lookup_hit;
        end

        if (begin_segment[lane]) begin
          lookup_request[lane] <= 1'b1;
        end else if (request_grant[lane]) begin
          lookup_request[lane] <= 1'b0;
        end

        // graded slots are freed once the verdict is formed
        if (form[lane]) begin
          release_request[lane] <= hit[lane];
        end else if (request_grant[lane] & ~lookup_request[lane]) begin
          release_request[lane] <= 1'b0;
        end

        if (form[lane]) begin
          holding[lane] <= 1'b1;
        end else if (verdict_taken[lane]) begin
          holding[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_start[lane]) begin
        next_track[lane] <= in_track[lane];
        next_seq[lane] <= in_seq[lane];
      end
      if (begin_segment[lane]) begin
        lane_track[lane] <= next_track[lane];
        lane_seq[lane] <= next_seq[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_track[5*lane +: 5] = lane_track[lane];
      request_seq[2*lane +: 2] = lane_seq[lane];
    end
  end

  // stream fetch state
  logic [CHUNK_BITS-1:0] chunk_buffer [STREAMS][2];
  logic [INDEX_BITS-1:0] fetch_index [STREAMS];
  logic [STREAMS-1:0]    fetch_on;
  logic [1:0]            free_count [STREAMS];
  logic [STREAMS-1:0]    consume;
  logic [STREAMS-1:0]    issue;
  logic                  pick_valid;
  logic [STREAM_BITS-1:0] pick_stream;
  logic [INDEX_BITS-1:0] pick_chunk;

  always_comb begin
    pick_valid = 1'b0;
    pick_stream = '0;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (fetch_on[stream] & (free_count[stream] != 2'd0)) begin
        pick_valid = 1'b1;
        pick_stream = STREAM_BITS'(stream);
      end
    end
    pick_chunk = fetch_index[pick_stream] ^ FLIP;
    issue = '0;
    issue[pick_stream] = pick_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_on <= '0;
    end else begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (lookup_done[stream/2] & lookup_hit) begin
          fetch_on[stream] <= 1'b1;
        end else if (begin_segment[stream/2] | form[stream/2]) begin
          fetch_on[stream] <= 1'b0;
        end else if (issue[stream] & (fetch_index[stream] == ((stream % 2 == 1) ? T_LAST : D_LAST))) begin
          fetch_on[stream] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (lookup_done[stream/2]) begin
        fetch_index[stream] <= (stream % 2 == 1) ? T_FIRST : D_FIRST;
        free_count[stream] <= 2'd2;
      end else begin
        if (issue[stream]) begin
          fetch_index[stream] <= fetch_index[stream] + 1'b1;
        end
        free_count[stream] <= free_count[stream] + {1'b0, consume[stream]} - {1'b0, issue[stream]};
      end
    end
  end

  // fetch request and its tag through the three-cycle read
  logic                   tag_valid [3];
  logic [STREAM_BITS-1:0] tag_stream [4];
  logic                   tag_chunk [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      for (int stage = 0; stage < 3; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      fetch_valid <= pick_valid;
      tag_valid[0] <= fetch_valid;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    fetch_track <= lane_track[pick_stream / 2];
    fetch_slot <= lane_seq[pick_stream / 2][0];
    fetch_word <= 4'(pick_chunk >> WORD_SHIFT);
    tag_stream[0] <= pick_stream;
    tag_chunk[0] <= pick_chunk[0];
    for (int stage = 1; stage < 4; stage++) begin
      tag_stream[stage] <= tag_stream[stage-1];
      tag_chunk[stage] <= tag_chunk[stage-1];
    end
  end

  // chunk of the returned word
  logic [CHUNK_BITS-1:0] return_chunk;

  if (CHUNK_BITS == 64) begin : g_whole_word
    assign return_chunk = fetch_data;
  end else begin : g_part_word
    logic [WORD_SHIFT-1:0] return_part;
    logic [INDEX_BITS-1:0] chunk_sub [4];
    always_ff @(posedge clk) begin
      chunk_sub[0] <= pick_chunk;
      for (int stage = 1; stage < 4; stage++) begin
        chunk_sub[stage] <= chunk_sub[stage-1];
      end
    end
    assign return_part = chunk_sub[3][WORD_SHIFT-1:0];
    assign return_chunk = fetch_data[CHUNK_BITS*return_part +: CHUNK_BITS];
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      chunk_buffer[tag_stream[3]][tag_chunk[3]] <= return_chunk;
    end
  end

  // comparison
  logic [STREAMS-1:0] compare_use;
  logic [STREAMS-1:0] compare_valid;
  logic [STREAMS-1:0] compare_error;
  logic [STREAMS-1:0] compare_low;
  logic [STREAMS-1:0] compare_top;
  logic [STREAMS-1:0] compare_bottom;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      compare_use[stream] = in_valid[stream] & active[stream/2] & ((in_pos[stream][9:7] == 3'd7) == (stream % 2 == 1));
      consume[stream] = compare_use[stream] & (in_pos[stream][CHUNK_SHIFT-1:0] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= '0;
    end else begin
      compare_valid <= compare_use;
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      compare_error[stream] <= hit[stream/2] & (in_bit[stream] ^ chunk_buffer[stream][in_pos[stream][CHUNK_SHIFT]][in_pos[stream][CHUNK_SHIFT-1:0]]);
      compare_low[stream] <= in_low[stream];
      compare_top[stream] <= in_pos[stream][6:0] == 7'd127;
      compare_bottom[stream] <= in_pos[stream][6:0] == 7'd0;
    end
  end

  // counts and runs
  logic [10:0] error_count [LANES];
  logic [10:0] low_count [LANES];
  logic [7:0]  run [STREAMS];
  logic [7:0]  high_run [STREAMS];
  logic [STREAMS-1:0] high_found;
  logic [7:0]  peak [STREAMS];
  logic [7:0]  run_base [STREAMS];
  logic [7:0]  run_next [STREAMS];
  logic [7:0]  high_next [STREAMS];
  logic [STREAMS-1:0] found_base;

  // block ends of D for the join, and the bottom run of T's block 7
  logic [LANES-1:0] edge_valid;
  logic [LANES-1:0] edge_whole;
  logic [10:0]      edge_joined [LANES];
  logic [7:0]       edge_high [LANES];
  logic [7:0]       tail_low [LANES];
  logic [7:0]       peak_both [LANES];
  logic [10:0]      carry [LANES];
  logic [10:0]      longest [LANES];

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      run_base[stream] = compare_top[stream] ? 8'd0 : run[stream];
      found_base[stream] = compare_top[stream] ? 1'b0 : high_found[stream];
      run_next[stream] = compare_error[stream] ? run_base[stream] + 8'd1 : 8'd0;
      high_next[stream] = (~compare_error[stream] & ~found_base[stream]) ? run_base[stream] : high_run[stream];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (begin_segment[lane]) begin
        error_count[lane] <= '0;
        low_count[lane] <= '0;
        peak[2*lane] <= '0;
        peak[2*lane+1] <= '0;
        tail_low[lane] <= '0;
      end else begin
        error_count[lane] <= error_count[lane]
                           + 11'(compare_valid[2*lane] & compare_error[2*lane])
                           + 11'(compare_valid[2*lane+1] & compare_error[2*lane+1]);
        low_count[lane] <= low_count[lane]
                         + 11'(compare_valid[2*lane] & compare_low[2*lane])
                         + 11'(compare_valid[2*lane+1] & compare_low[2*lane+1]);
        for (int kind = 0; kind < 2; kind++) begin
          if (compare_valid[2*lane+kind] & (run_next[2*lane+kind] > peak[2*lane+kind])) begin
            peak[2*lane+kind] <= run_next[2*lane+kind];
          end
        end
        if (compare_valid[2*lane+1] & compare_bottom[2*lane+1]) begin
          tail_low[lane] <= run_next[2*lane+1];
        end
      end
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (compare_valid[stream]) begin
        run[stream] <= run_next[stream];
        high_run[stream] <= high_next[stream];
        high_found[stream] <= found_base[stream] | ~compare_error[stream];
      end
    end
    // carry holds still within a block, so the join's sum is taken here
    for (int lane = 0; lane < LANES; lane++) begin
      edge_joined[lane] <= carry[lane] + 11'(run_next[2*lane]);
      edge_high[lane] <= high_next[2*lane];
      edge_whole[lane] <= compare_error[2*lane] & ~found_base[2*lane];
      peak_both[lane] <= (peak[2*lane] > peak[2*lane+1]) ? peak[2*lane] : peak[2*lane+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        edge_valid[lane] <= compare_valid[2*lane] & compare_bottom[2*lane];
      end
    end
  end

  // join across block edges, then the verdict's burst
  logic [10:0] carry_next [LANES];
  logic [10:0] tail_joined [LANES];
  logic [10:0] burst_inner [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      carry_next[lane] = carry[lane];
      if (edge_valid[lane]) begin
        carry_next[lane] = edge_whole[lane] ? edge_joined[lane] : 11'(edge_high[lane]);
      end
      burst_inner[lane] = (longest[lane] > 11'(peak_both[lane])) ? longest[lane] : 11'(peak_both[lane]);
    end
  end

  // Block 7 sits on top of block 6, and its bottom run is added to the final carry a cycle
  // ahead of the verdict.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      carry[lane] <= begin_segment[lane] ? 11'd0 : carry_next[lane];
      tail_joined[lane] <= carry_next[lane] + 11'(tail_low[lane]);
      if (begin_segment[lane]) begin
        longest[lane] <= '0;
      end else if (form[lane]) begin
        longest[lane] <= (tail_joined[lane] > burst_inner[lane]) ? tail_joined[lane] : burst_inner[lane];
      end else if (edge_valid[lane] & (edge_joined[lane] > longest[lane])) begin
        longest[lane] <= edge_joined[lane];
      end
    end
  end

  // First error (from release 1.1): the lowest bit index whose decision differs from the
  // reference. The streams grade in decoding order, so the index is a minimum, not the first
  // error graded. D grades blocks 0 to 6 and T block 7, so an error of D lies below one of T
  // in the same cycle, and T's index needs only its low seven bits. The lane's candidate is
  // registered ahead of the comparison with the minimum so far. Its last update lands a cycle
  // after the counts' last one, when the verdict is formed, as the longest run's does.
  logic [9:0]       first_pos_d [LANES];
  logic [6:0]       first_pos_t [LANES];
  logic [LANES-1:0] first_hit;
  logic [9:0]       first_candidate [LANES];
  logic [9:0]       first_error [LANES];
  logic [LANES-1:0] first_found;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_pos_d[lane] <= in_pos[2*lane];
      first_pos_t[lane] <= in_pos[2*lane+1][6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_hit <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        first_hit[lane] <= (compare_valid[2*lane] & compare_error[2*lane])
                         | (compare_valid[2*lane+1] & compare_error[2*lane+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_candidate[lane] <= (compare_valid[2*lane] & compare_error[2*lane])
                             ? first_pos_d[lane] : {3'b111, first_pos_t[lane]};
    end
  end

  // cleared where the counts are, and held with them until the verdict is taken
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (begin_segment[lane]) begin
        first_found[lane] <= 1'b0;
        first_error[lane] <= '0;
      end else if (first_hit[lane] & (~first_found[lane] | (first_candidate[lane] < first_error[lane]))) begin
        first_found[lane] <= 1'b1;
        first_error[lane] <= first_candidate[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      verdict_first[10*lane +: 10] = first_error[lane];
    end
  end

  // verdicts
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      verdict_valid[lane] = holding[lane];
      verdict_data[43*lane +: 43] = {~hit[lane], longest[lane], low_count[lane], error_count[lane],
                                     2'(lane), lane_seq[lane], lane_track[lane]};
    end
  end

endmodule
