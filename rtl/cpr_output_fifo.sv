// Output FIFO of 8 words, written on advances and read on the ungated clock
module cpr_output_fifo
  import cpr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  write,
  input  logic [WORD_WIDTH-1:0] write_data,
  output logic                  out_valid,
  output logic [WORD_WIDTH-1:0] out_data,
  input  logic                  out_ready,
  output logic                  out_afull
);

  localparam int DEPTH = 8;

  logic [WORD_WIDTH-1:0] entry [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [3:0] count_next;
  logic not_empty;
  logic read;

  // The valid output is masked while the reset is applied, so no word is
  // handed over in the cycle before the FIFO state clears.
  assign out_valid = not_empty & ~rst;
  assign read = out_valid & out_ready;

  always_comb begin
    count_next = count;
    if (write && !read) begin
      count_next = count + 4'd1;
    end else if (read && !write) begin
      count_next = count - 4'd1;
    end
  end

  // The almost-full flag is set while fewer than 4 entries are free, which
  // covers the three advances that can still arrive before the top sees it.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
      out_afull <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
      not_empty <= count_next != 4'd0;
      out_afull <= count_next > 4'd4;
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= write_data;
    end
  end

  // The port shows zeros while empty, and so during reset.
  assign out_data = out_valid ? entry[read_pointer] : '0;

endmodule
