// Two-stage reset synchronizer: asserts at once, releases on the second clock edge
module cpr_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign sync_reset = ~stage2_n;

endmodule
