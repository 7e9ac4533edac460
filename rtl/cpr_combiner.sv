// Stages 7 to 9 of the estimation loop. Stage 7 adds the window sums of facing partitions (sc1 with sc2 north,
// sc0 with sc3 south), stage 8 multiplies both pair sums by the Booth-encoded gain into one carry-save pair, and
// stage 9 resolves the pair, rounds and saturates it into the estimate E. A full flag travels with the sums, and
// E holds the seed until a full window reaches it.
module cpr_combiner
  import cpr_pkg::*;
#(
  localparam int PAIR_WIDTH = WSUM_WIDTH + 1,
  localparam int PRODUCT_WIDTH = PAIR_WIDTH + 1 + GAIN_WIDTH,
  localparam int GAIN_DIGITS = GAIN_WIDTH / 2
) (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,
  input  logic                                         adv_local,
  input  logic                                         restart_local,

  // window sums of the partitions
  input  logic [SUBCARRIERS-1:0][COEFFS*WSUM_WIDTH-1:0] wsum,
  input  logic [SUBCARRIERS-1:0]                       wsum_full,

  // gain, Booth-encoded
  input  logic [GAIN_DIGITS-1:0]                       digit_negative,
  input  logic [GAIN_DIGITS-1:0]                       digit_one,
  input  logic [GAIN_DIGITS-1:0]                       digit_two,
  input  logic                                         gain_top,

  // estimate
  output logic [COEFFS*JONES_WIDTH-1:0]                estimate,
  output logic                                         estimate_live
);

  localparam int SIGN_BIT = GAIN_SHIFT + JONES_WIDTH - 1;
  localparam int HIGH_WIDTH = PRODUCT_WIDTH - SIGN_BIT;
  localparam int COEFF_LIMIT = (1 << (JONES_WIDTH - 1)) - 1;
  localparam logic [JONES_WIDTH-1:0] UPPER = JONES_WIDTH'(COEFF_LIMIT);
  localparam logic [JONES_WIDTH-1:0] LOWER = JONES_WIDTH'(-COEFF_LIMIT);

  logic core_clk;
  logic clear;
  logic north_full;
  logic south_full;
  logic product_full;

  assign clear = reset | restart_local;

  cpr_clock_gate u_gate (
    .clk         (clk),
    .enable      (adv_local | reset),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // full flags
  always_ff @(posedge core_clk) begin
    if (clear) begin
      north_full <= 1'b0;
      south_full <= 1'b0;
      product_full <= 1'b0;
      estimate_live <= 1'b0;
    end else begin
      north_full <= wsum_full[1] & wsum_full[2];
      south_full <= wsum_full[0] & wsum_full[3];
      product_full <= north_full & south_full;
      estimate_live <= product_full;
    end
  end

  for (genvar c = 0; c < COEFFS; c++) begin : g_coeff
    localparam logic [JONES_WIDTH-1:0] SEED_VALUE = (c == 0 || c == 6) ? JONES_WIDTH'(SEED) : '0;

    logic signed [PAIR_WIDTH-1:0] north_sum;
    logic signed [PAIR_WIDTH-1:0] south_sum;
    logic [PRODUCT_WIDTH-1:0]     rows_sum;
    logic [PRODUCT_WIDTH-1:0]     rows_carry;
    logic [PRODUCT_WIDTH-1:0]     product_sum;
    logic [PRODUCT_WIDTH-1:0]     product_carry;
    logic [SIGN_BIT:0]            low_part;
    logic [HIGH_WIDTH-1:0]        high_part;
    logic                         high_carry;
    logic                         high_zero;
    logic                         high_ones;
    logic                         negative;
    logic [JONES_WIDTH-2:0]       magnitude;
    logic [JONES_WIDTH-1:0]       limited;
    logic [JONES_WIDTH-1:0]       coefficient;

    // stage 7, pair sums
    always_ff @(posedge core_clk) begin
      north_sum <= PAIR_WIDTH'($signed(wsum[1][c*WSUM_WIDTH +: WSUM_WIDTH]))
                   + PAIR_WIDTH'($signed(wsum[2][c*WSUM_WIDTH +: WSUM_WIDTH]));
      south_sum <= PAIR_WIDTH'($signed(wsum[0][c*WSUM_WIDTH +: WSUM_WIDTH]))
                   + PAIR_WIDTH'($signed(wsum[3][c*WSUM_WIDTH +: WSUM_WIDTH]));
    end

    // stage 8, carry-save product
    // The pair sums are multiplied apart (St x G = Sn x G + Ss x G) and never added here, because a 20-bit
    // carry-propagate add in front of the Booth selection does not fit the stage. Their extra rows cost two
    // compressor levels, and the one carry-propagate add is left to stage 9.
    cpr_booth_rows u_rows (
      .north          (north_sum),
      .south          (south_sum),
      .digit_negative (digit_negative),
      .digit_one      (digit_one),
      .digit_two      (digit_two),
      .gain_top       (gain_top),
      .sum            (rows_sum),
      .carry          (rows_carry)
    );

    always_ff @(posedge core_clk) begin
      product_sum <= rows_sum;
      product_carry <= rows_carry;
    end

    // stage 9, resolve, round and saturate
    // The bits from the coefficient's sign up are added apart and judged for both values of the carry into
    // them, so the saturation waits for that carry alone and not for a compare behind the whole add.
    assign low_part = {1'b0, product_sum[SIGN_BIT-1:0]} + {1'b0, product_carry[SIGN_BIT-1:0]};
    assign high_part = product_sum[PRODUCT_WIDTH-1:SIGN_BIT] + product_carry[PRODUCT_WIDTH-1:SIGN_BIT];
    assign high_carry = low_part[SIGN_BIT];
    assign magnitude = low_part[SIGN_BIT-1:GAIN_SHIFT];

    assign high_zero = high_carry ? (&high_part) : (high_part == '0);
    assign high_ones = high_carry ? (high_part == {{(HIGH_WIDTH - 1){1'b1}}, 1'b0}) : (&high_part);
    assign negative = high_part[HIGH_WIDTH-1] ^ (high_carry & (&high_part[HIGH_WIDTH-2:0]));

    // A high part of all ones with a zero magnitude is -2**(J-1), which saturates like the values below it.
    always_comb begin
      if (high_zero) begin
        limited = {1'b0, magnitude};
      end else if (high_ones && magnitude != '0) begin
        limited = {1'b1, magnitude};
      end else if (negative) begin
        limited = LOWER;
      end else begin
        limited = UPPER;
      end
    end

    always_ff @(posedge core_clk) begin
      if (clear || !product_full) begin
        coefficient <= SEED_VALUE;
      end else begin
        coefficient <= limited;
      end
    end

    assign estimate[c*JONES_WIDTH +: JONES_WIDTH] = coefficient;
  end

endmodule
