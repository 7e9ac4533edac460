# sarnen_cpr, shrunk revision: the north edge 14.04 um further south

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/sarnen_cpr.mk

# floorplan
# The 14.04 um are 52 rows of 0.27 um, all taken from the band, which keeps
# 35.64 um for the 33.6 um register files. The files stand where the base put
# them, with their top 0.048 um below the new core.
export DIE_AREA = 0 0 238.776 266.760
export CORE_AREA = 1.080 1.080 237.696 265.680

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/eco/shrunk_global_route.tcl
