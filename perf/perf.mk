# ============================================================================
# perf.mk : Lookup-path performance model
# ============================================================================

PERF_DIR ?= $(BUILD)/perf

# derivative atc4p with its linger registers
PERF_ATC4P := --num-dist-pipes 4 --num-slots 20 --req-queue-depth 3 --linger-registers 4

.PHONY: perf

# The derivative's check runs last, so that a shortfall still leaves every report written.
perf:
	mkdir -p $(PERF_DIR)
	set -o pipefail; python3 perf/atc_perf.py --jobs 4 | tee $(PERF_DIR)/atc_perf.txt
	set -o pipefail; python3 perf/atc_perf.py --jobs 4 --report derivative --seeds 1-5 \
	    | tee $(PERF_DIR)/atc4p_table.txt
	set -o pipefail; python3 perf/atc_perf.py --jobs 4 --report setting --workload default $(PERF_ATC4P) \
	    --seeds 1-50 | tee $(PERF_DIR)/atc4p_default.txt
	set -o pipefail; python3 perf/atc_perf.py --jobs 4 --report setting --workload bench $(PERF_ATC4P) \
	    --seeds 1-50 --target 3.0 | tee $(PERF_DIR)/atc4p_check.txt
