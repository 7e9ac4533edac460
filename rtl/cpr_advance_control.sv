// Advance and restart launch at the channel crossing. The core advances when the deskew is enabled, every
// lane holds at least 3 words and no output FIFO is almost full. The request is registered as adv_spine and
// once more at each level, and a pending restart leaves with the next request as restart_spine, together
// with the settings that become active.
module cpr_advance_control (
  input  logic       clk,
  input  logic       reset,

  // advance conditions
  input  logic       enable,
  input  logic [3:0] lane_has_three,
  input  logic [3:0] out_afull,

  // restart request and settings from the register file
  input  logic       restart_write,
  input  logic [2:0] window_code,
  input  logic [7:0] slicer_level,
  input  logic [7:0] gain_step,

  // advance and restart, spine and local
  output logic       adv_spine,
  output logic       restart_spine,
  output logic       adv_local,
  output logic       restart_local,

  // settings in use
  output logic       restart_pending,
  output logic [2:0] active_window,
  output logic [7:0] active_slicer,
  output logic [7:0] active_step
);

  logic request;
  logic launch;

  assign request = enable & (&lane_has_three) & ~(|out_afull) & ~reset;

  // Two writes of CTRL are at least two cycles apart, so launches never fall on consecutive cycles and the
  // active settings hold until the partitions have applied the restart.
  assign launch = restart_pending & request;

  // spine and local registers
  always_ff @(posedge clk) begin
    adv_spine <= request;
    restart_spine <= launch;
    adv_local <= adv_spine;
    restart_local <= restart_spine;
  end

  // pending restart
  always_ff @(posedge clk) begin
    if (reset) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= (restart_pending | restart_write) & ~launch;
    end
  end

  // settings in use
  always_ff @(posedge clk) begin
    if (reset) begin
      active_window <= 3'd3;
      active_slicer <= 8'd64;
      active_step <= 8'd4;
    end else if (launch) begin
      active_window <= window_code;
      active_slicer <= slicer_level;
      active_step <= gain_step;
    end
  end

endmodule
