// Shared sizes of the tracker
package cpr_pkg;

  // Jones coefficient width, 8 to 10; 1.0 is 2**(JONES_WIDTH-2)
  localparam int JONES_WIDTH = 8;

  localparam int SYMBOL_WIDTH = 32;
  localparam int WORD_WIDTH = 64;
  localparam int WSUM_WIDTH = 18;
  localparam int COEFFS = 8;
  localparam int GAIN_WIDTH = 12;
  localparam int GAIN_SHIFT = 26 - JONES_WIDTH;
  localparam int SCAN_CHAINS = 8;
  localparam int SUBCARRIERS = 4;

  // E seed and gain-loop target: 1.6 of a unitary matrix
  localparam int SEED = (16 * (1 << (JONES_WIDTH - 2)) + 5) / 10;
  localparam int ENERGY_TARGET = 2 * SEED * SEED;

endpackage
