// Gate-level patch of the snapshot ECO on the outline change's routed netlist
//
// The routed netlist keeps cpr_config's registers but not its read multiplexer, so the read-data merge is made at
// the D pins of the output buffer's word registers. Their old D nets come in as main_d and skid_d, and the new
// ones leave as main_next and skid_next. A snapshot word can only be pushed in the READ state, where the buffer
// takes it into the main register when that is free and the skid register is empty, and into the skid register
// when that is empty. Every register output is taken from its QN pin, so the taps come in inverted.
module cpr_snapshot_eco
  import cpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // cpr_config taps
  input  logic                          state_write_n,
  input  logic                          state_read_n,
  input  logic                          head_valid_n,
  input  logic                          head_bit_n,
  input  logic [7:0]                    address_n,
  input  logic [31:0]                   adv_count_n,
  input  logic                          main_valid_n,
  input  logic                          skid_valid_n,
  input  logic                          cfg_out_ready,

  // estimate taps
  input  logic [COEFFS*JONES_WIDTH-1:0] estimate_n,

  // output buffer D pins
  input  logic [31:0]                   main_d,
  input  logic [31:0]                   skid_d,
  output logic [31:0]                   main_next,
  output logic [31:0]                   skid_next
);

  logic        reset;
  logic [7:0]  address;
  (* keep *) logic take;
  logic        valid;
  logic [31:0] read_data;
  logic [31:0] snapshot_word;
  logic        main_take;
  logic        skid_take;

  assign reset = ~reset_n;
  assign address = ~address_n;

  // snapshot write decode
  // The copy enable keeps its name in the layout (snapshot.take), where a
  // metal fix finds it.
  assign take = ~state_write_n & ~head_valid_n & (address == 8'h0E) & ~head_bit_n;

  cpr_snapshot u_snapshot (
    .clk       (clk),
    .reset     (reset),
    .take      (take),
    .estimate  (~estimate_n),
    .adv_count (~adv_count_n),
    .address   (address),
    .valid     (valid),
    .read_data (read_data)
  );

  // read-data merge
  always_comb begin
    snapshot_word = read_data;
    snapshot_word[3] = read_data[3] | ((address == 8'h08) & valid);
  end

  assign main_take = ~state_read_n & (main_valid_n | cfg_out_ready) & skid_valid_n;
  assign skid_take = ~state_read_n & skid_valid_n;
  assign main_next = main_d | ({32{main_take}} & snapshot_word);
  assign skid_next = skid_d | ({32{skid_take}} & snapshot_word);

endmodule
