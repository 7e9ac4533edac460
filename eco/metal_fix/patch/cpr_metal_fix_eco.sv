// Gate-level patch of the metal fix on the tapeout revision's routed netlist
//
// The snapshot's copy enable (snapshot.take) also takes the advance that applies a restart.
module cpr_metal_fix_eco (
  input  logic take,
  input  logic restart_local,
  output logic take_next
);

  assign take_next = take | restart_local;

endmodule
