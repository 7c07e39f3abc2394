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

.PHONY: checks checks-cases check-fourstate check-fourstate-layout check-fourstate-cases \
        check-slvt check-slvt-cases check-clock check-clock-cases check-scan check-scan-cases

checks:       check-fourstate check-fourstate-layout check-slvt check-clock check-scan
checks-cases: check-fourstate-cases check-slvt-cases check-clock-cases check-scan-cases

# Runs a case that the check must reject: exit status 1 and a FAIL line.
expect_failure = status=0; $(1) > $(2) 2>&1 || status=$$?; cat $(2); \
  if [ $$status -eq 1 ] && grep -q FAIL $(2); then echo "case rejected as expected: $(3)"; \
  else echo "case NOT rejected (exit $$status): $(3)"; exit 1; fi

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------

check-fourstate: $(SYNTH_DIR)/atc.v
	@status=0; \
	  DESIGN_JSON=$(DESIGN_JSON) tests/fourstate.sh $(CHECK_DIR)/fourstate_rtl rtl || status=1; \
	  tests/fourstate.sh $(CHECK_DIR)/fourstate_synth $(SYNTH_DIR)/atc.v || status=1; \
	  exit $$status

# The stitched netlist drives scan_out from the last flop of each chain, so
# that output is judged here as well.
check-fourstate-layout:
	@tests/fourstate.sh $(CHECK_DIR)/fourstate_layout "$(SCAN_NETLIST)"

check-fourstate-cases:
	@$(call expect_failure,tests/fourstate.sh $(CHECK_DIR)/case_lost_bvalid_reset rtl tests/cases/fourstate_lost_bvalid_reset.sed,$(CHECK_DIR)/case_lost_bvalid_reset.txt,write response valid without reset)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

check-slvt:
	@tests/slvt_share.sh "$(SLVT_DESIGN)" $(SLVT_LIMIT_PCT)

check-slvt-cases:
	@mkdir -p $(CHECK_DIR)
	@test -s "$(SLVT_DESIGN)" || { echo "FAIL slvt: no placed layout to make the case from"; exit 1; }
	sed -f tests/cases/slvt_every_cell.sed "$(SLVT_DESIGN)" > $(CHECK_DIR)/case_slvt_every_cell.def
	@$(call expect_failure,tests/slvt_share.sh $(CHECK_DIR)/case_slvt_every_cell.def $(SLVT_LIMIT_PCT),$(CHECK_DIR)/case_slvt_every_cell.txt,every cell SLVT)
	@$(call expect_failure,tests/slvt_share.sh $(CHECK_DIR)/no_such_layout.def $(SLVT_LIMIT_PCT),$(CHECK_DIR)/case_slvt_missing.txt,no layout)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

check-clock:
	@FUNC_SDC=$(FUNC_SDC) tests/clock_tree.sh $(CHECK_DIR)/clock "$(CLOCK_DEF)"

# The tree is taken out of the clocked layout, or out of the placed one
# while there is none.
CLOCK_CASE_DEF ?= $(or $(CLOCK_DEF),$(call latest_stage,[3-6]_*.def))

check-clock-cases:
	@mkdir -p $(CHECK_DIR)
	@test -s "$(CLOCK_CASE_DEF)" || { echo "FAIL clock: no layout to make the case from"; exit 1; }
	DEF="$(CLOCK_CASE_DEF)" OUTPUT=$(CHECK_DIR)/case_clock_tree_removed.def \
	  $(OPENROAD) tests/cases/clock_tree_removed.tcl > $(CHECK_DIR)/case_clock_tree_removed.log 2>&1
	@$(call expect_failure,tests/clock_tree.sh $(CHECK_DIR)/case_clock_tree_removed $(CHECK_DIR)/case_clock_tree_removed.def,$(CHECK_DIR)/case_clock_tree_removed.txt,clock tree removed)
	@$(call expect_failure,tests/clock_tree.sh $(CHECK_DIR)/case_clock_missing $(CHECK_DIR)/no_such_layout.def,$(CHECK_DIR)/case_clock_missing.txt,no layout)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

check-scan:
	@tests/scan_shift.sh $(CHECK_DIR)/scan "$(SCAN_NETLIST)" $(SCAN_CHAINS)

check-scan-cases:
	@mkdir -p $(CHECK_DIR)/case_scan_cut
	python3 tests/cases/scan_cut_chain.py "$(SCAN_NETLIST)" 5 $(CHECK_DIR)/case_scan_cut/atc_cut.v
	@$(call expect_failure,tests/scan_shift.sh $(CHECK_DIR)/case_scan_cut $(CHECK_DIR)/case_scan_cut/atc_cut.v $(SCAN_CHAINS),$(CHECK_DIR)/case_scan_cut.txt,chain 5 cut)
