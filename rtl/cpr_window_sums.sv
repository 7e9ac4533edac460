// Sliding-window sums of the Jones products in stage 6, with the fill count
module cpr_window_sums
  import cpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          restart,
  input  logic                          word_valid,
  input  logic [2:0]                    window_code,
  input  logic [COEFFS*12-1:0]          entering_products,
  input  logic [COEFFS*12-1:0]          leaving_products,
  output logic [COEFFS*WSUM_WIDTH-1:0]  sums,
  output logic                          full
);

  // The history and the trailing SRAM hold stale words after a reset or a
  // restart, so the leaving products only count once W/2 words have entered
  // the window.
  logic [6:0] fill;
  logic [6:0] fill_next;
  logic [6:0] half_window;

  assign fill_next = fill + 7'd1;
  assign half_window = {1'b0, window_code, 3'b000} + 7'd8;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fill <= '0;
      full <= 1'b0;
    end else if (word_valid && !full) begin
      fill <= fill_next;
      full <= fill_next == half_window;
    end
  end

  // accumulators
  for (genvar c = 0; c < COEFFS; c++) begin : g_sum
    logic signed [11:0] entering;
    logic signed [11:0] leaving;

    assign entering = entering_products[c*12 +: 12];
    assign leaving = full ? leaving_products[c*12 +: 12] : 12'sd0;

    always_ff @(posedge clk) begin
      if (rst || restart) begin
        sums[c*WSUM_WIDTH +: WSUM_WIDTH] <= '0;
      end else if (word_valid) begin
        sums[c*WSUM_WIDTH +: WSUM_WIDTH] <= sums[c*WSUM_WIDTH +: WSUM_WIDTH] + WSUM_WIDTH'(entering)
                                          - WSUM_WIDTH'(leaving);
      end
    end
  end

endmodule
