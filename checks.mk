# Own checks beside signoff: reset to known values, estimation loop length and scan shift

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CHECK_LEVELS ?= cpr_subcarrier sarnen_cpr
SCAN_STAGE ?= 3_place
SCAN_FLOW ?= build/flow
SCAN_SELFTEST = build/checks/scan_selftest

# top revision
# The top's final checks read the level folder TOP_LEVEL: sarnen_cpr for the
# base, sarnen_cpr_shrunk for the shrunk revision. Both hold the design
# sarnen_cpr. Check folders of the shrunk revision end in _shrunk.
TOP_LEVEL ?= sarnen_cpr
TOP_SUFFIX = $(patsubst sarnen_cpr%,%,$(TOP_LEVEL))
top_results = $(1)/$(TOP_LEVEL)/results/asap7/sarnen_cpr/base
level_folder_cpr_subcarrier = cpr_subcarrier
level_folder_sarnen_cpr = $(TOP_LEVEL)

.PHONY: checks check-reset-x check-loop check-loop-netlist check-selftest $(addprefix check-scan-,$(CHECK_LEVELS))

checks: check-reset-x check-loop $(addprefix check-scan-,$(CHECK_LEVELS))

# RTL checks read design.json, or with CHECK_DESIGN=eco/snapshot/design.json
# the tapeout revision's patched RTL (after make snapshot-src).
CHECK_DESIGN ?= design.json
CHECK_WORK_SUFFIX = $(if $(filter design.json,$(CHECK_DESIGN)),,_$(basename $(notdir $(patsubst %/design.json,%,$(CHECK_DESIGN)))))

check-reset-x:
	$(PYTHON) scripts/check_reset_x.py --flow-home $(FLOW_HOME) --design $(CHECK_DESIGN) \
	  --work build/checks/reset_x$(CHECK_WORK_SUFFIX)

check-loop:
	$(PYTHON) scripts/check_loop_latency.py --flow-home $(FLOW_HOME) --design $(CHECK_DESIGN) \
	  --work build/checks/loop$(CHECK_WORK_SUFFIX)

# The same count on the placed netlists of both levels, or on the final ones
# with SCAN_STAGE=6_final.
LOOP_NETLISTS = build/checks/loop_netlist$(TOP_SUFFIX)

check-loop-netlist:
	$(PYTHON) scripts/check_scan_shift.py sarnen_cpr --folder $(TOP_LEVEL) --stage $(SCAN_STAGE) --flow $(SCAN_FLOW) \
	  --work $(LOOP_NETLISTS) --write-netlist
	$(PYTHON) scripts/check_loop_latency.py --flow-home $(FLOW_HOME) --work $(LOOP_NETLISTS) --top sarnen_cpr \
	  --netlist $(LOOP_NETLISTS)/sarnen_cpr.v --netlist $(LOOP_NETLISTS)/cpr_subcarrier.v

$(addprefix check-scan-,$(CHECK_LEVELS)): check-scan-%:
	$(PYTHON) scripts/check_scan_shift.py $* --folder $(level_folder_$*) --stage $(SCAN_STAGE) --flow $(SCAN_FLOW) \
	  --flow-home $(FLOW_HOME)

# Each check must miss on its bad input with exit status 1. Status 2 means
# that it could not run, which fails here too. The scan check is given a
# broken chain, which its trace finds, and a flop that does not shift, which
# only its simulation finds.
expect_miss = status=0; $(1) || status=$$?; \
  if [ $$status -ne 1 ]; then echo "check-selftest: exit $$status, not a miss: $(1)"; exit 1; fi

check-selftest:
	@$(call expect_miss,$(PYTHON) scripts/check_reset_x.py --flow-home $(FLOW_HOME) \
	  --work build/checks/reset_x_selftest --patch tests/cases/check_reset_x_fifo_valid.patch)
	@$(call expect_miss,$(PYTHON) scripts/check_loop_latency.py --flow-home $(FLOW_HOME) \
	  --work build/checks/loop_selftest --top check_loop_eleven tests/cases/check_loop_eleven.sv)
	$(PYTHON) scripts/check_scan_shift.py cpr_subcarrier --stage $(SCAN_STAGE) --work $(SCAN_SELFTEST) --write-netlist
	$(PYTHON) tests/cases/check_scan_break_chain.py $(SCAN_SELFTEST)/cpr_subcarrier.v $(SCAN_SELFTEST)/broken_si.v --pin SI
	@$(call expect_miss,$(PYTHON) scripts/check_scan_shift.py cpr_subcarrier --flow-home $(FLOW_HOME) \
	  --work $(SCAN_SELFTEST) --netlist $(SCAN_SELFTEST)/broken_si.v)
	$(PYTHON) tests/cases/check_scan_break_chain.py $(SCAN_SELFTEST)/cpr_subcarrier.v $(SCAN_SELFTEST)/broken_se.v --pin SE
	@$(call expect_miss,$(PYTHON) scripts/check_scan_shift.py cpr_subcarrier --flow-home $(FLOW_HOME) \
	  --work $(SCAN_SELFTEST) --netlist $(SCAN_SELFTEST)/broken_se.v)
	@echo "check-selftest: every check missed its bad input"

# checks of the final layouts
-include checks_timing.mk
-include checks_targets.mk
