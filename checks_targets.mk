# Own checks of the final layouts and of the summed IR drop

PYTHON ?= python3
FINAL_FLOW ?= build/flow
FINAL_SELFTEST = build/checks/final/selftest

# The top's report comes from its revision's sign-off run, whose configuration
# is named after the level folder.
IR_PARTITION_REPORT ?= build/signoff/cpr_subcarrier/report.json
IR_TOP_REPORT ?= build/signoff/$(TOP_LEVEL)/report.json

final_odb = $(FINAL_FLOW)/$(1)/results/asap7/$(1)/base/6_final.odb
openroad_run = openroad -exit -no_init -threads 2

.PHONY: check-final-cpr_subcarrier check-final-sarnen_cpr check-ir-sum check-power-sources check-final-selftest

check-final-cpr_subcarrier:
	CHECK_LEVEL=cpr_subcarrier CHECK_INPUT=$(call final_odb,cpr_subcarrier) $(openroad_run) scripts/check_final.tcl

check-final-sarnen_cpr:
	CHECK_LEVEL=$(TOP_LEVEL) CHECK_INPUT=$(call top_results,$(FINAL_FLOW))/6_final.odb $(openroad_run) scripts/check_final.tcl

check-ir-sum:
	$(PYTHON) scripts/ir_sum.py --partition $(IR_PARTITION_REPORT) --top $(IR_TOP_REPORT) --top-config $(TOP_LEVEL)

# The top's IR sources in its sign-off configuration must follow its core
# and M7 straps: scripts/power_sources.py rewrites them.
top_settings_sarnen_cpr = flow/sarnen_cpr.mk
top_settings_sarnen_cpr_shrunk = eco/sarnen_cpr_shrunk.mk
top_settings_sarnen_cpr_snapshot = eco/sarnen_cpr_shrunk.mk
top_settings_sarnen_cpr_metal_fix = eco/sarnen_cpr_shrunk.mk

check-power-sources:
	$(PYTHON) scripts/power_sources.py --mk $(top_settings_$(TOP_LEVEL)) --config signoff/$(TOP_LEVEL).toml --check

# Each case edits a copy of a final database, and the check must miss the
# named target on it with exit status 1. The base's own layout, judged as the
# shrunk revision, must miss the outline. The IR sum must miss on a top over
# its share, and must not judge (status 2) without the top's figures or on
# the base's report in place of the shrunk's.
final_verdict = status=0; CHECK_LEVEL=$(1) CHECK_INPUT=$(2) $(openroad_run) scripts/check_final.tcl \
  > $(FINAL_SELFTEST)/$(3).log 2>&1 || status=$$?; \
  grep -E '^(FAIL|ERROR)  ' $(FINAL_SELFTEST)/$(3).log; \
  if [ $$status -ne 1 ] || ! grep -q '^FAIL  $(4)' $(FINAL_SELFTEST)/$(3).log; then \
    echo "check-final-selftest: exit $$status without a miss of '$(4)' on $(3)"; exit 1; fi
final_case = mkdir -p $(FINAL_SELFTEST) && \
  CASE_INPUT=$(call final_odb,$(1)) CASE_OUTPUT=$(FINAL_SELFTEST)/$(2).odb \
  $(openroad_run) tests/cases/final_$(2).tcl > $(FINAL_SELFTEST)/$(2).case.log 2>&1 || \
  { echo "check-final-selftest: case $(2) not written, see $(FINAL_SELFTEST)/$(2).case.log"; exit 1; }; \
  $(call final_verdict,$(1),$(FINAL_SELFTEST)/$(2).odb,$(2),$(3))
expect_status = status=0; $(2) || status=$$?; \
  if [ $$status -ne $(1) ]; then echo "check-final-selftest: exit $$status, not $(1): $(2)"; exit 1; fi

check-final-selftest:
	@$(call final_case,cpr_subcarrier,core_enlarged,utilization at least 50%)
	@$(call final_case,cpr_subcarrier,slvt_past_quarter,SLVT at most 25%)
	@$(call final_case,cpr_subcarrier,pin_on_wrong_edge,pins sym_valid_in)
	@$(call final_case,sarnen_cpr,m7_on_kept_track,every third M7 track)
	@mkdir -p $(FINAL_SELFTEST)
	@$(call final_verdict,sarnen_cpr_shrunk,$(call final_odb,sarnen_cpr),base_as_shrunk,die of 238.776 x 266.76 um)
	@$(call expect_status,1,$(PYTHON) scripts/ir_sum.py --partition tests/cases/ir_sum_partition.json \
	  --top tests/cases/ir_sum_top_over_share.json)
	@$(call expect_status,2,$(PYTHON) scripts/ir_sum.py --partition tests/cases/ir_sum_partition.json \
	  --top tests/cases/ir_sum_top_without_ir.json)
	@$(call expect_status,2,$(PYTHON) scripts/ir_sum.py --partition tests/cases/ir_sum_partition.json \
	  --top tests/cases/ir_sum_top_over_share.json --top-config sarnen_cpr_shrunk)
	@echo "check-final-selftest: every check missed its bad input"

# Pins of the shrunk top against the base's: west, east and south exactly,
# north in order and in x, moved down with the edge.
shrunk_odb = $(FINAL_FLOW)/sarnen_cpr_shrunk/results/asap7/sarnen_cpr/base/6_final.odb
PINS_SELFTEST = build/checks/pins_shrunk/selftest

.PHONY: check-pins-shrunk check-pins-shrunk-selftest

check-pins-shrunk:
	BASE_INPUT=$(call final_odb,sarnen_cpr) SHRUNK_INPUT=$(shrunk_odb) $(openroad_run) scripts/check_pins_shrunk.tcl

# Each case edits a copy of the shrunk top, and the comparison must miss the
# named item with exit status 1. Without the shrunk database it must not
# judge (status 2).
pins_case = mkdir -p $(PINS_SELFTEST) && \
  CASE_INPUT=$(shrunk_odb) CASE_OUTPUT=$(PINS_SELFTEST)/$(1).odb \
  $(openroad_run) tests/cases/pins_shrunk_$(1).tcl > $(PINS_SELFTEST)/$(1).case.log 2>&1 || \
  { echo "check-pins-shrunk-selftest: case $(1) not written, see $(PINS_SELFTEST)/$(1).case.log"; exit 1; }; \
  status=0; BASE_INPUT=$(call final_odb,sarnen_cpr) SHRUNK_INPUT=$(PINS_SELFTEST)/$(1).odb \
  $(openroad_run) scripts/check_pins_shrunk.tcl > $(PINS_SELFTEST)/$(1).log 2>&1 || status=$$?; \
  grep -E '^(FAIL|ERROR)  ' $(PINS_SELFTEST)/$(1).log; \
  if [ $$status -ne 1 ] || ! grep -q '^FAIL  $(2)' $(PINS_SELFTEST)/$(1).log; then \
    echo "check-pins-shrunk-selftest: exit $$status without a miss of '$(2)' on $(1)"; exit 1; fi

check-pins-shrunk-selftest:
	@$(call pins_case,south_moved,west.*south pins keep layer and shape)
	@$(call pins_case,north_swapped,north pin order)
	@status=0; BASE_INPUT=$(call final_odb,sarnen_cpr) SHRUNK_INPUT=$(PINS_SELFTEST)/absent.odb \
	  $(openroad_run) scripts/check_pins_shrunk.tcl > $(PINS_SELFTEST)/absent.log 2>&1 || status=$$?; \
	  grep -E '^ERROR  ' $(PINS_SELFTEST)/absent.log; \
	  if [ $$status -ne 2 ]; then echo "check-pins-shrunk-selftest: exit $$status, not 2, without a database"; exit 1; fi
	@echo "check-pins-shrunk-selftest: the pin comparison missed every bad input"

# The tapeout revision keeps every pin of the outline change exactly.
snapshot_odb = $(FINAL_FLOW)/sarnen_cpr_snapshot/results/asap7/sarnen_cpr/base/6_final.odb

.PHONY: check-pins-snapshot check-pins-snapshot-selftest
check-pins-snapshot:
	BASE_INPUT=$(shrunk_odb) SHRUNK_INPUT=$(snapshot_odb) NORTH_SHIFT=0 $(openroad_run) scripts/check_pins_shrunk.tcl

# Judged against the base, whose north edge lies 14.04 um higher, the same
# comparison must miss.
check-pins-snapshot-selftest:
	@mkdir -p $(PINS_SELFTEST)
	@status=0; BASE_INPUT=$(call final_odb,sarnen_cpr) SHRUNK_INPUT=$(snapshot_odb) NORTH_SHIFT=0 \
	  $(openroad_run) scripts/check_pins_shrunk.tcl > $(PINS_SELFTEST)/snapshot_on_base.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|ERROR)  ' $(PINS_SELFTEST)/snapshot_on_base.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL  north edge 0 um lower' $(PINS_SELFTEST)/snapshot_on_base.log; then \
	    echo "check-pins-snapshot-selftest: exit $$status without a miss of the north edge"; exit 1; fi
	@echo "check-pins-snapshot-selftest: the exact comparison missed the base's outline"

# Nothing of the outline change outside the snapshot ECO's cone may change.
# A report with one start net routed again must miss.
snapshot_keep_report = $(FINAL_FLOW)/sarnen_cpr_snapshot/reports/asap7/sarnen_cpr/base/snapshot_keep.txt

.PHONY: check-snapshot-keep check-snapshot-keep-selftest
check-snapshot-keep:
	$(PYTHON) scripts/check_snapshot_keep.py $(snapshot_keep_report)

check-snapshot-keep-selftest:
	@$(call expect_status,1,$(PYTHON) scripts/check_snapshot_keep.py tests/cases/snapshot_keep_net_rerouted.txt)
	@$(call expect_status,2,$(PYTHON) scripts/check_snapshot_keep.py tests/cases/absent_report.txt)
	@echo "check-snapshot-keep-selftest: the keep check missed its bad inputs"


# The metal fix revision keeps every pin of the outline change exactly too.
metal_fix_odb = $(FINAL_FLOW)/sarnen_cpr_metal_fix/results/asap7/sarnen_cpr/base/6_final.odb

.PHONY: check-pins-metal-fix
check-pins-metal-fix:
	BASE_INPUT=$(shrunk_odb) SHRUNK_INPUT=$(metal_fix_odb) NORTH_SHIFT=0 $(openroad_run) scripts/check_pins_shrunk.tcl

# Spare groups: count, mix, ties and the reach from every top register. On
# the metal fix revision the spares that the fix took are listed as used.
# Without the group band_3 the tapeout revision must miss.
SPARES_SELFTEST = build/checks/spares/selftest
metal_fix_map = $(FINAL_FLOW)/sarnen_cpr_metal_fix/results/asap7/sarnen_cpr/base/6_metal_fix_map.txt

.PHONY: check-spares-tapeout check-spares-metal-fix check-spares-selftest
check-spares-tapeout:
	CHECK_INPUT=$(snapshot_odb) SPARES_TABLE=eco/snapshot/spares.tsv $(openroad_run) scripts/check_spares.tcl

check-spares-metal-fix:
	@test -f $(metal_fix_map) || { echo "ERROR  no spare map $(metal_fix_map)"; exit 2; }
	CHECK_INPUT=$(metal_fix_odb) SPARES_TABLE=eco/snapshot/spares.tsv \
	  SPARES_USED="$$(grep -v '^revision' $(metal_fix_map) | cut -f3 | tr '\n' ' ')" \
	  $(openroad_run) scripts/check_spares.tcl

check-spares-selftest:
	@mkdir -p $(SPARES_SELFTEST)
	@CASE_INPUT=$(snapshot_odb) CASE_OUTPUT=$(SPARES_SELFTEST)/group_removed.odb \
	  $(openroad_run) tests/cases/spares_group_removed.tcl > $(SPARES_SELFTEST)/group_removed.case.log 2>&1 || \
	  { echo "check-spares-selftest: case not written, see $(SPARES_SELFTEST)/group_removed.case.log"; exit 1; }
	@status=0; CHECK_INPUT=$(SPARES_SELFTEST)/group_removed.odb SPARES_TABLE=eco/snapshot/spares.tsv \
	  $(openroad_run) scripts/check_spares.tcl > $(SPARES_SELFTEST)/group_removed.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|ERROR)  ' $(SPARES_SELFTEST)/group_removed.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL  16 spare groups' $(SPARES_SELFTEST)/group_removed.log; then \
	    echo "check-spares-selftest: exit $$status without a miss of the group count"; exit 1; fi
	@echo "check-spares-selftest: the spare check missed the layout without band_3"
