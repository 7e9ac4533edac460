// Gate-level patch of the metal fix on the tapeout revision's routed netlist
//
// The snapshot's copy enable (snapshot.take) also takes the advance that applies a restart. The routed netlist has
// restart_local only as the QN pin of its register, so the tap comes in inverted.
module cpr_metal_fix_eco (
  input  logic take,
  input  logic restart_local_n,
  output logic take_next
);

  assign take_next = take | ~restart_local_n;

endmodule
