// Slow gain loop of the combiner. While the estimate is live, a 6-bit counter runs on the advances. When it
// leaves 0 the magnitudes of E's coefficients are kept, one of them is squared on each of the next eight
// advances and summed one advance later, and when it leaves 9 the gain moves by the step towards the target
// energy. When it leaves 15 the new gain is Booth-encoded for stage 8. Reset and restart load G0 of the window.
module cpr_gain_loop
  import cpr_pkg::*;
#(
  localparam int GAIN_DIGITS = GAIN_WIDTH / 2
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          adv_local,
  input  logic                          restart_local,

  // settings in use
  input  logic [2:0]                    active_window,
  input  logic [7:0]                    active_step,

  // estimate
  input  logic [COEFFS*JONES_WIDTH-1:0] estimate,
  input  logic                          estimate_live,

  // gain G, and GB Booth-encoded
  output logic [GAIN_WIDTH-1:0]         gain,
  output logic [GAIN_DIGITS-1:0]        digit_negative,
  output logic [GAIN_DIGITS-1:0]        digit_one,
  output logic [GAIN_DIGITS-1:0]        digit_two,
  output logic                          gain_top
);

  localparam int MAGNITUDE_WIDTH = JONES_WIDTH - 1;
  localparam int SQUARE_WIDTH = 2 * MAGNITUDE_WIDTH;
  localparam int ENERGY_WIDTH = SQUARE_WIDTH + 3;
  localparam logic [ENERGY_WIDTH-1:0] ENERGY_HIGH = ENERGY_WIDTH'(ENERGY_TARGET + ENERGY_TARGET / 32);
  localparam logic [ENERGY_WIDTH-1:0] ENERGY_LOW = ENERGY_WIDTH'(ENERGY_TARGET - ENERGY_TARGET / 32);
  localparam logic [GAIN_WIDTH:0] GAIN_MAX = (GAIN_WIDTH + 1)'((1 << GAIN_WIDTH) - 1);

  // G0 = round(33554.432 / W)
  function automatic logic [GAIN_WIDTH-1:0] initial_gain(logic [2:0] code);
    case (code)
      3'd0: return 12'd2097;
      3'd1: return 12'd1049;
      3'd2: return 12'd699;
      3'd3: return 12'd524;
      3'd4: return 12'd419;
      3'd5: return 12'd350;
      3'd6: return 12'd300;
      default: return 12'd262;
    endcase
  endfunction

  // radix-4 digits of the unsigned gain, with its top bit apart
  function automatic logic [3*GAIN_DIGITS:0] booth_digits(logic [GAIN_WIDTH-1:0] value);
    logic [GAIN_WIDTH:0]    bits;
    logic [GAIN_DIGITS-1:0] negative;
    logic [GAIN_DIGITS-1:0] one;
    logic [GAIN_DIGITS-1:0] two;
    bits = {value, 1'b0};
    for (int i = 0; i < GAIN_DIGITS; i++) begin
      negative[i] = bits[2 * i + 2];
      one[i] = bits[2 * i + 1] ^ bits[2 * i];
      two[i] = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i])
             | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
    end
    return {value[GAIN_WIDTH-1], negative, one, two};
  endfunction

  logic                          core_clk;
  logic                          clear;
  logic [5:0]                    counter;
  logic [MAGNITUDE_WIDTH-1:0]    magnitude [COEFFS];
  logic [MAGNITUDE_WIDTH-1:0]    snapshot [COEFFS];
  logic [SQUARE_WIDTH-1:0]       square;
  logic [ENERGY_WIDTH-1:0]       energy;
  logic [ENERGY_WIDTH-1:0]       energy_total;
  logic [GAIN_WIDTH:0]           raised;
  logic [GAIN_WIDTH-1:0]         step;
  logic [GAIN_WIDTH-1:0]         gain_up;
  logic [GAIN_WIDTH-1:0]         gain_down;
  logic [GAIN_WIDTH-1:0]         gain_reload;

  assign clear = reset | restart_local;

  cpr_clock_gate u_gate (
    .clk         (clk),
    .enable      (adv_local | reset),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // gain counter
  always_ff @(posedge core_clk) begin
    if (clear) begin
      counter <= '0;
    end else if (estimate_live) begin
      counter <= counter + 6'd1;
    end
  end

  // Only magnitudes are kept, so the multiplier squares an unsigned register with nothing in front of it.
  for (genvar k = 0; k < COEFFS; k++) begin : g_magnitude
    logic signed [JONES_WIDTH-1:0] coefficient;

    assign coefficient = estimate[k*JONES_WIDTH +: JONES_WIDTH];
    assign magnitude[k] = coefficient[JONES_WIDTH-1] ? MAGNITUDE_WIDTH'(-coefficient)
                                                      : MAGNITUDE_WIDTH'(coefficient);
  end

  always_ff @(posedge core_clk) begin
    if (counter == 6'd0) begin
      for (int k = 0; k < COEFFS; k++) begin
        snapshot[k] <= magnitude[k];
      end
    end else begin
      for (int k = 0; k < COEFFS - 1; k++) begin
        snapshot[k] <= snapshot[k+1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    square <= snapshot[0] * snapshot[0];
  end

  // energy of E, complete with the last square when the counter leaves 9
  always_ff @(posedge core_clk) begin
    if (estimate_live) begin
      if (counter == 6'd2) begin
        energy <= ENERGY_WIDTH'(square);
      end else begin
        energy <= energy_total;
      end
    end
  end

  assign energy_total = energy + ENERGY_WIDTH'(square);

  // gain update
  assign step = GAIN_WIDTH'(active_step);
  assign raised = {1'b0, gain} + {1'b0, step};
  assign gain_up = (raised > GAIN_MAX) ? GAIN_MAX[GAIN_WIDTH-1:0] : raised[GAIN_WIDTH-1:0];
  assign gain_down = (gain > step) ? gain - step : GAIN_WIDTH'(1);
  assign gain_reload = initial_gain(active_window);

  always_ff @(posedge core_clk) begin
    if (clear) begin
      gain <= gain_reload;
    end else if (estimate_live && counter == 6'd9) begin
      if (energy_total > ENERGY_HIGH) begin
        gain <= gain_down;
      end else if (energy_total < ENERGY_LOW) begin
        gain <= gain_up;
      end
    end
  end

  // GB
  always_ff @(posedge core_clk) begin
    if (clear) begin
      {gain_top, digit_negative, digit_one, digit_two} <= booth_digits(gain_reload);
    end else if (estimate_live && counter == 6'd15) begin
      {gain_top, digit_negative, digit_one, digit_two} <= booth_digits(gain);
    end
  end

endmodule
