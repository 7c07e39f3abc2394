# ============================================================================
# tools.mk : Tool commands, synthesis and equivalence recipes
# ============================================================================

THREADS        ?= 4
FLOW_HOME      ?= /opt/orfs/flow
DESIGN_JSON    ?= design.json
ATC_DIR        ?= $(BUILD)/atc
SYNTH_DIR      := $(ATC_DIR)/synth
PNR_DIR        := $(ATC_DIR)/pnr
EQUIV_DIR      := $(ATC_DIR)/equiv
PLACED_NETLIST := $(PNR_DIR)/3_3_dplace.v
export FLOW_HOME

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTH     := gatesyn
PNR       := laypnr -threads $(THREADS) -no_splash -exit
SIM       := poppy
EQUIV     := tools/eqcheck_run.sh
BENCH_SIM := THREADS=$(THREADS) tools/bench_sim.sh

# Fails where a log shows a constraint that matched no object.
pnr_all_matched = ! grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_DIR)/atc.v: $(SYNTH_DIR)/inputs.sha
	$(call timed,synth,$(SYNTH) tools/synth.tcl $(DESIGN_JSON) constraints/atc_func.sdc $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1)
	awk -f flow/unit_cells.awk $@ > $(SYNTH_DIR)/unit_cells.txt

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

.PHONY: equiv-synth equiv-place

equiv-synth: $(SYNTH_DIR)/atc.v
	@mkdir -p $(EQUIV_DIR)
	$(call timed,equiv_synth,$(EQUIV) $< $(EQUIV_DIR)/synth $(DESIGN_JSON) $(THREADS) $(SYNTH_DIR)/stages > $(EQUIV_DIR)/synth.log 2>&1)

equiv-place: $(PLACED_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	$(call timed,equiv_place,$(EQUIV) $< $(EQUIV_DIR)/place $(DESIGN_JSON) $(THREADS) $(SYNTH_DIR)/stages > $(EQUIV_DIR)/place.log 2>&1)
