# Shrunk revision of the top, an ECO on the base's database
#   make shrunk BUILD=<folder> NUM_CORES=<n>
# The base's level folders stay as they are, and the shrunk top is built in
# its own folder from the base's placed database to its own GDS.

SHRUNK = $(BUILD)/sarnen_cpr_shrunk
SHRUNK_STAMPS = $(SHRUNK)/stamps
SHRUNK_RESULTS = $(SHRUNK)/results/asap7/sarnen_cpr/base
BASE_RESULTS = $(BUILD)/sarnen_cpr/results/asap7/sarnen_cpr/base
BASE_STAMPS = $(BUILD)/sarnen_cpr/stamps

orfs_shrunk = $(call orfs,sarnen_cpr) DESIGN_CONFIG=$(CURDIR)/eco/sarnen_cpr_shrunk.mk WORK_HOME=$(CURDIR)/$(SHRUNK)
shrunk_settings = $(orfs_shrunk) $(addprefix print-,$(1)) | sed 's|$(CURDIR)/||g; /: *$$/d' > $(SHRUNK_STAMPS)/$(2).settings

SHRINK_VARS = DIE_AREA CORE_AREA MAKE_TRACKS TAPCELL_TCL PDN_TCL POST_PDN_TCL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
  CELL_PAD_IN_SITES_DETAIL_PLACEMENT DONT_USE_CELLS

# The partitions are reused as signed off, so the shrunk top is always built
# on the views of their final layouts.
SHRUNK_STAGES = place cts route final
.PHONY: shrunk $(addprefix shrunk-,$(SHRUNK_STAGES))
shrunk: shrunk-final
$(addprefix shrunk-,$(SHRUNK_STAGES)): shrunk-%:
	$(MAKE) --no-print-directory $(SHRUNK_STAMPS)/$*.done ABSTRACT_SOURCE=6_final

# outline change on the placed database
# The stage follows the base's place hash, so that any change of the base up to
# placement rebuilds the shrunk top too. The later stages run the base's own
# scripts and settings, which their stamps hold, so the shrunk top can be built
# beside the base's clock tree, routing and ECO instead of after them.
$(SHRUNK_STAMPS)/place.hash: FORCE $(BASE_STAMPS)/place.hash
	@mkdir -p $(SHRUNK_STAMPS)
	@$(call shrunk_settings,$(SHRINK_VARS),place)
	@$(stamp) $(SHRUNK_STAMPS)/place.settings $(BASE_STAMPS)/place.hash eco/shrink.tcl eco/sarnen_cpr_shrunk.mk \
	  flow/scripts/sarnen_cpr_tracks.tcl flow/scripts/sarnen_cpr_pdn.tcl flow/scripts/sarnen_cpr_m7_reserve.tcl

$(SHRUNK_STAMPS)/place.done: $(SHRUNK_STAMPS)/place.hash $(BASE_STAMPS)/place.done
	mkdir -p $(SHRUNK_RESULTS)
	cp $(BASE_RESULTS)/3_place.odb $(SHRUNK_RESULTS)/3_0_base.odb
	cp $(BASE_RESULTS)/3_place.sdc $(SHRUNK_RESULTS)/3_0_base.sdc
	$(orfs_shrunk) RUN_SCRIPT=$(CURDIR)/eco/shrink.tcl RUN_LOG_NAME_STEM=3_shrink run
	cp $(SHRUNK_RESULTS)/3_0_base.sdc $(SHRUNK_RESULTS)/3_place.sdc
	touch $@

# the flow's own stages of the top on the new outline
$(SHRUNK_STAMPS)/cts.hash: FORCE $(SHRUNK_STAMPS)/place.hash
	@$(call shrunk_settings,$(CTS_VARS),cts)
	@$(stamp) $(SHRUNK_STAMPS)/cts.settings $(SHRUNK_STAMPS)/place.hash flow/scripts/post_cts.tcl \
	  flow/scripts/sarnen_cpr_pre_cts.tcl flow/scripts/sarnen_cpr_post_cts.tcl flow/scripts/sarnen_cpr_clock_balance.tcl

$(SHRUNK_STAMPS)/cts.done: $(SHRUNK_STAMPS)/cts.hash $(SHRUNK_STAMPS)/place.done
	$(orfs_shrunk) do-cts
	touch $@

$(SHRUNK_STAMPS)/route.hash: FORCE $(SHRUNK_STAMPS)/cts.hash
	@$(call shrunk_settings,$(ROUTE_VARS),route)
	@$(stamp) $(SHRUNK_STAMPS)/route.settings $(SHRUNK_STAMPS)/cts.hash flow/scripts/sarnen_cpr_global_route.tcl \
	  eco/shrunk_global_route.tcl

$(SHRUNK_STAMPS)/route.done: $(SHRUNK_STAMPS)/route.hash $(SHRUNK_STAMPS)/cts.done
	$(orfs_shrunk) do-route
	touch $@

$(SHRUNK_STAMPS)/final.hash: FORCE $(SHRUNK_STAMPS)/route.hash
	@$(call shrunk_settings,$(FINAL_VARS),final)
	@$(stamp) $(SHRUNK_STAMPS)/final.settings $(SHRUNK_STAMPS)/route.hash $(ECO_sarnen_cpr) \
	  flow/scripts/eco_procs.tcl flow/scripts/eco_route.tcl $(SKEW_sarnen_cpr) 'setting:ECO_CORNERS=$(ECO_CORNERS)' 'setting:ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_sarnen_cpr)'

$(SHRUNK_STAMPS)/final.done: $(SHRUNK_STAMPS)/final.hash $(SHRUNK_STAMPS)/route.done
	$(orfs_shrunk) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(call eco_sessions,$(SHRUNK_RESULTS),$(orfs_shrunk) 'CORNERS=$(ECO_CORNERS)' \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_sarnen_cpr) RUN_SCRIPT=$(CURDIR)/$(ECO_sarnen_cpr))
	$(orfs_shrunk) 'CORNERS=$(ECO_CORNERS)' RUN_SCRIPT=$(CURDIR)/$(SKEW_sarnen_cpr) RUN_LOG_NAME_STEM=6_skew run
	$(orfs_shrunk) do-6_report elapsed do-gds
	touch $@
