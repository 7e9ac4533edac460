// Decisions of the last 64 words, tapped at the trailing edge of the window
module cpr_decision_history (
  input  logic        clk,
  input  logic [15:0] decisions,
  input  logic [2:0]  window_code,
  output logic [15:0] trailing_decisions
);

  // Stage i holds the decisions taken i + 1 advances before those at the
  // input. The tap is registered as the 64th stage, so it is taken one stage
  // early at W/2 - 2 = 8k + 6 and the multiplexer stays off the product path.
  // The stages are one packed vector, so that synthesis keeps them as plain
  // flops with the RTL's names instead of mapping an array.
  localparam int DEPTH = 63;

  logic [DEPTH-1:0][15:0] stage;
  logic [7:0][15:0] taps;

  always_ff @(posedge clk) begin
    stage <= {stage[DEPTH-2:0], decisions};
    trailing_decisions <= taps[window_code];
  end

  for (genvar k = 0; k < 8; k++) begin : g_tap
    assign taps[k] = stage[8*k+6];
  end

endmodule
