// Reduced-precision derotation E^H r for the tentative decisions. Stage 2 cuts
// the coefficients and the data bytes to 6 bits (round to nearest, saturate)
// and forms the 32 products of a word, stage 3 adds them into the four
// components of each symbol. The raw word travels alongside for the correlator.
module cpr_tentative_derotator
  import cpr_pkg::*;
(
  input  logic                          clk,
  input  logic [COEFFS*JONES_WIDTH-1:0] estimate,
  input  logic [WORD_WIDTH-1:0]         word,
  output logic [8*13-1:0]               derotated,
  output logic [WORD_WIDTH-1:0]         word_out
);

  localparam int CUT_SHIFT = JONES_WIDTH - 6;

  function automatic logic signed [5:0] saturate6(input logic signed [6:0] value);
    logic signed [5:0] result;
    result = value[5:0];
    if (value > 7'sd31) begin
      result = 6'sd31;
    end else if (value < -7'sd31) begin
      result = -6'sd31;
    end
    return result;
  endfunction

  function automatic logic signed [5:0] cut_coefficient(input logic signed [JONES_WIDTH-1:0] value);
    logic signed [JONES_WIDTH:0] biased;
    biased = (JONES_WIDTH+1)'(value) + (JONES_WIDTH+1)'(1 << (CUT_SHIFT - 1));
    return saturate6(7'(biased >>> CUT_SHIFT));
  endfunction

  function automatic logic signed [5:0] cut_data(input logic signed [7:0] value);
    logic signed [8:0] biased;
    biased = 9'(value) + 9'sd2;
    return saturate6(7'(biased >>> 2));
  endfunction

  // 6-bit cuts
  logic signed [5:0] coefficient [COEFFS];
  logic signed [5:0] data [8];

  for (genvar c = 0; c < COEFFS; c++) begin : g_coefficient
    assign coefficient[c] = cut_coefficient(estimate[c*JONES_WIDTH +: JONES_WIDTH]);
  end

  for (genvar b = 0; b < 8; b++) begin : g_data
    assign data[b] = cut_data(word[b*8 +: 8]);
  end

  // stage 2, products
  // Index [s][q][p]: symbol s, output polarization q, input polarization p,
  // with conj(E_pq) applied to input polarization p.
  logic signed [10:0] real_by_in_phase [2][2][2];
  logic signed [10:0] imag_by_quadrature [2][2][2];
  logic signed [10:0] real_by_quadrature [2][2][2];
  logic signed [10:0] imag_by_in_phase [2][2][2];
  logic [WORD_WIDTH-1:0] product_word;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < 2; q++) begin
        for (int p = 0; p < 2; p++) begin
          real_by_in_phase[s][q][p] <= 11'(coefficient[4*p+2*q]) * 11'(data[4*s+2*p]);
          imag_by_quadrature[s][q][p] <= 11'(coefficient[4*p+2*q+1]) * 11'(data[4*s+2*p+1]);
          real_by_quadrature[s][q][p] <= 11'(coefficient[4*p+2*q]) * 11'(data[4*s+2*p+1]);
          imag_by_in_phase[s][q][p] <= 11'(coefficient[4*p+2*q+1]) * 11'(data[4*s+2*p]);
        end
      end
    end
    product_word <= word;
  end

  // stage 3, components
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < 2; q++) begin
        derotated[(4*s+2*q)*13 +: 13] <= 13'(real_by_in_phase[s][q][0]) + 13'(imag_by_quadrature[s][q][0])
                                       + 13'(real_by_in_phase[s][q][1]) + 13'(imag_by_quadrature[s][q][1]);
        derotated[(4*s+2*q+1)*13 +: 13] <= 13'(real_by_quadrature[s][q][0]) - 13'(imag_by_in_phase[s][q][0])
                                         + 13'(real_by_quadrature[s][q][1]) - 13'(imag_by_in_phase[s][q][1]);
      end
    end
    word_out <= product_word;
  end

endmodule
