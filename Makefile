# ============================================================================
# Makefile : ATC build, verification and sign-off
# ============================================================================

SHELL := /bin/bash
BUILD ?= build
export BUILD

# Constraints by mode: SDC_PREFIX followed by the mode's name. A level with
# a clock of its own names its own prefix.
SDC_PREFIX ?= constraints/atc_
FUNC_SDC   := $(SDC_PREFIX)func.sdc

.PHONY: all ci ci-early bench bench-sim clean

all: bench

# ----------------------------------------------------------------------------
# Tool and flow fragments
# ----------------------------------------------------------------------------

-include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include flow/eco.mk
-include flow/atc4p.mk
-include flow/atc1g25.mk
-include model/model.mk
-include perf/perf.mk
-include tests/checks.mk
-include tests/atc1g25.mk
-include tests/directed.mk

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

# BENCH_RUNS names some runs, all by default
BENCH_RUNS ?=

bench:
	bash tests/run_bench.sh $(BENCH_RUNS)

# every run of the bench in the simulator as well
bench-sim:
	$(BENCH_SIM)

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

ci:
	bash tests/ci.sh

ci-early: $(PLACED_DEF)
	signoff run signoff/atc.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/ci-early

clean:
	rm -rf $(BUILD)/*
