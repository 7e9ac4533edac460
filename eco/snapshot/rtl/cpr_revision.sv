// Revision number from tie cells, one pair a bit
// Each bit is driven by its own tie cell, with a tie cell of the other value
// beside it and unconnected, so a metal-only change flips the bit by moving
// the one connection. Synthesis keeps both cells as instantiated.
module cpr_revision #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] value
);

  for (genvar i = 0; i < 4; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_R u_low  (.L(low));

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
