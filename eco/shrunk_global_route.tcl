# Routing capacity of the shrunk top

# With the band cut to 35.64 um, the register files reach to 1.1 um below the
# north edge, and every wire between the spine and the lanes now crosses a
# file on M6 or passes the spine's top. On the run 08e base, the global router
# left 3603 overflows there after the clock tree at the platform's 25%
# reduction, and none at 15%. M5 then keeps the base's own 10%.
set_global_routing_layer_adjustment M2-M7 0.15
source $::env(FLOW_SCRIPTS)/sarnen_cpr_global_route.tcl
