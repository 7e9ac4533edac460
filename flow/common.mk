# Flow settings shared by both levels

export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export CONSTRAINTS = $(PROJECT_ROOT)/flow/constraints

# sources, as the level's design file for sign-off lists them
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/$(DESIGN_JSON)))
export SDC_FILE = $(CONSTRAINTS)/$(DESIGN_NAME).func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
REGISTER_FILE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(REGISTER_FILE_LIB)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# Slow corner, no adder map and no ABC pass inside synth: Yosys keeps its own
# fast adders and ABC maps once, for delay, at the clock period.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# threshold voltages
# ABC maps to RVT and LVT only. SLVT enters after placement, where timing
# repair swaps critical cells, so SLVT stays under a quarter of the cells.
ifeq ($(SYNTH_STAGE),1)
export ASAP7_USE_VT = RVT LVT
else
export ASAP7_USE_VT = RVT LVT SLVT
endif

# timing corners after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGISTER_FILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGISTER_FILE_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(REGISTER_FILE_LIB)

# floorplan
export PIN_ROWS_TCL = $(FLOW_SCRIPTS)/pin_rows.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export SCAN_CHAINS = 8
export SCAN_CHAIN_LIMIT = 600

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# reports
export SKIP_REPORT_METRICS = 1
