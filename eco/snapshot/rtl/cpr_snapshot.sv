// Snapshot of the estimate E and the advance count for the ESTIMATE registers
module cpr_snapshot
  import cpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          take,
  input  logic [COEFFS*JONES_WIDTH-1:0] estimate,
  input  logic [31:0]                   adv_count,
  input  logic [7:0]                    address,
  output logic                          valid,
  output logic [31:0]                   read_data
);

  localparam logic [7:0] ADDR_ESTIMATE11   = 8'h10;
  localparam logic [7:0] ADDR_ESTIMATE12   = 8'h11;
  localparam logic [7:0] ADDR_ESTIMATE21   = 8'h12;
  localparam logic [7:0] ADDR_ESTIMATE22   = 8'h13;
  localparam logic [7:0] ADDR_ESTIMATE_ADV = 8'h14;
  localparam logic [7:0] ADDR_REVISION     = 8'h0F;

  logic [COEFFS*JONES_WIDTH-1:0] estimate_copy;
  logic [31:0]                   advance_copy;
  logic [3:0][31:0]              estimate_word;
  logic [3:0]                    revision;

  cpr_revision #(.VALUE(4'd1)) u_revision (
    .value (revision)
  );

  // copy
  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_copy <= '0;
      advance_copy <= '0;
      valid <= 1'b0;
    end else if (take) begin
      estimate_copy <= estimate;
      advance_copy <= adv_count;
      valid <= 1'b1;
    end
  end

  // register words
  // The bus holds E11 re, E11 im, E12 re, E12 im, E21 re, E21 im, E22 re, E22 im from coefficient 0 up, so
  // word m (ESTIMATE11, 12, 21, 22) takes coefficient 2m as its real part and 2m+1 as its imaginary part.
  for (genvar m = 0; m < 4; m++) begin : g_word
    assign estimate_word[m][15:0] = 16'($signed(estimate_copy[2*m*JONES_WIDTH +: JONES_WIDTH]));
    assign estimate_word[m][31:16] = 16'($signed(estimate_copy[(2*m+1)*JONES_WIDTH +: JONES_WIDTH]));
  end

  // register reads
  always_comb begin
    read_data = '0;
    case (address)
      ADDR_ESTIMATE11: begin
        read_data = estimate_word[0];
      end
      ADDR_ESTIMATE12: begin
        read_data = estimate_word[1];
      end
      ADDR_ESTIMATE21: begin
        read_data = estimate_word[2];
      end
      ADDR_ESTIMATE22: begin
        read_data = estimate_word[3];
      end
      ADDR_ESTIMATE_ADV: begin
        read_data = advance_copy;
      end
      ADDR_REVISION: begin
        read_data[3:0] = revision;
      end
      default: begin
      end
    endcase
  end

endmodule
