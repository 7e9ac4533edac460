// Valid flags of the words in flight, one per advance since the word was taken
module cpr_valid_line (
  input  logic       clk,
  input  logic       rst,
  input  logic       restart,
  input  logic       sym_valid,
  input  logic [2:0] window_code,
  output logic       window_valid,
  output logic       output_valid
);

  // Flag i belongs to the word r(a - i) after advance a. The word enters the
  // window sums from flag 4 and the output FIFO from flag D + 2 = W/4 + 11.
  localparam int LENGTH = 44;

  logic [LENGTH-1:0] line;
  logic [7:0] output_taps;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      line <= '0;
    end else begin
      line <= {line[LENGTH-2:0], sym_valid};
    end
  end

  assign window_valid = line[4];

  for (genvar k = 0; k < 8; k++) begin : g_output_tap
    assign output_taps[k] = line[4*k+15];
  end

  assign output_valid = output_taps[window_code];

endmodule
