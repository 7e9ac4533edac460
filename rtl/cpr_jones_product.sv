// Jones products r d^H of one word for stage 5, summed over its two symbols
module cpr_jones_product
  import cpr_pkg::*;
(
  input  logic                  clk,
  input  logic [WORD_WIDTH-1:0] word,
  input  logic [15:0]           decisions,
  output logic [COEFFS*12-1:0]  products
);

  // A decision is +-1 or +-3, so each term is a selected multiple of the
  // byte (at most 384 in magnitude).
  function automatic logic signed [9:0] scale(input logic signed [7:0] value, input logic [1:0] decision);
    logic signed [9:0] magnitude;
    magnitude = 10'(value);
    if (decision[0]) begin
      magnitude = 10'(value) + (10'(value) <<< 1);
    end
    return decision[1] ? -magnitude : magnitude;
  endfunction

  // term_xy is raw component x times decision component y, indexed [s][p][q]
  // by symbol s, raw polarization p and decision polarization q.
  logic signed [9:0] term_ii [2][2][2];
  logic signed [9:0] term_qq [2][2][2];
  logic signed [9:0] term_qi [2][2][2];
  logic signed [9:0] term_iq [2][2][2];

  for (genvar s = 0; s < 2; s++) begin : g_symbol
    for (genvar p = 0; p < 2; p++) begin : g_raw
      for (genvar q = 0; q < 2; q++) begin : g_decision
        localparam int RAW = 32*s + 16*p;
        localparam int DECIDED = 8*s + 4*q;

        assign term_ii[s][p][q] = scale(word[RAW +: 8], decisions[DECIDED +: 2]);
        assign term_qq[s][p][q] = scale(word[RAW+8 +: 8], decisions[DECIDED+2 +: 2]);
        assign term_qi[s][p][q] = scale(word[RAW+8 +: 8], decisions[DECIDED +: 2]);
        assign term_iq[s][p][q] = scale(word[RAW +: 8], decisions[DECIDED+2 +: 2]);
      end
    end
  end

  // S_pq real part r_I d_I + r_Q d_Q, imaginary part r_Q d_I - r_I d_Q
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 2; q++) begin
        products[(4*p+2*q)*12 +: 12] <= 12'(term_ii[0][p][q]) + 12'(term_qq[0][p][q])
                                      + 12'(term_ii[1][p][q]) + 12'(term_qq[1][p][q]);
        products[(4*p+2*q+1)*12 +: 12] <= 12'(term_qi[0][p][q]) - 12'(term_iq[0][p][q])
                                        + 12'(term_qi[1][p][q]) - 12'(term_iq[1][p][q]);
      end
    end
  end

endmodule
