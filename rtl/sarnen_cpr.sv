// Top level of the tracker. The four input lanes are realigned in the deskew and move in lockstep through
// the four partitions, whose window sums the combiner adds, scales by the slow gain loop and returns to them
// as the estimate E. The configuration unit holds the register map and passes other blocks' packets along.
// One clock from the clock mux and one synchronized reset, with a register per level, serve both levels.
module sarnen_cpr
  import cpr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // scan: chains 0-7 are the top's own, 8k+8 to 8k+15 those of u_sck
  input  logic                              scan_clk,
  input  logic                              scan_mode,
  input  logic                              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]                       scan_in,
  // verilator lint_on UNUSEDSIGNAL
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

  logic                                            core_clock;
  logic                                            reset_sync;
  logic                                            rst_spine;
  logic                                            rst_local;

  logic                                            adv_spine;
  logic                                            restart_spine;
  logic                                            adv_local;
  logic                                            restart_local;
  logic                                            restart_pending;
  logic                                            restart_write;

  logic                                            enable;
  logic [2:0]                                      window_code;
  logic [7:0]                                      slicer_level;
  logic [7:0]                                      gain_step;
  logic [3:0][6:0]                                 discard;
  logic [2:0]                                      active_window;
  logic [7:0]                                      active_slicer;
  logic [7:0]                                      active_step;

  logic [SUBCARRIERS-1:0]                          lane_has_three;
  logic [SUBCARRIERS-1:0]                          word_valid;
  logic [SUBCARRIERS-1:0][WORD_WIDTH-1:0]          word_data;
  logic [SUBCARRIERS-1:0]                          out_afull;
  logic [SUBCARRIERS-1:0][COEFFS*WSUM_WIDTH-1:0]   wsum;
  logic [SUBCARRIERS-1:0]                          wsum_full;

  logic [COEFFS*JONES_WIDTH-1:0]                   estimate;
  logic                                            estimate_live;
  logic [GAIN_WIDTH-1:0]                           gain;
  logic [GAIN_WIDTH/2-1:0]                         digit_negative;
  logic [GAIN_WIDTH/2-1:0]                         digit_one;
  logic [GAIN_WIDTH/2-1:0]                         digit_two;
  logic                                            gain_top;

  // clock
  cpr_clock_mux u_clock_mux (
    .func_clk  (clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  // reset, synchronized and then one register per level
  cpr_reset_sync u_reset_sync (
    .clk           (core_clock),
    .async_reset_n (rst_n),
    .sync_reset    (reset_sync)
  );

  always_ff @(posedge core_clock) begin
    rst_spine <= reset_sync;
    rst_local <= rst_spine;
  end

  // configuration
  cpr_config u_config (
    .clk             (core_clock),
    .reset           (rst_local),
    .cfg_id          (cfg_id),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_ready   (cfg_out_ready),
    .adv_local       (adv_local),
    .restart_local   (restart_local),
    .restart_pending (restart_pending),
    .estimate_live   (estimate_live),
    .active_window   (active_window),
    .active_slicer   (active_slicer),
    .active_step     (active_step),
    .gain            (gain),
    .enable          (enable),
    .restart_write   (restart_write),
    .window_code     (window_code),
    .slicer_level    (slicer_level),
    .gain_step       (gain_step),
    .discard         (discard)
  );

  // deskew lanes
  cpr_deskew_lane u_deskew0 (
    .clk        (core_clock),
    .reset      (rst_local),
    .scan_en    (scan_en),
    .enable     (enable),
    .discard    (discard[0]),
    .link_valid (eq0_valid),
    .link_data  (eq0_data),
    .link_ready (eq0_ready),
    .adv_local  (adv_local),
    .has_three  (lane_has_three[0]),
    .word_valid (word_valid[0]),
    .word_data  (word_data[0])
  );

  cpr_deskew_lane u_deskew1 (
    .clk        (core_clock),
    .reset      (rst_local),
    .scan_en    (scan_en),
    .enable     (enable),
    .discard    (discard[1]),
    .link_valid (eq1_valid),
    .link_data  (eq1_data),
    .link_ready (eq1_ready),
    .adv_local  (adv_local),
    .has_three  (lane_has_three[1]),
    .word_valid (word_valid[1]),
    .word_data  (word_data[1])
  );

  cpr_deskew_lane u_deskew2 (
    .clk        (core_clock),
    .reset      (rst_local),
    .scan_en    (scan_en),
    .enable     (enable),
    .discard    (discard[2]),
    .link_valid (eq2_valid),
    .link_data  (eq2_data),
    .link_ready (eq2_ready),
    .adv_local  (adv_local),
    .has_three  (lane_has_three[2]),
    .word_valid (word_valid[2]),
    .word_data  (word_data[2])
  );

  cpr_deskew_lane u_deskew3 (
    .clk        (core_clock),
    .reset      (rst_local),
    .scan_en    (scan_en),
    .enable     (enable),
    .discard    (discard[3]),
    .link_valid (eq3_valid),
    .link_data  (eq3_data),
    .link_ready (eq3_ready),
    .adv_local  (adv_local),
    .has_three  (lane_has_three[3]),
    .word_valid (word_valid[3]),
    .word_data  (word_data[3])
  );

  // advance and restart
  cpr_advance_control u_advance (
    .clk             (core_clock),
    .reset           (rst_local),
    .enable          (enable),
    .lane_has_three  (lane_has_three),
    .out_afull       (out_afull),
    .restart_write   (restart_write),
    .window_code     (window_code),
    .slicer_level    (slicer_level),
    .gain_step       (gain_step),
    .adv_spine       (adv_spine),
    .restart_spine   (restart_spine),
    .adv_local       (adv_local),
    .restart_local   (restart_local),
    .restart_pending (restart_pending),
    .active_window   (active_window),
    .active_slicer   (active_slicer),
    .active_step     (active_step)
  );

  // combiner and gain loop
  cpr_combiner u_combiner (
    .clk            (core_clock),
    .reset          (rst_local),
    .scan_en        (scan_en),
    .adv_local      (adv_local),
    .restart_local  (restart_local),
    .wsum           (wsum),
    .wsum_full      (wsum_full),
    .digit_negative (digit_negative),
    .digit_one      (digit_one),
    .digit_two      (digit_two),
    .gain_top       (gain_top),
    .estimate       (estimate),
    .estimate_live  (estimate_live)
  );

  cpr_gain_loop u_gain_loop (
    .clk            (core_clock),
    .reset          (rst_local),
    .scan_en        (scan_en),
    .adv_local      (adv_local),
    .restart_local  (restart_local),
    .active_window  (active_window),
    .active_step    (active_step),
    .estimate       (estimate),
    .estimate_live  (estimate_live),
    .gain           (gain),
    .digit_negative (digit_negative),
    .digit_one      (digit_one),
    .digit_two      (digit_two),
    .gain_top       (gain_top)
  );

  // partitions
  cpr_subcarrier u_sc0 (
    .clk             (core_clock),
    .rst             (rst_spine),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8 +: SCAN_CHAINS]),
    .scan_out        (scan_out[8 +: SCAN_CHAINS]),
    .adv_in          (adv_spine),
    .restart_in      (restart_spine),
    .window_code_in  (active_window),
    .slicer_level_in (active_slicer),
    .sym_valid_in    (word_valid[0]),
    .sym_data_in     (word_data[0]),
    .est_in          (estimate),
    .wsum_out        (wsum[0]),
    .wsum_full_out   (wsum_full[0]),
    .out_valid       (dm0_valid),
    .out_data        (dm0_data),
    .out_ready       (dm0_ready),
    .out_afull       (out_afull[0])
  );

  cpr_subcarrier u_sc1 (
    .clk             (core_clock),
    .rst             (rst_spine),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16 +: SCAN_CHAINS]),
    .scan_out        (scan_out[16 +: SCAN_CHAINS]),
    .adv_in          (adv_spine),
    .restart_in      (restart_spine),
    .window_code_in  (active_window),
    .slicer_level_in (active_slicer),
    .sym_valid_in    (word_valid[1]),
    .sym_data_in     (word_data[1]),
    .est_in          (estimate),
    .wsum_out        (wsum[1]),
    .wsum_full_out   (wsum_full[1]),
    .out_valid       (dm1_valid),
    .out_data        (dm1_data),
    .out_ready       (dm1_ready),
    .out_afull       (out_afull[1])
  );

  cpr_subcarrier u_sc2 (
    .clk             (core_clock),
    .rst             (rst_spine),
    .scan_en         (scan_en),
    .scan_in         (scan_in[24 +: SCAN_CHAINS]),
    .scan_out        (scan_out[24 +: SCAN_CHAINS]),
    .adv_in          (adv_spine),
    .restart_in      (restart_spine),
    .window_code_in  (active_window),
    .slicer_level_in (active_slicer),
    .sym_valid_in    (word_valid[2]),
    .sym_data_in     (word_data[2]),
    .est_in          (estimate),
    .wsum_out        (wsum[2]),
    .wsum_full_out   (wsum_full[2]),
    .out_valid       (dm2_valid),
    .out_data        (dm2_data),
    .out_ready       (dm2_ready),
    .out_afull       (out_afull[2])
  );

  cpr_subcarrier u_sc3 (
    .clk             (core_clock),
    .rst             (rst_spine),
    .scan_en         (scan_en),
    .scan_in         (scan_in[32 +: SCAN_CHAINS]),
    .scan_out        (scan_out[32 +: SCAN_CHAINS]),
    .adv_in          (adv_spine),
    .restart_in      (restart_spine),
    .window_code_in  (active_window),
    .slicer_level_in (active_slicer),
    .sym_valid_in    (word_valid[3]),
    .sym_data_in     (word_data[3]),
    .est_in          (estimate),
    .wsum_out        (wsum[3]),
    .wsum_full_out   (wsum_full[3]),
    .out_valid       (dm3_valid),
    .out_data        (dm3_data),
    .out_ready       (dm3_ready),
    .out_afull       (out_afull[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:0] = '0;

endmodule
