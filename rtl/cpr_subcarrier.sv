module cpr_subcarrier
  import cpr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // scan, stitched after synthesis
  input  logic                              scan_en,
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  output logic [SCAN_CHAINS-1:0]            scan_out,

  // advance and restart from the top
  input  logic                              adv_in,
  input  logic                              restart_in,
  input  logic [2:0]                        window_code_in,
  input  logic [7:0]                        slicer_level_in,

  // symbol words from the deskew
  input  logic                              sym_valid_in,
  input  logic [WORD_WIDTH-1:0]             sym_data_in,

  // estimation loop
  input  logic [COEFFS*JONES_WIDTH-1:0]     est_in,
  output logic [COEFFS*WSUM_WIDTH-1:0]      wsum_out,
  output logic                              wsum_full_out,

  // output link
  output logic                              out_valid,
  output logic [WORD_WIDTH-1:0]             out_data,
  input  logic                              out_ready,
  output logic                              out_afull
);

endmodule
