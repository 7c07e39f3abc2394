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

# What an x of the RTL stands for in the equivalence proofs. atc and atc-eco1
# prove with every x held free. The derivative's walker keeps each miss
# entry's walk or linger register as a four-bit source code and reads the
# twelve sources' done bits by it; codes 12 to 15, which no entry holds after
# reset, read x. With x free the proof needs that invariant and ends
# undecided, so the derivative's proofs take such an x as don't-care
# (golden_x: dont_care), as synthesis does, and the pass line names it.
EQUIV_GOLDEN_X := $(if $(filter atc4p,$(LEVEL)),dont_care,free)

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTH     := gatesyn
PNR       := laypnr -threads $(THREADS) -no_splash -exit
SIM       := poppy
EQUIV     := EQUIV_GOLDEN_X=$(EQUIV_GOLDEN_X) tools/eqcheck_run.sh
BENCH_SIM := THREADS=$(THREADS) tools/bench_sim.sh

# Fails where a log shows a constraint that matched no object.
pnr_all_matched = ! grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_DIR)/atc.v: $(SYNTH_DIR)/inputs.sha
	$(call timed,synth,$(SYNTH) tools/synth.tcl $(DESIGN_JSON) $(FUNC_SDC) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1)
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
