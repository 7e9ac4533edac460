# Own checks of the final layouts and of the summed IR drop

PYTHON ?= python3
FINAL_FLOW ?= build/flow
FINAL_SELFTEST = build/checks/final/selftest
IR_PARTITION_REPORT ?= build/signoff/cpr_subcarrier/report.json
IR_TOP_REPORT ?= build/signoff/sarnen_cpr/report.json

final_odb = $(FINAL_FLOW)/$(1)/results/asap7/$(1)/base/6_final.odb
openroad_run = openroad -exit -no_init -threads 2

.PHONY: check-final-cpr_subcarrier check-final-sarnen_cpr check-ir-sum check-power-sources check-final-selftest

check-final-cpr_subcarrier check-final-sarnen_cpr: check-final-%:
	CHECK_LEVEL=$* CHECK_INPUT=$(call final_odb,$*) $(openroad_run) scripts/check_final.tcl

check-ir-sum:
	$(PYTHON) scripts/ir_sum.py --partition $(IR_PARTITION_REPORT) --top $(IR_TOP_REPORT)

# The top's IR sources in its sign-off configuration must follow its core
# and M7 straps: scripts/power_sources.py rewrites them.
check-power-sources:
	$(PYTHON) scripts/power_sources.py --check

# Each case edits a copy of a final database, and the check must miss the
# named target on it with exit status 1. The IR sum must miss on a top over
# its share, and must not judge (status 2) without the top's figures.
final_case = mkdir -p $(FINAL_SELFTEST) && \
  CASE_INPUT=$(call final_odb,$(1)) CASE_OUTPUT=$(FINAL_SELFTEST)/$(2).odb \
  $(openroad_run) tests/cases/final_$(2).tcl > $(FINAL_SELFTEST)/$(2).case.log 2>&1 || \
  { echo "check-final-selftest: case $(2) not written, see $(FINAL_SELFTEST)/$(2).case.log"; exit 1; }; \
  status=0; CHECK_LEVEL=$(1) CHECK_INPUT=$(FINAL_SELFTEST)/$(2).odb $(openroad_run) scripts/check_final.tcl \
  > $(FINAL_SELFTEST)/$(2).log 2>&1 || status=$$?; \
  grep -E '^(FAIL|ERROR)  ' $(FINAL_SELFTEST)/$(2).log; \
  if [ $$status -ne 1 ] || ! grep -q '^FAIL  $(3)' $(FINAL_SELFTEST)/$(2).log; then \
    echo "check-final-selftest: exit $$status without a miss of '$(3)' on $(2)"; exit 1; fi
expect_status = status=0; $(2) || status=$$?; \
  if [ $$status -ne $(1) ]; then echo "check-final-selftest: exit $$status, not $(1): $(2)"; exit 1; fi

check-final-selftest:
	@$(call final_case,cpr_subcarrier,core_enlarged,utilization at least 50%)
	@$(call final_case,cpr_subcarrier,slvt_past_quarter,SLVT at most 25%)
	@$(call final_case,cpr_subcarrier,pin_on_wrong_edge,pins sym_valid_in)
	@$(call final_case,sarnen_cpr,m7_on_kept_track,every third M7 track)
	@$(call expect_status,1,$(PYTHON) scripts/ir_sum.py --partition tests/cases/ir_sum_partition.json \
	  --top tests/cases/ir_sum_top_over_share.json)
	@$(call expect_status,2,$(PYTHON) scripts/ir_sum.py --partition tests/cases/ir_sum_partition.json \
	  --top tests/cases/ir_sum_top_without_ir.json)
	@echo "check-final-selftest: every check missed its bad input"
