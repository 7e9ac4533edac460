# Hand-off views of the top for chip integration, one folder a revision

# Views are build products: each call rebuilds the revision's folder from its
# final layout. VIEWS_RUN names the flow run in the folder's index.
VIEWS_OUT ?= $(BUILD)/views
VIEWS_CORES ?= 1
VIEWS_RUN ?=
VIEWS_LEVEL_base = sarnen_cpr
VIEWS_LEVEL_shrunk = sarnen_cpr_shrunk
VIEWS_LEVEL_tapeout = sarnen_cpr_snapshot
VIEWS_LEVEL_fix = sarnen_cpr_metal_fix
VIEWS_CONFIG_base ?= flow/sarnen_cpr.mk
VIEWS_CONFIG_shrunk ?= eco/sarnen_cpr_shrunk.mk
VIEWS_CONFIG_tapeout ?= eco/sarnen_cpr_shrunk.mk
VIEWS_CONFIG_fix ?= eco/sarnen_cpr_shrunk.mk
views_results = $(BUILD)/$(VIEWS_LEVEL_$(1))/results/asap7/sarnen_cpr/base

# One OpenROAD session on a revision's final layout in the top's flow
# environment. Its log goes to the views folder, so that the build folder
# is only read.
views_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(VIEWS_CONFIG_$(1)) WORK_HOME=$(CURDIR)/$(BUILD)/$(VIEWS_LEVEL_$(1)) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(VIEWS_CORES) $(ORFS_ARGS_sarnen_cpr) \
  LOG_DIR=$(abspath $(VIEWS_OUT)/$(1)/logs) VIEWS_DIR=$(abspath $(VIEWS_OUT)/$(1)) \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=$(2) $(3) run

# The tapeout set is the snapshot ECO's layout, on the outline change's
# outline and pins, and the fix set the metal fix on the tapeout's layout.
.PHONY: views views-base views-shrunk views-tapeout views-fix views-selftest
views: views-base views-shrunk views-tapeout views-fix

# The three Liberty corners each take a session of their own: with several
# corners loaded, every model gets the slow clock-to-output.
views-base views-shrunk views-tapeout views-fix: views-%:
	@test -n "$(VIEWS_OUT)"
	@test -f $(call views_results,$*)/6_final.odb || \
	  { echo "views-$*: no final layout in $(call views_results,$*)"; exit 1; }
	rm -rf $(VIEWS_OUT)/$*
	mkdir -p $(VIEWS_OUT)/$*/logs
	$(call views_session,$*,layout,VIEWS_STEP=layout)
	for corner in slow typical fast; do \
	  $(call views_session,$*,liberty_$$corner,VIEWS_STEP=liberty CORNERS=$$corner) || exit 1; \
	done
	for mode in func shift; do \
	  $(call views_session,$*,sdc_$$mode,VIEWS_STEP=sdc VIEWS_MODE=$$mode) || exit 1; \
	done
	cp $(call views_results,$*)/6_final.gds $(VIEWS_OUT)/$*/sarnen_cpr.gds
	cp $(call views_results,$*)/6_final.v $(VIEWS_OUT)/$*/sarnen_cpr.v
	scripts/views_index.sh $* $(VIEWS_OUT)/$* $(call views_results,$*) '$(VIEWS_RUN)' > $(VIEWS_OUT)/$*/index.txt
	cat $(VIEWS_OUT)/$*/index.txt

# The M7 check must miss on the tool's closed abstract, which covers the
# kept tracks, and on strips over pairs of the block's tracks, which are wide
# metal and stand too close to them. Exit status 2 means that it could not run.
VIEWS_SELFTEST = build/checks/views_selftest
views_check = VIEWS_STEP=check VIEWS_LEF=$(1) TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  openroad -exit -no_init -threads 1 flow/scripts/views.tcl

views-selftest:
	@mkdir -p $(VIEWS_SELFTEST)
	@for case in views_m7_closed views_m7_strips; do \
	  status=0; $(call views_check,tests/cases/$$case.lef) > $(VIEWS_SELFTEST)/$$case.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|ERROR)  ' $(VIEWS_SELFTEST)/$$case.log; \
	  if [ $$status -ne 1 ]; then echo "views-selftest: exit $$status, not a miss, on $$case.lef"; exit 1; fi; \
	done
	@echo "views-selftest: the M7 check missed every bad abstract"
