# ============================================================================
# checks.mk : Project checks beside the sign-off command
# ============================================================================

CHECK_DIR       ?= $(ATC_DIR)/checks
SLVT_LIMIT_PCT  := 32
SCAN_CHAINS     := 16
OPENROAD        ?= openroad -no_splash -exit

# Last file of a stage glob in the layout folder, in stage order.
latest_stage = $(lastword $(sort $(wildcard $(addprefix $(PNR_DIR)/,$(1)))))

# The final layout, else the latest placed one, the latest after the clock
# tree, and the latest netlist. Each may be named on the command line instead.
FINAL_LAYOUT    ?= $(ATC_DIR)/final/atc
SLVT_DESIGN     ?= $(or $(wildcard $(FINAL_LAYOUT).def),$(call latest_stage,[3-6]_*.def))
CLOCK_DEF       ?= $(or $(wildcard $(FINAL_LAYOUT).def),$(call latest_stage,[4-6]_*.def))
SCAN_NETLIST    ?= $(or $(wildcard $(FINAL_LAYOUT).v),$(call latest_stage,[3-6]_*.v))

.PHONY: checks checks-cases check-fourstate check-fourstate-cases

checks:       check-fourstate
checks-cases: check-fourstate-cases

# Runs a case that the check must reject: exit status 1 and a FAIL line.
expect_failure = status=0; $(1) > $(2) 2>&1 || status=$$?; cat $(2); \
  if [ $$status -eq 1 ] && grep -q FAIL $(2); then echo "case rejected as expected: $(3)"; \
  else echo "case NOT rejected (exit $$status): $(3)"; exit 1; fi

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------

check-fourstate: $(SYNTH_DIR)/atc.v
	@status=0; \
	  tests/fourstate.sh $(CHECK_DIR)/fourstate_rtl rtl || status=1; \
	  tests/fourstate.sh $(CHECK_DIR)/fourstate_synth $(SYNTH_DIR)/atc.v || status=1; \
	  exit $$status

check-fourstate-cases:
	@$(call expect_failure,tests/fourstate.sh $(CHECK_DIR)/case_lost_bvalid_reset rtl tests/cases/fourstate_lost_bvalid_reset.sed,$(CHECK_DIR)/case_lost_bvalid_reset.txt,write response valid without reset)

