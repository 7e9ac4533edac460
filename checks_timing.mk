# Flat timing of both levels and clock arrivals across them, from the final layouts

FLOW_HOME ?= /opt/orfs/flow
FLAT_FLOW ?= build/flow
FLAT_CHECKS = build/checks/flat_timing$(TOP_SUFFIX)
FLAT_SELFTEST = $(FLAT_CHECKS)/selftest
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)-,$(FLAT_CORNERS)))

# Liberty of each corner, as the flow lists it for the top, and the register file
flat_liberty = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/sarnen_cpr.mk print-$(1) | sed 's/^$(1): //') \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
FLAT_LIBERTY_slow = $(call flat_liberty,WC_NLDM_LIB_FILES)
FLAT_LIBERTY_fast = $(call flat_liberty,BC_NLDM_LIB_FILES)

# one sta session: script, mode, corner, report folder, then any other settings
flat_session = FLAT_FLOW=$(FLAT_FLOW) FLAT_TOP_LEVEL=$(TOP_LEVEL) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORTS=$(4) \
  FLAT_SDC=flow/constraints/sarnen_cpr.$(2).sdc FLAT_LIBERTY='$(FLAT_LIBERTY_$(3))' $(5) \
  sta -no_splash -threads 4 -exit scripts/$(1).tcl

.PHONY: check-flat-timing check-clock-levels check-flat-timing-selftest \
  $(addprefix check-flat-timing-,$(FLAT_RUNS)) $(addprefix check-clock-levels-,$(FLAT_CORNERS))

# Every mode and corner runs, and the target fails if any of them fails.
check-flat-timing:
	@status=0; for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory check-flat-timing-$$run || status=1; done; exit $$status

$(addprefix check-flat-timing-,$(FLAT_RUNS)): check-flat-timing-%:
	@mkdir -p $(FLAT_CHECKS)/$*
	$(call flat_session,flat_timing,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(FLAT_CHECKS)/$*) \
	  > $(FLAT_CHECKS)/$*/flat_timing.log 2>&1; status=$$?; cat $(FLAT_CHECKS)/$*/flat_timing.log; exit $$status

check-clock-levels:
	@status=0; for corner in $(FLAT_CORNERS); do $(MAKE) --no-print-directory check-clock-levels-$$corner || status=1; done; exit $$status

$(addprefix check-clock-levels-,$(FLAT_CORNERS)): check-clock-levels-%:
	@mkdir -p $(FLAT_CHECKS)/clocks-$*
	$(call flat_session,clock_levels,func,$*,$(FLAT_CHECKS)/clocks-$*) \
	  > $(FLAT_CHECKS)/clocks-$*/clock_levels.log 2>&1; status=$$?; cat $(FLAT_CHECKS)/clocks-$*/clock_levels.log; exit $$status

# Diagnosis, not a check: the register that the SDC takes as the port budgets'
# reference in the flat session, with the pins in FLAT_PINS for comparison.
.PHONY: $(addprefix flat-reference-,$(FLAT_RUNS))
$(addprefix flat-reference-,$(FLAT_RUNS)): flat-reference-%:
	@mkdir -p $(FLAT_CHECKS)/reference-$*
	$(call flat_session,flat_reference,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(FLAT_CHECKS)/reference-$*,FLAT_PINS='$(FLAT_PINS)')

# Each case must end with its exit status: 2 where the input cannot be timed,
# 1 where it is timed and misses. Three copies of the partition's parasitics
# leave the fourth copy's nets unannotated. A third of the period as setup
# uncertainty makes setup miss, and a wire of 100 ps into u_sc0's clk pin
# puts that partition's clock out of line with the others.
expect_exit = status=0; $(2) > $(3) 2>&1 || status=$$?; \
  if [ $$status -ne $(1) ]; then cat $(3); echo "check-flat-timing-selftest: exit $$status, not $(1): $(3)"; exit 1; fi

THREE_COPIES = $(call flat_session,flat_timing,func,slow,$(FLAT_SELFTEST)/three_copies,FLAT_SPEF_INSTANCES='u_sc0 u_sc1 u_sc2')
TIGHT_CLOCK = $(call flat_session,flat_timing,func,slow,$(FLAT_SELFTEST)/tight_clock,FLAT_SDC=tests/cases/flat_timing_tight_clock.sdc)
LATE_PARTITION = $(call flat_session,clock_levels,func,slow,$(FLAT_SELFTEST)/late_partition,FLAT_SDC=tests/cases/clock_levels_late_partition.sdc)

check-flat-timing-selftest:
	@mkdir -p $(FLAT_SELFTEST)
	@$(call expect_exit,2,$(THREE_COPIES),$(FLAT_SELFTEST)/three_copies.log)
	@grep -q "loaded nets have no or partial parasitics" $(FLAT_SELFTEST)/three_copies.log || \
	  { echo "check-flat-timing-selftest: three copies did not stop on parasitics"; exit 1; }
	@$(call expect_exit,1,$(TIGHT_CLOCK),$(FLAT_SELFTEST)/tight_clock.log)
	@$(call expect_exit,1,$(LATE_PARTITION),$(FLAT_SELFTEST)/late_partition.log)
	@echo "check-flat-timing-selftest: every case ended as expected"
