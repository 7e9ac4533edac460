// Product of one coefficient's two pair sums and the Booth-encoded gain, left as a carry-save pair. Each pair sum
// gets six radix-4 digit rows, which read the 12-bit gain as a signed value, and a seventh row at weight 2**12 for
// the gain's top bit. Every row carries its sign as an inverted top bit, and the constant that this leaves, with
// the rounding constant and the negative digits' increments, forms one more row. A 3:2 compressor tree reduces the
// fifteen rows to two.
module cpr_booth_rows
  import cpr_pkg::*;
#(
  localparam int PAIR_WIDTH = WSUM_WIDTH + 1,
  localparam int PRODUCT_WIDTH = PAIR_WIDTH + 1 + GAIN_WIDTH,
  localparam int GAIN_DIGITS = GAIN_WIDTH / 2
) (
  input  logic [PAIR_WIDTH-1:0]    north,
  input  logic [PAIR_WIDTH-1:0]    south,
  input  logic [GAIN_DIGITS-1:0]   digit_negative,
  input  logic [GAIN_DIGITS-1:0]   digit_one,
  input  logic [GAIN_DIGITS-1:0]   digit_two,
  input  logic                     gain_top,
  output logic [PRODUCT_WIDTH-1:0] sum,
  output logic [PRODUCT_WIDTH-1:0] carry
);

  localparam int ROW_WIDTH = PAIR_WIDTH + 1;
  localparam int TOP_SHIFT = 2 * GAIN_DIGITS;
  localparam int ROWS = 2 * (GAIN_DIGITS + 1) + 1;

  // rows left after each level of 3:2 compressors
  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  // Both pair sums take every sign correction, so the constant holds two of each.
  function automatic logic [PRODUCT_WIDTH-1:0] sign_constant();
    logic [PRODUCT_WIDTH-1:0] value;
    value = PRODUCT_WIDTH'(1) << (GAIN_SHIFT - 1);
    for (int i = 0; i < GAIN_DIGITS; i++) begin
      value = value - (PRODUCT_WIDTH'(2) << (ROW_WIDTH - 1 + 2 * i));
    end
    value = value - (PRODUCT_WIDTH'(2) << (PAIR_WIDTH - 1 + TOP_SHIFT));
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

  localparam int LEVELS = level_count();
  localparam logic [PRODUCT_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [PAIR_WIDTH-1:0]    pair [2];
  logic [PRODUCT_WIDTH-1:0] rows [ROWS];
  logic [PRODUCT_WIDTH-1:0] increments;

  assign pair[0] = north;
  assign pair[1] = south;

  // digit rows and top rows of each pair sum
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [PAIR_WIDTH-1:0] top_multiple;

    for (genvar i = 0; i < GAIN_DIGITS; i++) begin : g_digit
      logic [ROW_WIDTH-1:0] magnitude;
      logic [ROW_WIDTH-1:0] row;

      always_comb begin
        magnitude = '0;
        if (digit_two[i]) begin
          magnitude = {pair[p], 1'b0};
        end else if (digit_one[i]) begin
          magnitude = {pair[p][PAIR_WIDTH-1], pair[p]};
        end
      end

      assign row = magnitude ^ {ROW_WIDTH{digit_negative[i]}};
      assign rows[p * GAIN_DIGITS + i] = PRODUCT_WIDTH'({~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << (2 * i);
    end

    assign top_multiple = gain_top ? pair[p] : '0;
    assign rows[2 * GAIN_DIGITS + p] = PRODUCT_WIDTH'({~top_multiple[PAIR_WIDTH-1], top_multiple[PAIR_WIDTH-2:0]})
                                       << TOP_SHIFT;
  end

  // A negative digit needs a one at its weight for each pair sum, and the two ones make one bit a place higher.
  // These bits sit at 1 to 11 and the constant has no bit below GAIN_SHIFT-1, so they share the last row.
  always_comb begin
    increments = '0;
    for (int i = 0; i < GAIN_DIGITS; i++) begin
      increments[2 * i + 1] = digit_negative[i];
    end
  end

  assign rows[ROWS-1] = SIGN_CONSTANT | increments;

  // compressor tree
  // Each level takes the rows three at a time and passes on the one or two left over.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int INPUTS = rows_after(l);
    localparam int ADDERS = INPUTS / 3;

    logic [PRODUCT_WIDTH-1:0] source [INPUTS];
    logic [PRODUCT_WIDTH-1:0] result [rows_after(l + 1)];

    if (l == 0) begin : g_first
      assign source = rows;
    end else begin : g_next
      assign source = g_level[l-1].result;
    end

    for (genvar k = 0; k < ADDERS; k++) begin : g_adder
      assign result[2 * k] = csa_sum(source[3 * k], source[3 * k + 1], source[3 * k + 2]);
      assign result[2 * k + 1] = csa_carry(source[3 * k], source[3 * k + 1], source[3 * k + 2]);
    end

    for (genvar k = 3 * ADDERS; k < INPUTS; k++) begin : g_pass
      assign result[k - ADDERS] = source[k];
    end
  end

  assign sum = g_level[LEVELS-1].result[0];
  assign carry = g_level[LEVELS-1].result[1];

endmodule
