# ============================================================================
# Makefile : ATC build, verification and sign-off
# ============================================================================

SHELL := /bin/bash
BUILD ?= build
export BUILD

.PHONY: all ci test bench lint model perf signoff clean

all: bench

# ----------------------------------------------------------------------------
# Tool and flow fragments
# ----------------------------------------------------------------------------

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

bench:
	bash tests/run_bench.sh

clean:
	rm -rf $(BUILD)/*
