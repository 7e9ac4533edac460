# Ports of the metal fix's patch on the tapeout revision's routed netlist
# port	kind	object (a net, or a register name without the cell suffix, then the pin)
# The copy enable is cut at the input of the buffer that drives snapshot.take.
take	cut_input	snapshot.take
take_next	cut_output	snapshot.take
# restart_local is taken from a buffered copy on M2 to M4 alone, behind the register's QN and one inverter, because
# the QN net itself has wires on M5.
restart_local	follower	u_advance.restart_local/QN net5408 odd
