// One subcarrier's partition of the tracker. On each advance it registers a
// symbol word and the current estimate, makes tentative 16QAM decisions and
// keeps the sliding-window Jones sums that the top combines into the next
// estimate. The raw words wait in an SRAM until the estimate centered on them
// arrives, are derotated with it and leave through an 8-entry output FIFO.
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

  localparam int TENTATIVE_WIDTH = 13;
  localparam int PRODUCT_WIDTH = 12;
  localparam logic [2:0] WINDOW_CODE_RESET = 3'd3;
  localparam logic [7:0] SLICER_LEVEL_RESET = 8'd64;

  // local control
  logic rst_local;
  logic adv_local;
  logic restart_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
    adv_local <= adv_in;
    restart_local <= restart_in;
  end

  // pipeline clock gates
  // Every gate stays open for the whole reset, so the synchronous reset
  // reaches the control state even while the core is stalled.
  logic gate_enable;
  logic front_clk;
  logic history_clk;
  logic window_clk;
  logic output_clk;

  assign gate_enable = adv_local | rst_local;

  cpr_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  cpr_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  cpr_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  cpr_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // settings in use
  logic [2:0] window_code;
  logic [2:0] window_code_next;
  logic [7:0] slicer_level;
  logic [6:0] trailing_lag;
  logic [6:0] await_lag;

  always_comb begin
    window_code_next = window_code;
    if (rst_local) begin
      window_code_next = WINDOW_CODE_RESET;
    end else if (restart_local) begin
      window_code_next = window_code_in;
    end
  end

  always_ff @(posedge front_clk) begin
    window_code <= window_code_next;
    if (rst_local) begin
      slicer_level <= SLICER_LEVEL_RESET;
    end else if (restart_local) begin
      slicer_level <= slicer_level_in;
    end
  end

  // The trailing word is read W/2 + 1 entries behind the write, the awaiting
  // word D - 2 = W/4 + 7 entries behind it.
  assign trailing_lag = {1'b0, window_code_next, 3'b000} + 7'd9;
  assign await_lag = {2'b00, window_code_next, 2'b00} + 7'd11;

  // stage 1
  logic [COEFFS*JONES_WIDTH-1:0] estimate;
  logic [WORD_WIDTH-1:0] word;

  always_ff @(posedge front_clk) begin
    estimate <= est_in;
    word <= sym_data_in;
  end

  // valid flags of the words in flight
  logic window_valid;
  logic output_valid;

  cpr_valid_line u_valid (
    .clk          (front_clk),
    .rst          (rst_local),
    .restart      (restart_local),
    .sym_valid    (sym_valid_in),
    .window_code  (window_code),
    .window_valid (window_valid),
    .output_valid (output_valid)
  );

  // stages 2 to 4, tentative decisions
  logic [8*TENTATIVE_WIDTH-1:0] tentative;
  logic [WORD_WIDTH-1:0] tentative_word;
  logic [15:0] decisions;
  logic [WORD_WIDTH-1:0] decided_word;

  cpr_tentative_derotator u_tentative (
    .clk        (front_clk),
    .estimate   (estimate),
    .word       (word),
    .derotated  (tentative),
    .word_out   (tentative_word)
  );

  cpr_slicer u_slicer (
    .clk          (front_clk),
    .slicer_level (slicer_level),
    .derotated    (tentative),
    .word         (tentative_word),
    .decisions    (decisions),
    .word_out     (decided_word)
  );

  // trailing edge of the window
  logic [15:0] trailing_decisions;
  logic [WORD_WIDTH-1:0] trailing_word;

  cpr_decision_history u_history (
    .clk                (history_clk),
    .decisions          (decisions),
    .window_code        (window_code),
    .trailing_decisions (trailing_decisions)
  );

  cpr_word_delay u_trail (
    .clk        (clk),
    .gated_clk  (window_clk),
    .rst        (rst_local),
    .advance    (adv_local),
    .restart    (restart_local),
    .read_lag   (trailing_lag),
    .write_data (word),
    .read_word  (trailing_word)
  );

  // stages 5 and 6, window sums
  logic [COEFFS*PRODUCT_WIDTH-1:0] entering_products;
  logic [COEFFS*PRODUCT_WIDTH-1:0] leaving_products;

  cpr_jones_product u_entering_products (
    .clk       (window_clk),
    .word      (decided_word),
    .decisions (decisions),
    .products  (entering_products)
  );

  cpr_jones_product u_leaving_products (
    .clk       (window_clk),
    .word      (trailing_word),
    .decisions (trailing_decisions),
    .products  (leaving_products)
  );

  cpr_window_sums u_sums (
    .clk               (window_clk),
    .rst               (rst_local),
    .restart           (restart_local),
    .word_valid        (window_valid),
    .window_code       (window_code),
    .entering_products (entering_products),
    .leaving_products  (leaving_products),
    .sums              (wsum_out),
    .full              (wsum_full_out)
  );

  // output path
  logic [WORD_WIDTH-1:0] await_word;
  logic [WORD_WIDTH-1:0] output_word;
  logic fifo_write;

  cpr_word_delay u_await (
    .clk        (clk),
    .gated_clk  (output_clk),
    .rst        (rst_local),
    .advance    (adv_local),
    .restart    (restart_local),
    .read_lag   (await_lag),
    .write_data (word),
    .read_word  (await_word)
  );

  cpr_output_derotator u_derotator (
    .clk       (output_clk),
    .estimate  (estimate),
    .word      (await_word),
    .derotated (output_word)
  );

  assign fifo_write = adv_local & output_valid;

  cpr_output_fifo u_fifo (
    .clk        (clk),
    .rst        (rst_local),
    .rst_next   (rst),
    .write      (fifo_write),
    .write_data (output_word),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .out_afull  (out_afull)
  );

  assign scan_out = '0;

endmodule
