# cpr_subcarrier, the partition hardened once and placed four times

export DESIGN_NAME = cpr_subcarrier
export DESIGN_NICKNAME = cpr_subcarrier
DESIGN_JSON = designs/cpr_subcarrier.json
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# synthesis
export SYNTH_HIERARCHICAL = 0

# floorplan
# From synthesis at JONES_WIDTH 8: 4,977 um2 of cells, 252 um2 more once
# 3,457 flops take their scan twins, about 40 um2 of taps and 550 um2 of
# register files give 5,819 um2, which fills 51.4% of a 106.92 x 105.84 um
# core (392 rows). A width of 0.024 um past a multiple of 0.048 keeps the north
# and south M5 pins on the top's tracks when the partition is mirrored, and a
# height on the 2.16 um grid keeps rows and M4 tracks in step.
export DIE_AREA = 0 0 109.080 108.000
export CORE_AREA = 1.080 1.080 108.000 106.920
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/cpr_subcarrier_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/cpr_subcarrier_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/cpr_subcarrier_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
# The scan pins are left to the pin placer on the inner edge.
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:* -exclude left:*
