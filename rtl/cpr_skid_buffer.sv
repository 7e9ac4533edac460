// Two-entry buffer that registers a valid/ready link in both directions
module cpr_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             up_valid,
  output logic             up_ready,
  input  logic [WIDTH-1:0] up_data,

  output logic             down_valid,
  input  logic             down_ready,
  output logic [WIDTH-1:0] down_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             main_free;

  assign up_ready = ~skid_valid;
  assign take = up_valid & ~skid_valid;
  assign main_free = ~main_valid | down_ready;

  // flags
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // words
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data <= skid_valid ? skid_data : up_data;
    end
    if (take) begin
      skid_data <= up_data;
    end
  end

  assign down_valid = main_valid;
  assign down_data = main_data;

endmodule
