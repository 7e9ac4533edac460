// Full-precision derotation E^H r of the awaiting word with the estimate
// centered on it. The first stage registers the 32 products of JONES_WIDTH by
// 8 bits, the second adds them per component, rounds by 2^(JONES_WIDTH-2) and
// saturates each output byte to +-127.
module cpr_output_derotator
  import cpr_pkg::*;
(
  input  logic                          clk,
  input  logic [COEFFS*JONES_WIDTH-1:0] estimate,
  input  logic [WORD_WIDTH-1:0]         word,
  output logic [WORD_WIDTH-1:0]         derotated
);

  localparam int PRODUCT_WIDTH = JONES_WIDTH + 8;
  localparam int SUM_WIDTH = JONES_WIDTH + 10;
  localparam int ROUND_SHIFT = JONES_WIDTH - 2;

  function automatic logic signed [PRODUCT_WIDTH-1:0] multiply(input logic signed [JONES_WIDTH-1:0] coefficient,
                                                               input logic signed [7:0] value);
    return PRODUCT_WIDTH'(coefficient) * PRODUCT_WIDTH'(value);
  endfunction

  function automatic logic [7:0] round_byte(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-1:0] biased;
    logic signed [SUM_WIDTH-ROUND_SHIFT-1:0] rounded;
    logic [7:0] result;
    biased = value + SUM_WIDTH'(1 << (ROUND_SHIFT - 1));
    rounded = (SUM_WIDTH-ROUND_SHIFT)'(biased >>> ROUND_SHIFT);
    result = rounded[7:0];
    if (rounded > (SUM_WIDTH-ROUND_SHIFT)'(127)) begin
      result = 8'sd127;
    end else if (rounded < -(SUM_WIDTH-ROUND_SHIFT)'(127)) begin
      result = -8'sd127;
    end
    return result;
  endfunction

  // products
  // Index [s][q][p]: symbol s, output polarization q, input polarization p.
  logic signed [PRODUCT_WIDTH-1:0] real_by_in_phase [2][2][2];
  logic signed [PRODUCT_WIDTH-1:0] imag_by_quadrature [2][2][2];
  logic signed [PRODUCT_WIDTH-1:0] real_by_quadrature [2][2][2];
  logic signed [PRODUCT_WIDTH-1:0] imag_by_in_phase [2][2][2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < 2; q++) begin
        for (int p = 0; p < 2; p++) begin
          real_by_in_phase[s][q][p] <= multiply(estimate[(4*p+2*q)*JONES_WIDTH +: JONES_WIDTH],
                                                word[32*s+16*p +: 8]);
          imag_by_quadrature[s][q][p] <= multiply(estimate[(4*p+2*q+1)*JONES_WIDTH +: JONES_WIDTH],
                                                  word[32*s+16*p+8 +: 8]);
          real_by_quadrature[s][q][p] <= multiply(estimate[(4*p+2*q)*JONES_WIDTH +: JONES_WIDTH],
                                                  word[32*s+16*p+8 +: 8]);
          imag_by_in_phase[s][q][p] <= multiply(estimate[(4*p+2*q+1)*JONES_WIDTH +: JONES_WIDTH],
                                                word[32*s+16*p +: 8]);
        end
      end
    end
  end

  // components, rounded and saturated
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < 2; q++) begin
        derotated[32*s+16*q +: 8] <= round_byte(SUM_WIDTH'(real_by_in_phase[s][q][0])
                                                + SUM_WIDTH'(imag_by_quadrature[s][q][0])
                                                + SUM_WIDTH'(real_by_in_phase[s][q][1])
                                                + SUM_WIDTH'(imag_by_quadrature[s][q][1]));
        derotated[32*s+16*q+8 +: 8] <= round_byte(SUM_WIDTH'(real_by_quadrature[s][q][0])
                                                  - SUM_WIDTH'(imag_by_in_phase[s][q][0])
                                                  + SUM_WIDTH'(real_by_quadrature[s][q][1])
                                                  - SUM_WIDTH'(imag_by_in_phase[s][q][1]));
      end
    end
  end

endmodule
