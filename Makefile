# Sarnen-CPR: synthesis to layout of the partition and the top

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
ABSTRACT_SOURCE ?= 3_place
BUILD ?= build/flow
PARTITION_VIEWS = $(BUILD)/cpr_subcarrier/views

# Synthesis must map plain flops to DFFHQN*, which have a scan twin, so it
# leaves out DFFHQx4 and the scan flops. After the scan swap, timing repair
# may resize the scan flops. The platform sets DONT_USE_CELLS itself, so each
# list goes on make's command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# build/ may be a link to a cache folder that a fresh machine lacks.
$(shell mkdir -p "$$(readlink -m build)")

.PHONY: all ci ci-flow signoff abstract clean-flow FORCE
all: final-sarnen_cpr

# the own checks beside sign-off
include checks.mk

# The top's track plan leaves a third of M7 to the chip. The platform sets
# MAKE_TRACKS itself too, so the top's script goes on the command line.
ORFS_ARGS_sarnen_cpr = MAKE_TRACKS=$(CURDIR)/flow/scripts/sarnen_cpr_tracks.tcl \
  PARTITION_VIEWS=$(CURDIR)/$(PARTITION_VIEWS)

# Each call runs its targets one after the other. Under make signoff's -j 2,
# a call shared the jobserver and started do-gds beside do-6_report, before
# 6_final.def was written, once the other revision's stage had ended (run 18).
orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$(DONT_USE)' $(ORFS_ARGS_$(1))
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base
stamp = flow/stamp.sh $@
level_rtl = $(shell $(call orfs,$(1)) print-VERILOG_FILES | sed 's/^VERILOG_FILES: //; s|$(CURDIR)/||g')

# flow variables that each stage reads
SYNTH_VARS = VERILOG_FILES SDC_FILE SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_BLACKBOXES \
  SYNTH_ARGS SYNTH_MINIMUM_KEEP_SIZE CORNER ASAP7_USE_VT ADDER_MAP_FILE ABC_CLOCK_PERIOD_IN_PS \
  ABC_AREA DONT_USE_CELLS LIB_FILES
FLOORPLAN_VARS = DIE_AREA CORE_AREA WEST_MARGIN SOUTH_MARGIN SPINE CHANNEL CORNERS SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS \
  IO_CONSTRAINTS MACRO_PLACEMENT_TCL PDN_TCL POST_PDN_TCL MAKE_TRACKS TAPCELL_TCL POST_FLOORPLAN_TCL \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS SCAN_CHAIN_LIMIT \
  DONT_USE_CELLS
PLACE_VARS = PLACE_DENSITY PLACE_PINS_ARGS PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL \
  POST_GLOBAL_PLACE_TCL POST_DETAIL_PLACE_TCL GPL_TIMING_DRIVEN \
  GPL_ROUTABILITY_DRIVEN CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
  COMBINER_CHANNEL_COEFFS BAND_FENCE_HEIGHT FENCE_UTILIZATION SLEW_MARGIN CAP_MARGIN
CTS_VARS = CTS_ARGS SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL LEVEL_SDC HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
  SLEW_MARGIN CAP_MARGIN
ROUTE_VARS = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL ROUTING_LAYER_ADJUSTMENT DETAILED_ROUTE_ARGS SLEW_MARGIN CAP_MARGIN \
  ENABLE_RESISTANCE_AWARE SKIP_INCREMENTAL_REPAIR
FINAL_VARS = PRE_FINAL_REPORT_TCL USE_FILL GDS_ALLOW_EMPTY

# Values of a stage's variables as the flow sees them, with the checkout's
# own path taken out so that another clone hashes alike.
settings = $(call orfs,$(1)) $(4) $(addprefix print-,$(2)) | sed 's|$(CURDIR)/||g; /: *$$/d' > $(BUILD)/$(1)/stamps/$(3).settings

# Each level's final stage repairs once more on extracted parasitics, as an
# ECO on the routed database. The partition had none until run 13, whose
# layout left 93 pins over the slew limit (up to 424 ps on a 50-load net that
# global route had estimated under it) and missed setup by 52 ps.
ECO_sarnen_cpr = flow/scripts/eco.tcl
ECO_cpr_subcarrier = flow/scripts/eco.tcl

# Sign-off judges hold at the typical corner too, where the top missed an
# input's hold by 8.7 ps that neither flow corner showed (run 08e), so the ECO
# repairs at all three.
ECO_CORNERS = slow typical fast

# The top keeps 25 ps of hold margin at every corner. The partition keeps its
# flow's 15 ps: at 25 ps its ECO put two more buffers on out_ready, which
# every setup path from that input crosses (run 13, 50 ps on the view's
# setup value), for hold at the output registers clocked 85 ps after the mean.
ECO_HOLD_MARGIN_sarnen_cpr = 25
ECO_HOLD_MARGIN_cpr_subcarrier = 15

# After the ECO, the last setup misses at SS are mended on the routed
# database (flow/scripts/skew.tcl): the gates and buffers on the worst paths
# of endpoints within 12 ps of a miss take SLVT cells of the same footprint
# where hold keeps 10 ps, registers that still miss take a later clock from a
# buffer of their own inside the port clock window, and a south crossing into
# a north partition gets a repeater in the spine channel. The top's
# configuration input link missed by 18.0 ps in run 15, flat timing read its
# input paths 9.4 ps worse than the flow in run 16, and skew buffers alone left
# the outline change's link registers over the flat port window in run 18.
SKEW_sarnen_cpr = flow/scripts/skew.tcl

# The ECO runs in one session unless the detailed router stops with DRT-1231:
# the pass is then routed in new sessions, and eco.tcl leaves the file
# 6_eco_resume.tcl for the next pass, which runs in a session of its own.
# Arguments: the level's results folder, then the flow's command.
eco_sessions = rm -f $(1)/6_eco_resume.tcl; \
  for session in 1 2 3; do \
    stem=6_eco; if [ $$session -gt 1 ]; then stem=6_eco_$$session; fi; \
    $(2) RUN_LOG_NAME_STEM=$$stem run || exit 1; \
    test -f $(1)/6_eco_resume.tcl || break; \
  done; \
  test ! -f $(1)/6_eco_resume.tcl

# stages of one level
# Each stage's hash covers its own inputs and the previous stage's hash, and
# the stamp is rewritten only when that hash changes, so a stage reruns when
# its inputs' content changes and never for a date alone.
define level_stages
$(BUILD)/$(1)/stamps/synth.hash: FORCE $(2)
	@mkdir -p $(BUILD)/$(1)/stamps
	@$$(call settings,$(1),$$(SYNTH_VARS),synth,SYNTH_STAGE=1 'DONT_USE_CELLS=$$(SYNTH_DONT_USE)')
	@$$(stamp) $(BUILD)/$(1)/stamps/synth.settings $$(call level_rtl,$(1)) \
	  flow/constraints/$(1).func.sdc $(3)

$(BUILD)/$(1)/stamps/synth.done: $(BUILD)/$(1)/stamps/synth.hash $(2)
	$$(call orfs,$(1)) SYNTH_STAGE=1 'DONT_USE_CELLS=$$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	scripts/synth_cells.py $$(call reports,$(1))/synth_stat.txt > $(BUILD)/$(1)/synth_cells.txt
	cat $(BUILD)/$(1)/synth_cells.txt
	touch $$@

$(BUILD)/$(1)/stamps/floorplan.hash: FORCE $(BUILD)/$(1)/stamps/synth.hash
	@$$(call settings,$(1),$$(FLOORPLAN_VARS),floorplan)
	@$$(stamp) $(BUILD)/$(1)/stamps/floorplan.settings $(BUILD)/$(1)/stamps/synth.hash flow/scripts/scan_swap.tcl \
	  flow/scripts/pin_rows.tcl flow/scripts/$(1)_pins.tcl flow/scripts/$(1)_macros.tcl \
	  flow/scripts/$(1)_pdn.tcl $(4)

$(BUILD)/$(1)/stamps/floorplan.done: $(BUILD)/$(1)/stamps/floorplan.hash $(BUILD)/$(1)/stamps/synth.done
	$$(call orfs,$(1)) do-1_synth do-floorplan
	touch $$@

$(BUILD)/$(1)/stamps/place.hash: FORCE $(BUILD)/$(1)/stamps/floorplan.hash
	@$$(call settings,$(1),$$(PLACE_VARS),place)
	@$$(stamp) $(BUILD)/$(1)/stamps/place.settings $(BUILD)/$(1)/stamps/floorplan.hash flow/scripts/scan_stitch.tcl \
	  flow/scripts/connect_supplies.tcl $(5)

$(BUILD)/$(1)/stamps/place.done: $(BUILD)/$(1)/stamps/place.hash $(BUILD)/$(1)/stamps/floorplan.done
	$$(call orfs,$(1)) do-place
	touch $$@

$(BUILD)/$(1)/stamps/cts.hash: FORCE $(BUILD)/$(1)/stamps/place.hash
	@$$(call settings,$(1),$$(CTS_VARS),cts)
	@$$(stamp) $(BUILD)/$(1)/stamps/cts.settings $(BUILD)/$(1)/stamps/place.hash flow/scripts/post_cts.tcl \
	  $(wildcard flow/scripts/$(1)_pre_cts.tcl flow/scripts/$(1)_post_cts.tcl flow/scripts/$(1)_clock_balance.tcl)

$(BUILD)/$(1)/stamps/cts.done: $(BUILD)/$(1)/stamps/cts.hash $(BUILD)/$(1)/stamps/place.done
	$$(call orfs,$(1)) do-cts
	touch $$@

$(BUILD)/$(1)/stamps/route.hash: FORCE $(BUILD)/$(1)/stamps/cts.hash
	@$$(call settings,$(1),$$(ROUTE_VARS),route)
	@$$(stamp) $(BUILD)/$(1)/stamps/route.settings $(BUILD)/$(1)/stamps/cts.hash \
	  $(wildcard flow/scripts/$(1)_global_route.tcl flow/scripts/$(1)_post_global_route.tcl)

$(BUILD)/$(1)/stamps/route.done: $(BUILD)/$(1)/stamps/route.hash $(BUILD)/$(1)/stamps/cts.done
	$$(call orfs,$(1)) do-route
	touch $$@

$(BUILD)/$(1)/stamps/final.hash: FORCE $(BUILD)/$(1)/stamps/route.hash
	@$$(call settings,$(1),$$(FINAL_VARS),final)
	@$$(stamp) $(BUILD)/$(1)/stamps/final.settings $(BUILD)/$(1)/stamps/route.hash $(ECO_$(1)) \
	  $(if $(ECO_$(1)),flow/scripts/eco_procs.tcl flow/scripts/eco_route.tcl) $(SKEW_$(1)) \
	  $(if $(ECO_$(1)),'setting:ECO_CORNERS=$(ECO_CORNERS)' 'setting:ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1))')

$(BUILD)/$(1)/stamps/final.done: $(BUILD)/$(1)/stamps/final.hash $(BUILD)/$(1)/stamps/route.done
	$$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(if $(ECO_$(1)),$$(call eco_sessions,$(BUILD)/$(1)/results/asap7/$(1)/base,$$(call orfs,$(1)) \
	  'CORNERS=$(ECO_CORNERS)' ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) RUN_SCRIPT=$(CURDIR)/$(ECO_$(1))))
	$(if $(SKEW_$(1)),$$(call orfs,$(1)) 'CORNERS=$(ECO_CORNERS)' \
	  RUN_SCRIPT=$(CURDIR)/$(SKEW_$(1)) RUN_LOG_NAME_STEM=6_skew run)
	$$(call orfs,$(1)) do-6_report elapsed do-gds
	touch $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1)
synth-$(1): $(BUILD)/$(1)/stamps/synth.done
floorplan-$(1): $(BUILD)/$(1)/stamps/floorplan.done
place-$(1): $(BUILD)/$(1)/stamps/place.done
cts-$(1): $(BUILD)/$(1)/stamps/cts.done
route-$(1): $(BUILD)/$(1)/stamps/route.done
final-$(1): $(BUILD)/$(1)/stamps/final.done
endef

# The top reads the partition's views from synthesis on.
TOP_VIEW_FILES = $(PARTITION_VIEWS)/cpr_subcarrier.lef $(PARTITION_VIEWS)/cpr_subcarrier_slow.lib \
  $(PARTITION_VIEWS)/cpr_subcarrier_typical.lib $(PARTITION_VIEWS)/cpr_subcarrier_fast.lib \
  $(PARTITION_VIEWS)/cpr_subcarrier_clock_slow.txt

$(eval $(call level_stages,cpr_subcarrier,,,,))
$(eval $(call level_stages,sarnen_cpr,$(BUILD)/cpr_subcarrier/stamps/abstract.done,\
  $(TOP_VIEW_FILES),flow/scripts/sarnen_cpr_tracks.tcl flow/scripts/sarnen_cpr_m7_reserve.tcl,\
  flow/scripts/sarnen_cpr_clock_root.tcl flow/scripts/sarnen_cpr_scan_pins.tcl flow/scripts/sarnen_cpr_regions.tcl \
  flow/scripts/sarnen_cpr_fence_release.tcl))

# partition views
# The views come from ABSTRACT_SOURCE of the partition's run: 3_place or 4_cts
# lets the top start early, 6_final gives the views that are handed off.
ABSTRACT_STAGE_3_place = place
ABSTRACT_STAGE_4_cts = cts
ABSTRACT_STAGE_6_final = final

$(BUILD)/cpr_subcarrier/stamps/abstract.hash: FORCE \
  $(BUILD)/cpr_subcarrier/stamps/$(ABSTRACT_STAGE_$(ABSTRACT_SOURCE)).hash
	@$(stamp) $(BUILD)/cpr_subcarrier/stamps/$(ABSTRACT_STAGE_$(ABSTRACT_SOURCE)).hash \
	  flow/scripts/abstract.tcl setting:ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)

$(BUILD)/cpr_subcarrier/stamps/abstract.done: $(BUILD)/cpr_subcarrier/stamps/abstract.hash \
  $(BUILD)/cpr_subcarrier/stamps/$(ABSTRACT_STAGE_$(ABSTRACT_SOURCE)).done
	mkdir -p $(PARTITION_VIEWS)
	for corner in slow typical fast; do \
	  $(call orfs,cpr_subcarrier) CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	    VIEWS_DIR=$(CURDIR)/$(PARTITION_VIEWS) RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	    run || exit 1; \
	done
	touch $@

abstract: $(BUILD)/cpr_subcarrier/stamps/abstract.done

# an own OpenROAD script in a level's flow environment, for example
#   make run-cpr_subcarrier SCRIPT=scripts/placed_timing.tcl ARGS='CORNERS=slow TIMING_STAGE=3_place'
run-%:
	$(call orfs,$*) $(ARGS) RUN_SCRIPT=$(abspath $(SCRIPT)) \
	  RUN_LOG_NAME_STEM=$(basename $(notdir $(SCRIPT))) run

# continuous integration
ci:
	scripts/ci.sh

ci-flow:
	scripts/ci_flow.sh

# whole sign-off of both levels and the three top revisions from final layouts
# The command's reports go to build/signoff/ and their key lines to runs/. The
# base and the shrunk top are built side by side from the base's placement,
# each on NUM_CORES threads (7 on this machine's 15 cores), by one make so that
# each stamp is written once. The tapeout revision's ECO stage follows alone,
# on SNAPSHOT_CORES threads (eco/snapshot_eco.mk).
signoff:
	$(MAKE) final-cpr_subcarrier BUILD=$(BUILD) NUM_CORES=$(NUM_CORES)
	$(MAKE) abstract ABSTRACT_SOURCE=6_final BUILD=$(BUILD) NUM_CORES=$(NUM_CORES)
	$(MAKE) place-sarnen_cpr ABSTRACT_SOURCE=6_final BUILD=$(BUILD) NUM_CORES=$(NUM_CORES)
	$(MAKE) -j 2 $(BUILD)/sarnen_cpr/stamps/final.done $(BUILD)/sarnen_cpr_shrunk/stamps/final.done \
	  ABSTRACT_SOURCE=6_final BUILD=$(BUILD) NUM_CORES=$(NUM_CORES)
	$(MAKE) snapshot ABSTRACT_SOURCE=6_final BUILD=$(BUILD) NUM_CORES=$(SNAPSHOT_CORES)
	$(MAKE) views BUILD=$(BUILD) NUM_CORES=$(NUM_CORES)
	scripts/signoff_all.sh $(BUILD)

clean-flow:
	rm -rf $(BUILD)/cpr_subcarrier $(BUILD)/sarnen_cpr

FORCE:

include eco/shrink.mk

# tapeout revision, the snapshot ECO on the outline change
include eco/snapshot.mk
include eco/snapshot_eco.mk

# hand-off views of both revisions
include views.mk
include eco/metal_fix/src.mk
