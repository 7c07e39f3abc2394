# ============================================================================
# perf.mk : Lookup-path performance model
# ============================================================================

PERF_DIR ?= $(BUILD)/perf

.PHONY: perf

perf:
	mkdir -p $(PERF_DIR)
	set -o pipefail; python3 perf/atc_perf.py --jobs 4 | tee $(PERF_DIR)/atc_perf.txt
