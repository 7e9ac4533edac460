// 16QAM decisions of stage 4, sliced at 0 and +-4L
module cpr_slicer
  import cpr_pkg::*;
(
  input  logic                  clk,
  input  logic [7:0]            slicer_level,
  input  logic [8*13-1:0]       derotated,
  input  logic [WORD_WIDTH-1:0] word,
  output logic [15:0]           decisions,
  output logic [WORD_WIDTH-1:0] word_out
);

  // Each decision is two bits, sign (1 for negative) over magnitude (1 for 3),
  // in the component order of the symbol bytes.
  logic signed [13:0] threshold;
  logic [15:0] sliced;

  assign threshold = signed'({4'b0000, slicer_level, 2'b00});

  for (genvar n = 0; n < 8; n++) begin : g_component
    logic signed [12:0] value;

    assign value = derotated[n*13 +: 13];
    assign sliced[2*n+1] = value < 13'sd0;
    assign sliced[2*n] = value < 13'sd0 ? 14'(value) < -threshold : 14'(value) >= threshold;
  end

  always_ff @(posedge clk) begin
    decisions <= sliced;
    word_out <= word;
  end

endmodule
