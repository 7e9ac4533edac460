// Estimation loop of 11 register stages, one over the limit, beside a 2-stage loop that skips the partition
module check_loop_eleven (
  input  logic        clk,
  input  logic [15:0] word,
  output logic [15:0] estimate
);

  logic [15:0] wsum;

  check_loop_partition u_sc0 (
    .clk      (clk),
    .est_in   (estimate),
    .word     (word),
    .wsum_out (wsum)
  );

  check_loop_combiner u_combiner (
    .clk      (clk),
    .wsum     (wsum),
    .estimate (estimate)
  );

endmodule

module check_loop_partition (
  input  logic        clk,
  input  logic [15:0] est_in,
  input  logic [15:0] word,
  output logic [15:0] wsum_out
);

  logic [15:0] estimate;
  logic [7:0][15:0] stage;

  always_ff @(posedge clk) begin
    estimate <= est_in;
    stage <= {stage[6:0], estimate ^ word};
  end

  assign wsum_out = stage[7];

endmodule

module check_loop_combiner (
  input  logic        clk,
  input  logic [15:0] wsum,
  output logic [15:0] estimate
);

  for (genvar c = 0; c < 2; c++) begin : g_coeff
    logic [7:0] pair;
    logic [7:0] gain;
    logic [7:0] coefficient;

    always_ff @(posedge clk) begin
      pair <= wsum[c*8 +: 8];
      gain <= coefficient ^ 8'h5a;
      coefficient <= pair + gain;
    end

    assign estimate[c*8 +: 8] = coefficient;
  end

endmodule
