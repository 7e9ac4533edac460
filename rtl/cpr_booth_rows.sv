// Product of one coefficient's window total and the Booth-encoded gain, left as a carry-save pair. Six radix-4
// digits read the 12-bit gain as a signed value, so a seventh row adds the total at weight 2**12 when the gain's
// top bit is set. Each row carries its sign as an inverted top bit, and the constant that this leaves, together
// with the rounding constant and the rows' two's-complement increments, forms one more row.
module cpr_booth_rows
  import cpr_pkg::*;
#(
  localparam int TOTAL_WIDTH = WSUM_WIDTH + 2,
  localparam int PRODUCT_WIDTH = TOTAL_WIDTH + GAIN_WIDTH,
  localparam int GAIN_DIGITS = GAIN_WIDTH / 2
) (
  input  logic [TOTAL_WIDTH-1:0]   total,
  input  logic [GAIN_DIGITS-1:0]   digit_negative,
  input  logic [GAIN_DIGITS-1:0]   digit_one,
  input  logic [GAIN_DIGITS-1:0]   digit_two,
  input  logic                     gain_top,
  output logic [PRODUCT_WIDTH-1:0] sum,
  output logic [PRODUCT_WIDTH-1:0] carry
);

  localparam int ROW_WIDTH = TOTAL_WIDTH + 1;
  localparam int TOP_SHIFT = 2 * GAIN_DIGITS;

  function automatic logic [PRODUCT_WIDTH-1:0] sign_constant();
    logic [PRODUCT_WIDTH-1:0] value;
    value = PRODUCT_WIDTH'(1) << (GAIN_SHIFT - 1);
    for (int i = 0; i < GAIN_DIGITS; i++) begin
      value = value - (PRODUCT_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * i));
    end
    value = value - (PRODUCT_WIDTH'(1) << (TOTAL_WIDTH - 1 + TOP_SHIFT));
    return value;
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] csa_sum(
    logic [PRODUCT_WIDTH-1:0] a,
    logic [PRODUCT_WIDTH-1:0] b,
    logic [PRODUCT_WIDTH-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] csa_carry(
    logic [PRODUCT_WIDTH-1:0] a,
    logic [PRODUCT_WIDTH-1:0] b,
    logic [PRODUCT_WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [PRODUCT_WIDTH-1:0] rows [GAIN_DIGITS + 2];
  logic [PRODUCT_WIDTH-1:0] increments;
  logic [TOTAL_WIDTH-1:0]   top_multiple;

  // digit rows
  for (genvar i = 0; i < GAIN_DIGITS; i++) begin : g_digit
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] row;

    always_comb begin
      magnitude = '0;
      if (digit_two[i]) begin
        magnitude = {total, 1'b0};
      end else if (digit_one[i]) begin
        magnitude = {total[TOTAL_WIDTH-1], total};
      end
    end

    assign row = magnitude ^ {ROW_WIDTH{digit_negative[i]}};
    assign rows[i] = PRODUCT_WIDTH'({~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << (2 * i);
  end

  // top bit of the unsigned gain
  assign top_multiple = gain_top ? total : '0;
  assign rows[GAIN_DIGITS] = PRODUCT_WIDTH'({~top_multiple[TOTAL_WIDTH-1], top_multiple[TOTAL_WIDTH-2:0]})
                             << TOP_SHIFT;

  // The increments sit at bits 0 to 10 and the constant has no bit below GAIN_SHIFT-1, so they share a row.
  always_comb begin
    increments = '0;
    for (int i = 0; i < GAIN_DIGITS; i++) begin
      increments[2 * i] = digit_negative[i];
    end
  end

  assign rows[GAIN_DIGITS + 1] = SIGN_CONSTANT | increments;

  // compressor tree, eight rows to two
  logic [PRODUCT_WIDTH-1:0] sum_a;
  logic [PRODUCT_WIDTH-1:0] carry_a;
  logic [PRODUCT_WIDTH-1:0] sum_b;
  logic [PRODUCT_WIDTH-1:0] carry_b;
  logic [PRODUCT_WIDTH-1:0] sum_c;
  logic [PRODUCT_WIDTH-1:0] carry_c;
  logic [PRODUCT_WIDTH-1:0] sum_d;
  logic [PRODUCT_WIDTH-1:0] carry_d;
  logic [PRODUCT_WIDTH-1:0] sum_e;
  logic [PRODUCT_WIDTH-1:0] carry_e;

  assign sum_a = csa_sum(rows[0], rows[1], rows[2]);
  assign carry_a = csa_carry(rows[0], rows[1], rows[2]);
  assign sum_b = csa_sum(rows[3], rows[4], rows[5]);
  assign carry_b = csa_carry(rows[3], rows[4], rows[5]);

  assign sum_c = csa_sum(sum_a, carry_a, sum_b);
  assign carry_c = csa_carry(sum_a, carry_a, sum_b);
  assign sum_d = csa_sum(carry_b, rows[6], rows[7]);
  assign carry_d = csa_carry(carry_b, rows[6], rows[7]);

  assign sum_e = csa_sum(sum_c, carry_c, sum_d);
  assign carry_e = csa_carry(sum_c, carry_c, sum_d);

  assign sum = csa_sum(sum_e, carry_e, carry_d);
  assign carry = csa_carry(sum_e, carry_e, carry_d);

endmodule
