// Four survivor banks of 128 words, every macro input straight from a register
module survivor_banks (
  input  logic            clk,
  input  logic            datapath_clk,
  input  logic            rst_n,
  input  logic            write,
  input  logic [1:0]      write_bank,
  input  logic [6:0]      write_address,
  input  logic [63:0]     write_word,
  input  logic            trace_read,
  input  logic [1:0]      trace_bank,
  input  logic [6:0]      trace_address,
  input  logic            decode_read,
  input  logic [1:0]      decode_bank,
  input  logic [6:0]      decode_address,
  output logic [3:0][63:0] read_data
);

  logic [63:0] data_reg;

  always_ff @(posedge datapath_clk) begin
    data_reg <= write_word;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       write_here;
    logic       trace_here;
    logic       decode_here;
    logic       enable_reg;
    logic       write_reg;
    logic [6:0] address_reg;

    // at most one agent per bank and cycle
    assign write_here  = write & (write_bank == bank);
    assign trace_here  = trace_read & (trace_bank == bank);
    assign decode_here = decode_read & (decode_bank == bank);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_reg <= 1'b0;
        write_reg  <= 1'b0;
      end else begin
        enable_reg <= write_here | trace_here | decode_here;
        write_reg  <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        address_reg <= write_address;
      end else if (trace_here) begin
        address_reg <= trace_address;
      end else if (decode_here) begin
        address_reg <= decode_address;
      end
    end

    sram_128x64 u_sram (
      .clk        (clk),
      .enable     (enable_reg),
      .write      (write_reg),
      .address    (address_reg),
      .write_data (data_reg),
      .read_data  (read_data[bank])
    );
  end

endmodule
