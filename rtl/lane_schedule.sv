// Period schedule of a lane. The issue side starts the periods and picks, sample by sample, which
// block and word each sample will write. Seven cycles after a period starts there, the read side
// starts T on the same period, so that its reads meet the banks in step with the writes that
// leave the ACS nine cycles after issue. D takes its block as soon as T has finished the
// previous period's reads, which is the period start when the lane runs at full rate.
module lane_schedule (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_ready,
  input  logic       sample_first,
  input  logic [4:0] sample_track,
  input  logic [1:0] sample_seq,
  input  logic [6:0] sample_threshold,
  output logic       issue,
  output logic [1:0] issue_bank,
  output logic [6:0] issue_address,
  output logic       trace_read,
  output logic [1:0] trace_bank,
  output logic [6:0] trace_address,
  output logic       decode_read,
  output logic [1:0] decode_bank,
  output logic [6:0] decode_address,
  output logic       trace_start,
  output logic       trace_finals,
  output logic       trace_step,
  output logic [3:0] trace_select,
  output logic       trace_decides,
  output logic [6:0] trace_position,
  output logic       decode_step,
  output logic [3:0] decode_select,
  output logic       decode_handoff,
  output logic [9:0] decode_position,
  output logic       decode_last,
  output logic       threshold_load,
  output logic [6:0] threshold,
  output logic       segment_start,
  output logic [4:0] segment_track,
  output logic [1:0] segment_seq
);

  localparam int READ_DELAY = 7;

  // issue side
  logic       period_on;
  logic [7:0] slot_count;
  logic       block_on;
  logic [7:0] write_count;
  logic [2:0] block_number;
  logic       segment_on;
  logic [1:0] period_number;
  logic       older_block;
  logic [2:0] older_number;
  logic [4:0] open_track;
  logic [1:0] open_seq;
  logic [6:0] open_threshold;

  logic       period_end;
  logic       first_ready;
  logic       start;
  logic       stop;
  logic       opening;
  logic       continuing;
  logic [2:0] issue_block;

  // period handed to the read side
  logic                  pending_trace;
  logic                  pending_decides;
  logic                  pending_decode;
  logic                  pending_starts;
  logic [2:0]            pending_block;
  logic [1:0]            pending_bank;
  logic [4:0]            pending_track;
  logic [1:0]            pending_seq;
  logic [6:0]            pending_threshold;
  logic [READ_DELAY-1:0] start_delay;

  // read side, T and period
  logic       read_on;
  logic [6:0] read_slot;
  logic       read_trace;
  logic       read_decides;
  logic       read_decode;
  logic       read_starts;
  logic [2:0] read_block;
  logic [1:0] read_bank;
  logic [4:0] read_track;
  logic [1:0] read_seq;
  logic [6:0] read_threshold;

  // read side, D
  logic       decode_on;
  logic [6:0] decode_slot;
  logic [2:0] decode_block;
  logic [1:0] decode_bank_reg;

  // macro stage and data stage
  logic       sram_trace;
  logic       sram_decode;
  logic       sram_starts;
  logic       sram_decides;
  logic [6:0] sram_trace_address;
  logic [6:0] sram_decode_address;
  logic [2:0] sram_block;
  logic [3:0] sram_trace_select;
  logic [3:0] sram_decode_select;
  logic       data_trace;
  logic       data_decode;
  logic       data_decides;
  logic [6:0] data_trace_address;
  logic [6:0] data_decode_address;
  logic [2:0] data_block;
  logic [3:0] data_trace_select;
  logic [3:0] data_decode_select;

  // A period ends when its 128 read slots are used and its block, if any, is written. The next
  // one follows at once while a segment is open or waiting, or while T has a block to trace.
  assign period_end  = period_on & slot_count[7] & (~block_on | write_count[7]);
  assign first_ready = sample_ready & sample_first;
  assign start       = (~period_on | period_end) & (segment_on | first_ready | block_on);
  assign stop        = period_end & ~start;

  // A new segment opens at a period start or in a period that has no block yet.
  assign opening    = first_ready & ~segment_on & (start | (period_on & ~block_on));
  assign continuing = start ? segment_on : (block_on & ~write_count[7]);
  assign issue      = sample_ready & (continuing | opening);

  // where the issued sample goes
  assign issue_bank    = start ? period_number + 2'd1 : period_number;
  assign issue_address = start ? 7'd0 : write_count[6:0];
  assign issue_block   = (start & segment_on) ? block_number + 3'd1 : (opening ? 3'd0 : block_number);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_on     <= 1'b0;
      slot_count    <= '0;
      block_on      <= 1'b0;
      write_count   <= '0;
      block_number  <= '0;
      segment_on    <= 1'b0;
      period_number <= '0;
      older_block   <= 1'b0;
    end else begin
      if (start) begin
        period_on     <= 1'b1;
        slot_count    <= 8'd1;
        period_number <= period_number + 2'd1;
        block_on      <= segment_on | first_ready;
        block_number  <= issue_block;
        write_count   <= {7'd0, issue};
        older_block   <= block_on;
        older_number  <= block_number;
      end else if (stop) begin
        period_on   <= 1'b0;
        older_block <= 1'b0;
      end else if (period_on) begin
        if (!slot_count[7]) begin
          slot_count <= slot_count + 8'd1;
        end
        if (opening) begin
          block_on     <= 1'b1;
          block_number <= 3'd0;
        end
        if (issue) begin
          write_count <= write_count + 8'd1;
        end
      end
      if (opening) begin
        segment_on <= 1'b1;
      end else if (issue && issue_block == 3'd7 && issue_address == 7'd127) begin
        segment_on <= 1'b0;
      end
    end
  end

  // tag and threshold of the open segment
  always_ff @(posedge clk) begin
    if (opening) begin
      open_track     <= sample_track;
      open_seq       <= sample_seq;
      open_threshold <= sample_threshold;
    end
  end

  // At the start of period p, T gets block p - 1 and D, for its next turn, block p - 2. D never
  // takes a segment's last block, which T decodes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay     <= '0;
      pending_trace   <= 1'b0;
      pending_decides <= 1'b0;
      pending_decode  <= 1'b0;
      pending_starts  <= 1'b0;
    end else begin
      start_delay <= {start_delay[READ_DELAY-2:0], start};
      if (start) begin
        pending_trace   <= block_on;
        pending_decides <= block_on & (block_number == 3'd7);
        pending_decode  <= older_block & (older_number != 3'd7);
        pending_starts  <= segment_on & (block_number == 3'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_block     <= older_number;
      pending_bank      <= period_number + 2'd1;
      pending_track     <= open_track;
      pending_seq       <= open_seq;
      pending_threshold <= open_threshold;
    end
  end

  // T reads bank p - 1, words 127 down to 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_on      <= 1'b0;
      read_slot    <= '0;
      read_trace   <= 1'b0;
      read_decides <= 1'b0;
      read_decode  <= 1'b0;
      read_starts  <= 1'b0;
    end else if (start_delay[READ_DELAY-1]) begin
      read_on      <= 1'b1;
      read_slot    <= '0;
      read_trace   <= pending_trace;
      read_decides <= pending_decides;
      read_decode  <= pending_decode;
      read_starts  <= pending_starts;
    end else if (read_on) begin
      read_slot <= read_slot + 7'd1;
      if (read_slot == 7'd127) begin
        read_on <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_delay[READ_DELAY-1]) begin
      read_block     <= pending_block;
      read_bank      <= pending_bank;
      read_track     <= pending_track;
      read_seq       <= pending_seq;
      read_threshold <= pending_threshold;
    end
  end

  // D follows T's last read of period p with block p - 2, in bank p - 2. That bank waits in
  // period p, so D may run ahead when the period is held open by a block still being written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_on   <= 1'b0;
      decode_slot <= '0;
    end else if (read_on && read_slot == 7'd127 && read_decode) begin
      decode_on   <= 1'b1;
      decode_slot <= '0;
    end else if (decode_on) begin
      decode_slot <= decode_slot + 7'd1;
      if (decode_slot == 7'd127) begin
        decode_on <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_on && read_slot == 7'd127) begin
      decode_block    <= read_block;
      decode_bank_reg <= read_bank + 2'd2;
    end
  end

  assign trace_read     = read_on & read_trace;
  assign trace_bank     = read_bank - 2'd1;
  assign trace_address  = ~read_slot;
  assign decode_read    = decode_on;
  assign decode_bank    = decode_bank_reg;
  assign decode_address = ~decode_slot;

  // macro stage and data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_trace  <= 1'b0;
      sram_decode <= 1'b0;
      sram_starts <= 1'b0;
      data_trace  <= 1'b0;
      data_decode <= 1'b0;
    end else begin
      sram_trace  <= trace_read;
      sram_decode <= decode_read;
      sram_starts <= read_on & read_starts;
      data_trace  <= sram_trace;
      data_decode <= sram_decode;
    end
  end

  always_ff @(posedge clk) begin
    sram_trace_address  <= trace_address;
    sram_decode_address <= decode_address;
    sram_decides        <= read_decides;
    sram_block          <= decode_block;
    sram_trace_select   <= 4'b0001 << trace_bank;
    sram_decode_select  <= 4'b0001 << decode_bank;
    data_trace_address  <= sram_trace_address;
    data_decode_address <= sram_decode_address;
    data_decides        <= sram_decides;
    data_block          <= sram_block;
    data_trace_select   <= sram_trace_select;
    data_decode_select  <= sram_decode_select;
  end

  // pointer controls
  assign trace_start     = sram_trace & (sram_trace_address == 7'd127);
  assign trace_finals    = sram_decides;
  assign trace_step      = data_trace;
  assign trace_select    = data_trace_select;
  assign trace_decides   = data_trace & data_decides;
  assign trace_position  = data_trace_address;
  assign decode_step     = data_decode;
  assign decode_select   = data_decode_select;
  assign decode_handoff  = data_trace & (data_trace_address == 7'd0);
  assign decode_position = {data_block, data_decode_address};
  assign decode_last     = data_decode & (data_block == 3'd6) & (data_decode_address == 7'd0);

  // The new threshold takes effect with the first step of the period that writes block 2. The
  // tag goes out a few slots later, after the previous segment's last decision has left.
  assign threshold_load = sram_starts & (sram_trace_address == 7'd127);
  assign threshold      = read_threshold;
  assign segment_start  = sram_starts & (sram_trace_address == 7'd124);
  assign segment_track  = read_track;
  assign segment_seq    = read_seq;

endmodule
