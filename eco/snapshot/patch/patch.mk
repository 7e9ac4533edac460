# Patch module of the snapshot ECO, synthesized with the top's own settings

export PLATFORM = asap7
export DESIGN_NAME = cpr_snapshot_eco
export DESIGN_NICKNAME = cpr_snapshot_eco
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)

SNAPSHOT_MODULE ?= $(PROJECT_ROOT)/eco/snapshot/rtl/cpr_snapshot.sv
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/cpr_pkg.sv $(PROJECT_ROOT)/eco/snapshot/rtl/cpr_revision.sv $(SNAPSHOT_MODULE) \
  $(PROJECT_ROOT)/eco/snapshot/patch/cpr_snapshot_eco.sv
export SDC_FILE = $(PROJECT_ROOT)/eco/snapshot/patch/cpr_snapshot_eco.sdc

# synthesis, as flow/common.mk sets it
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ASAP7_USE_VT = RVT LVT
