# Functional constraints with 100 ps on the wire into u_sc0's clk pin, which puts that partition's clock out of line
source [file join [file dirname [info script]] ../../flow/constraints/sarnen_cpr.func.sdc]

# wire into u_sc0's clk pin
set clock_net [get_nets -of_objects [get_pins u_sc0/clk]]
set clock_driver [get_pins -of_objects $clock_net -filter "direction == output"]
set clock_loads [get_pins -of_objects [get_nets u_sc0/clk] -filter "direction == input"]
set_assigned_delay -net -from $clock_driver -to $clock_loads 100
