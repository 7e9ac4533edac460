# Metal fix revision: the restart's snapshot built on the tapeout revision's spares
#   make metal-fix BUILD=<folder> NUM_CORES=<n>
# make signoff runs it on METAL_FIX_CORES threads. The tapeout revision's
# folders stay as they are; the fix writes its layout into its own folder.
# The twice-patched RTL is synthesized as the equivalence reference, and the
# patch module is mapped onto the spare masters alone.

METAL_FIX_CORES = 4
METAL_FIX_REVISION = 2
METAL_FIX = $(BUILD)/sarnen_cpr_metal_fix
METAL_FIX_STAMPS = $(METAL_FIX)/stamps
METAL_FIX_RESULTS = $(METAL_FIX)/results/asap7/sarnen_cpr/base
METAL_FIX_PATCH = $(METAL_FIX)/patch
METAL_FIX_DESIGN = eco/metal_fix/design.json

orfs_metal_fix = $(call orfs,sarnen_cpr) DESIGN_CONFIG=$(CURDIR)/eco/sarnen_cpr_shrunk.mk \
  WORK_HOME=$(CURDIR)/$(METAL_FIX) DESIGN_JSON=$(METAL_FIX_DESIGN)
metal_fix_settings = $(1) $(addprefix print-,$(2)) | sed 's|$(CURDIR)/||g; /: *$$/d' > $(METAL_FIX_STAMPS)/$(3).settings

.PHONY: metal-fix metal-fix-synth metal-fix-patch
metal-fix: $(METAL_FIX_STAMPS)/final.done $(METAL_FIX_STAMPS)/synth.done
metal-fix-synth: $(METAL_FIX_STAMPS)/synth.done
metal-fix-patch: $(METAL_FIX_STAMPS)/patch.done

# equivalence reference
$(METAL_FIX_STAMPS)/synth.hash: FORCE $(METAL_FIX_SRC_STAMPS)/src.hash $(BUILD)/cpr_subcarrier/stamps/abstract.hash
	@mkdir -p $(METAL_FIX_STAMPS)
	@$(call metal_fix_settings,$(orfs_metal_fix) SYNTH_STAGE=1 'DONT_USE_CELLS=$(SYNTH_DONT_USE)',$(SYNTH_VARS),synth)
	@$(stamp) $(METAL_FIX_STAMPS)/synth.settings $(METAL_FIX_SRC_STAMPS)/src.hash \
	  $(BUILD)/cpr_subcarrier/stamps/abstract.hash $(METAL_FIX_DESIGN) flow/constraints/sarnen_cpr.func.sdc

$(METAL_FIX_STAMPS)/synth.done: $(METAL_FIX_STAMPS)/synth.hash $(METAL_FIX_SRC_STAMPS)/src.done \
  $(BUILD)/cpr_subcarrier/stamps/abstract.done
	$(orfs_metal_fix) SYNTH_STAGE=1 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	scripts/synth_cells.py $(METAL_FIX)/reports/asap7/sarnen_cpr/base/synth_stat.txt > $(METAL_FIX)/synth_cells.txt
	cat $(METAL_FIX)/synth_cells.txt
	touch $@

# patch module on the spare masters
METAL_FIX_PATCH_INPUTS = eco/metal_fix/patch/cpr_metal_fix_eco.sv eco/metal_fix/synth_patch.py eco/snapshot/spares.tsv

$(METAL_FIX_STAMPS)/patch.hash: FORCE
	@mkdir -p $(METAL_FIX_STAMPS)
	@$(stamp) $(METAL_FIX_PATCH_INPUTS)

$(METAL_FIX_STAMPS)/patch.done: $(METAL_FIX_STAMPS)/patch.hash
	rm -rf $(METAL_FIX_PATCH)
	$(PYTHON) eco/metal_fix/synth_patch.py --flow-home $(FLOW_HOME) --spares eco/snapshot/spares.tsv \
	  --source eco/metal_fix/patch/cpr_metal_fix_eco.sv --top cpr_metal_fix_eco --work $(METAL_FIX_PATCH)
	touch $@

# fix stage
# The edit session maps the patch onto the nearest free spares, cuts the copy
# enable at its last buffer and moves the revision bits' loads. A joined net
# with wires on V4 and above keeps them: the stubs to the pins it lost go,
# and each pin it gained becomes a branch net to a port on its nearest M2 to
# M4 segment. Every other wire is held with the FIXED type, the joined nets
# and branches are routed on M2 to M4 guides, the branches join their nets,
# and the held wires are set back and compared with the start. The last
# session stops the stage if any cell changed, and writes the results.
METAL_FIX_SCRIPTS = eco/metal_fix/eco_metal_fix.tcl eco/metal_fix/hold_wires.py eco/metal_fix/eco_metal_fix_branch.tcl \
  eco/metal_fix/eco_metal_fix_route.tcl \
  eco/metal_fix/eco_metal_fix_final.tcl eco/snapshot/eco_snapshot_procs.tcl
METAL_FIX_TIMING = $(orfs_metal_fix) 'CORNERS=slow typical fast' RUN_SCRIPT=$(CURDIR)/eco/metal_fix/eco_metal_fix_final.tcl
hold_wires = openroad -python -no_splash -exit -threads $(NUM_CORES) eco/metal_fix/hold_wires.py

$(METAL_FIX_STAMPS)/final.hash: FORCE $(TAPEOUT_STAMPS)/final.hash $(METAL_FIX_STAMPS)/patch.hash
	@mkdir -p $(METAL_FIX_STAMPS)
	@$(call metal_fix_settings,$(orfs_metal_fix),$(FINAL_VARS),final)
	@$(stamp) $(METAL_FIX_STAMPS)/final.settings $(TAPEOUT_STAMPS)/final.hash $(METAL_FIX_STAMPS)/patch.hash \
	  eco/metal_fix/taps.tsv $(METAL_FIX_SCRIPTS) 'setting:METAL_FIX_REVISION=$(METAL_FIX_REVISION)'

$(METAL_FIX_STAMPS)/final.done: $(METAL_FIX_STAMPS)/final.hash $(TAPEOUT_STAMPS)/final.done $(METAL_FIX_STAMPS)/patch.done
	rm -rf $(METAL_FIX_RESULTS) $(METAL_FIX)/logs $(METAL_FIX)/reports/asap7/sarnen_cpr/base/metal_fix_*
	mkdir -p $(METAL_FIX_RESULTS)
	for suffix in odb sdc spef v; do cp $(TAPEOUT_RESULTS)/6_final.$$suffix $(METAL_FIX_RESULTS)/6_metal_fix_start.$$suffix; done
	$(orfs_metal_fix) METAL_FIX_PATCH=$(CURDIR)/$(METAL_FIX_PATCH)/patch.v METAL_FIX_TAPS=$(CURDIR)/eco/metal_fix/taps.tsv \
	  METAL_FIX_REVISION=$(METAL_FIX_REVISION) RUN_SCRIPT=$(CURDIR)/eco/metal_fix/eco_metal_fix.tcl \
	  RUN_LOG_NAME_STEM=6_metal_fix run
	$(hold_wires) plan $(METAL_FIX_RESULTS)/6_metal_fix_start.odb $(METAL_FIX_RESULTS)/6_metal_fix_edit.odb \
	  $(METAL_FIX_RESULTS)/6_metal_fix_joined.txt $(METAL_FIX_RESULTS)/6_metal_fix_branches.txt
	$(orfs_metal_fix) RUN_SCRIPT=$(CURDIR)/eco/metal_fix/eco_metal_fix_branch.tcl RUN_LOG_NAME_STEM=6_metal_fix_branch run
	$(hold_wires) hold $(METAL_FIX_RESULTS)/6_metal_fix_start.odb $(METAL_FIX_RESULTS)/6_metal_fix_branch.odb \
	  $(METAL_FIX_RESULTS)/6_metal_fix_joined.txt $(METAL_FIX_RESULTS)/6_metal_fix_hold.odb
	$(orfs_metal_fix) RUN_SCRIPT=$(CURDIR)/eco/metal_fix/eco_metal_fix_route.tcl RUN_LOG_NAME_STEM=6_metal_fix_route run
	$(hold_wires) release $(METAL_FIX_RESULTS)/6_metal_fix_start.odb $(METAL_FIX_RESULTS)/6_metal_fix_routed.odb \
	  $(METAL_FIX_RESULTS)/6_metal_fix_joined.txt $(METAL_FIX_RESULTS)/6_metal_fix_released.odb
	$(METAL_FIX_TIMING) METAL_FIX_STEP=start RUN_LOG_NAME_STEM=6_metal_fix_timing_start run
	$(METAL_FIX_TIMING) METAL_FIX_STEP=final RUN_LOG_NAME_STEM=6_metal_fix_final run
	$(orfs_metal_fix) do-6_report elapsed
	$(orfs_metal_fix) do-gds
	touch $@
