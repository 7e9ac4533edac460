module sarnen_cpr
  import cpr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // scan: chains 0-7 are the top's own, 8k+8 to 8k+15 those of u_sck
  input  logic                              scan_clk,
  input  logic                              scan_mode,
  input  logic                              scan_en,
  input  logic [39:0]                       scan_in,
  output logic [39:0]                       scan_out,

  // configuration
  input  logic [3:0]                        cfg_id,
  input  logic                              cfg_in_valid,
  input  logic [31:0]                       cfg_in_data,
  output logic                              cfg_in_ready,
  output logic                              cfg_out_valid,
  output logic [31:0]                       cfg_out_data,
  input  logic                              cfg_out_ready,

  // equalizer links
  input  logic                              eq0_valid,
  input  logic [WORD_WIDTH-1:0]             eq0_data,
  output logic                              eq0_ready,
  input  logic                              eq1_valid,
  input  logic [WORD_WIDTH-1:0]             eq1_data,
  output logic                              eq1_ready,
  input  logic                              eq2_valid,
  input  logic [WORD_WIDTH-1:0]             eq2_data,
  output logic                              eq2_ready,
  input  logic                              eq3_valid,
  input  logic [WORD_WIDTH-1:0]             eq3_data,
  output logic                              eq3_ready,

  // demapper links
  output logic                              dm0_valid,
  output logic [WORD_WIDTH-1:0]             dm0_data,
  input  logic                              dm0_ready,
  output logic                              dm1_valid,
  output logic [WORD_WIDTH-1:0]             dm1_data,
  input  logic                              dm1_ready,
  output logic                              dm2_valid,
  output logic [WORD_WIDTH-1:0]             dm2_data,
  input  logic                              dm2_ready,
  output logic                              dm3_valid,
  output logic [WORD_WIDTH-1:0]             dm3_data,
  input  logic                              dm3_ready
);

endmodule
