// The coefficient table is one 256x64 SRAM that holds track t's set in words 8t to 8t + 7. A
// dispatcher load reads a whole set one word per cycle, a commit writes the staging buffer over a
// whole set, and a load that arrives during a copy waits for it, so the two never interleave.
// Debug reads take a single free cycle of the port. Every SRAM input comes from a flip-flop, and
// the read data goes straight out to the dispatcher.
module coef_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         commit_request,
  input  logic [4:0]   commit_track,
  input  logic [511:0] staging,
  output logic         commit_done,
  output logic         copy_busy,

  input  logic         read_request,
  input  logic [8:0]   read_address,
  output logic         read_done,
  output logic [31:0]  read_data,

  output logic         table_ready,
  input  logic         load_start,
  input  logic [4:0]   load_track,
  output logic         load_valid,
  output logic [2:0]   load_index,
  output logic [63:0]  load_data
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_LOAD,
    MODE_COPY
  } mode_t;

  mode_t      mode;
  logic [2:0] word;
  logic [4:0] track;

  // port arbitration, loads first
  logic idle;
  logic load_waiting;
  logic load_begin;
  logic copy_start;
  logic read_start;
  logic read_in_flight;

  assign idle       = mode == MODE_IDLE;
  assign load_begin = idle && (load_start || load_waiting);
  assign copy_start = idle && !load_start && !load_waiting && commit_request && !commit_done && axi_rst_n;
  assign read_start = idle && !load_start && !load_waiting && !copy_start && read_request && !read_done
                      && !read_in_flight && axi_rst_n;

  assign table_ready = idle;
  assign copy_busy   = mode == MODE_COPY;

  // next access
  logic        issue_enable;
  logic        issue_write;
  logic        issue_load;
  logic [2:0]  issue_word;
  logic [7:0]  issue_address;

  always_comb begin
    issue_enable  = 1'b0;
    issue_write   = 1'b0;
    issue_load    = 1'b0;
    issue_word    = word;
    issue_address = {track, word};
    case (mode)
      MODE_IDLE: begin
        issue_word = 3'd0;
        if (load_begin) begin
          issue_enable  = 1'b1;
          issue_load    = 1'b1;
          issue_address = {load_track, 3'd0};
        end else if (copy_start) begin
          issue_enable  = 1'b1;
          issue_write   = 1'b1;
          issue_address = {commit_track, 3'd0};
        end else if (read_start) begin
          issue_enable  = 1'b1;
          issue_address = read_address[8:1];
        end
      end
      MODE_LOAD: begin
        issue_enable = 1'b1;
        issue_load   = 1'b1;
      end
      MODE_COPY: begin
        issue_enable = 1'b1;
        issue_write  = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // operation sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode         <= MODE_IDLE;
      word         <= 3'd0;
      load_waiting <= 1'b0;
    end else begin
      if (load_start && !idle) begin
        load_waiting <= 1'b1;
      end else if (load_begin) begin
        load_waiting <= 1'b0;
      end
      case (mode)
        MODE_IDLE: begin
          word <= 3'd1;
          if (load_begin) begin
            mode <= MODE_LOAD;
          end else if (copy_start) begin
            mode <= MODE_COPY;
          end
        end
        default: begin
          word <= word + 3'd1;
          if (word == 3'd7) begin
            mode <= MODE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load_begin) begin
      track <= load_track;
    end
    if (copy_start) begin
      track <= commit_track;
    end
  end

  // SRAM inputs
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= issue_enable;
      sram_write  <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    sram_address    <= issue_address;
    sram_write_data <= staging[64 * issue_word +: 64];
  end

  sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // read tags, one stage with the SRAM inputs and one with its read data
  logic       issued_load;
  logic       issued_read;
  logic [2:0] issued_word;
  logic       issued_half;
  logic       returned_read;
  logic       returned_half;

  assign read_in_flight = issued_read | returned_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_load   <= 1'b0;
      issued_read   <= 1'b0;
      load_valid    <= 1'b0;
      returned_read <= 1'b0;
    end else begin
      issued_load   <= issue_load;
      issued_read   <= read_start;
      load_valid    <= issued_load;
      returned_read <= issued_read;
    end
  end

  always_ff @(posedge clk) begin
    issued_word   <= issue_word;
    issued_half   <= read_address[0];
    load_index    <= issued_word;
    returned_half <= issued_half;
  end

  assign load_data = sram_read_data;

  // completions, held until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_done <= 1'b0;
      read_done   <= 1'b0;
    end else begin
      if (copy_busy && word == 3'd7 && commit_request) begin
        commit_done <= 1'b1;
      end else if (!commit_request) begin
        commit_done <= 1'b0;
      end
      if (returned_read && read_request) begin
        read_done <= 1'b1;
      end else if (!read_request) begin
        read_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (returned_read) begin
      read_data <= returned_half ? sram_read_data[63:32] : sram_read_data[31:0];
    end
  end

endmodule
