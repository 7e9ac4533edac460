# Tapeout revision: the snapshot ECO on the outline change's final database
#   make snapshot BUILD=<folder> NUM_CORES=<n>
# make signoff runs it on SNAPSHOT_CORES threads, pinned because the detailed
# router's result depends on the thread count. Eight leave the other seven
# cores to the sign-off of the levels that are done.
# The outline change's folders stay as they are. The patched RTL is
# synthesized as the equivalence reference, the patch module on its own, and
# the ECO stage writes the revision's layout into its own folder.

SNAPSHOT_CORES = 8
TAPEOUT = $(BUILD)/sarnen_cpr_snapshot
TAPEOUT_STAMPS = $(TAPEOUT)/stamps
TAPEOUT_RESULTS = $(TAPEOUT)/results/asap7/sarnen_cpr/base
TAPEOUT_PATCH = $(TAPEOUT)/patch
TAPEOUT_DESIGN = eco/snapshot/design.json

orfs_snapshot = $(call orfs,sarnen_cpr) DESIGN_CONFIG=$(CURDIR)/eco/sarnen_cpr_shrunk.mk \
  WORK_HOME=$(CURDIR)/$(TAPEOUT) DESIGN_JSON=$(TAPEOUT_DESIGN)
orfs_patch = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/eco/snapshot/patch/patch.mk WORK_HOME=$(CURDIR)/$(TAPEOUT_PATCH) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=1 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' SYNTH_STAGE=1
tapeout_settings = $(1) $(addprefix print-,$(2)) | sed 's|$(CURDIR)/||g; /: *$$/d' > $(TAPEOUT_STAMPS)/$(3).settings

.PHONY: snapshot snapshot-synth snapshot-patch
snapshot: $(TAPEOUT_STAMPS)/final.done $(TAPEOUT_STAMPS)/synth.done
snapshot-synth: $(TAPEOUT_STAMPS)/synth.done
snapshot-patch: $(TAPEOUT_STAMPS)/patch.done

# equivalence reference
# The patched top is synthesized as the base was, on the partition's views.
$(TAPEOUT_STAMPS)/synth.hash: FORCE build/snapshot/stamps/src.hash $(BUILD)/cpr_subcarrier/stamps/abstract.hash
	@mkdir -p $(TAPEOUT_STAMPS)
	@$(call tapeout_settings,$(orfs_snapshot) SYNTH_STAGE=1 'DONT_USE_CELLS=$(SYNTH_DONT_USE)',$(SYNTH_VARS),synth)
	@$(stamp) $(TAPEOUT_STAMPS)/synth.settings build/snapshot/stamps/src.hash $(BUILD)/cpr_subcarrier/stamps/abstract.hash \
	  $(TAPEOUT_DESIGN) $(wildcard eco/snapshot/rtl/*.sv) flow/constraints/sarnen_cpr.func.sdc

$(TAPEOUT_STAMPS)/synth.done: $(TAPEOUT_STAMPS)/synth.hash build/snapshot/stamps/src.done $(BUILD)/cpr_subcarrier/stamps/abstract.done
	$(orfs_snapshot) SYNTH_STAGE=1 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	scripts/synth_cells.py $(TAPEOUT)/reports/asap7/sarnen_cpr/base/synth_stat.txt > $(TAPEOUT)/synth_cells.txt
	cat $(TAPEOUT)/synth_cells.txt
	touch $@

# patch module
# The snapshot module and the merge into cpr_config's output buffer, mapped
# by the flow's own synthesis script with the top's settings.
$(TAPEOUT_STAMPS)/patch.hash: FORCE
	@mkdir -p $(TAPEOUT_STAMPS)
	@$(call tapeout_settings,$(orfs_patch),$(SYNTH_VARS),patch)
	@$(stamp) $(TAPEOUT_STAMPS)/patch.settings rtl/cpr_pkg.sv eco/snapshot/rtl/cpr_revision.sv eco/snapshot/rtl/cpr_snapshot.sv \
	  eco/snapshot/patch/cpr_snapshot_eco.sv eco/snapshot/patch/cpr_snapshot_eco.sdc eco/snapshot/patch/patch.mk

$(TAPEOUT_STAMPS)/patch.done: $(TAPEOUT_STAMPS)/patch.hash
	rm -rf $(TAPEOUT_PATCH)
	$(orfs_patch) do-yosys-canonicalize do-yosys
	cp $(TAPEOUT_PATCH)/results/asap7/cpr_snapshot_eco/base/1_2_yosys.v $(TAPEOUT_PATCH)/patch.v
	touch $@

# ECO stage
# It starts from the outline change's final database and changes nothing of
# the base's or the outline change's folders. The layout session adds, places
# and routes the patch, the next one repairs the ECO's cone on extracted
# parasitics with every other cell and net held, and the last one checks what
# was kept and writes the results. The patch cells are held to the north band
# between x = 60 and 180 um, above y = 243 um. The spare groups of
# eco/snapshot/spares.tsv are added in the layout session.
TAPEOUT_SCRIPTS = eco/snapshot/eco_snapshot.tcl eco/snapshot/eco_snapshot_procs.tcl eco/snapshot/eco_spares.tcl \
  eco/snapshot/eco_snapshot_timing.tcl eco/snapshot/eco_snapshot_route.tcl flow/scripts/eco_procs.tcl
TAPEOUT_BAND = SNAPSHOT_BAND_X_LOW=60 SNAPSHOT_BAND_X_HIGH=180 SNAPSHOT_BAND_Y_LOW=243
TAPEOUT_TIMING = $(orfs_snapshot) 'CORNERS=slow typical fast' ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_sarnen_cpr) \
  RUN_SCRIPT=$(CURDIR)/eco/snapshot/eco_snapshot_timing.tcl
define TAPEOUT_RECIPE
	for suffix in odb sdc spef v; do cp $(SHRUNK_RESULTS)/6_final.$$suffix $(TAPEOUT_RESULTS)/6_snapshot_start.$$suffix; done
	cp $(SHRUNK_RESULTS)/6_final.sdc $(TAPEOUT_RESULTS)/6_1_fill.sdc
	$(TAPEOUT_TIMING) SNAPSHOT_STEP=start RUN_LOG_NAME_STEM=6_snapshot_timing_start run
	$(orfs_snapshot) $(TAPEOUT_BAND) SNAPSHOT_PATCH=$(CURDIR)/$(TAPEOUT_PATCH)/patch.v \
	  SNAPSHOT_TAPS=$(CURDIR)/eco/snapshot/taps.tsv SNAPSHOT_SPARES=$(CURDIR)/eco/snapshot/spares.tsv RUN_SCRIPT=$(CURDIR)/eco/snapshot/eco_snapshot.tcl \
	  RUN_LOG_NAME_STEM=6_snapshot run
	$(TAPEOUT_TIMING) SNAPSHOT_STEP=eco RUN_LOG_NAME_STEM=6_snapshot_eco run
	$(TAPEOUT_TIMING) SNAPSHOT_STEP=final RUN_LOG_NAME_STEM=6_snapshot_final run
	$(orfs_snapshot) do-6_report elapsed
endef
$(TAPEOUT_STAMPS)/final.hash: FORCE $(SHRUNK_STAMPS)/final.hash $(TAPEOUT_STAMPS)/patch.hash
	@$(call tapeout_settings,$(orfs_snapshot),$(FINAL_VARS),final)
	@$(stamp) $(TAPEOUT_STAMPS)/final.settings $(SHRUNK_STAMPS)/final.hash $(TAPEOUT_STAMPS)/patch.hash \
	  eco/snapshot/taps.tsv eco/snapshot/spares.tsv $(TAPEOUT_SCRIPTS) 'setting:$(TAPEOUT_BAND)' 'setting:ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_sarnen_cpr)'

$(TAPEOUT_STAMPS)/final.done: $(TAPEOUT_STAMPS)/final.hash $(SHRUNK_STAMPS)/final.done $(TAPEOUT_STAMPS)/patch.done
	mkdir -p $(TAPEOUT_RESULTS)
	$(TAPEOUT_RECIPE)
	$(orfs_snapshot) do-gds
	touch $@
