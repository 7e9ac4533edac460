// Symbol words held in an SRAM for a window-dependent number of advances
module cpr_word_delay
  import cpr_pkg::*;
(
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst,
  input  logic                  advance,
  input  logic                  restart,
  input  logic [6:0]            read_lag,
  input  logic [WORD_WIDTH-1:0] write_data,
  output logic [WORD_WIDTH-1:0] read_word
);

  // The SRAM runs on the ungated clock and is enabled on advances only, so
  // its read data holds between advances like the gated registers. The read
  // address trails the write address by read_lag, at least 9, so an entry is
  // never read in the cycle in which it is written.
  logic [6:0] write_address;
  logic [6:0] read_address;
  logic [WORD_WIDTH-1:0] read_data;

  cpr_sram_128x64 u_sram (
    .clk           (clk),
    .read_enable   (advance),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (advance),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // pointers
  always_ff @(posedge gated_clk) begin
    if (rst || restart) begin
      write_address <= '0;
      read_address <= 7'd0 - read_lag;
    end else begin
      write_address <= write_address + 7'd1;
      read_address <= read_address + 7'd1;
    end
  end

  // read register
  always_ff @(posedge gated_clk) begin
    read_word <= read_data;
  end

endmodule
