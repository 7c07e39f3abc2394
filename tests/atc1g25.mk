# ============================================================================
# atc1g25.mk : Lock-step and 56-cycle rate runs of the speed grade
# ============================================================================

LS_DIR      := $(G_DIR)/lockstep
LS_BAD_DIR  := $(G_DIR)/lockstep_bad
LS_REV2     := $(LS_DIR)/rev2
LS_SHADOW   := $(LS_DIR)/shadow
LS_BAD_CASE := tests/cases/atc1g25_late_laddr.patch
LS_JOBS     ?= 4
LS_BAD_RUNS ?= latency workload
RATE_DIR    := $(G_DIR)/rate56
RATE_LIMIT  := 1.8

ifneq ($(abspath $(ATC_DIR)),$(abspath $(G_DIR)))

.PHONY: atc1g25-lockstep atc1g25-lockstep-bad atc1g25-rate56 atc1g25-perf56

# ----------------------------------------------------------------------------
# Revision 2 reference, renamed
# ----------------------------------------------------------------------------

# Revision 2 is patched here from the repository's own rtl and tb, never taken
# from the speed grade's copy, so that a fault of the speed grade's patch
# cannot reach both sides.
define ls_shadow
	rm -rf $(LS_REV2) $(LS_SHADOW)
	mkdir -p $(LS_REV2)
	tar -cf - rtl tb tests/cases | tar -xf - -C $(LS_REV2)
	patch -p1 -s --no-backup-if-mismatch -d $(LS_REV2) < $(ECO_PATCH)
	python3 tests/lockstep/make_shadow.py --source $(LS_REV2) --out $(LS_SHADOW)
endef

# ----------------------------------------------------------------------------
# Lock-step runs
# ----------------------------------------------------------------------------

# Every bench run of the speed grade's copy beside revision 2.
atc1g25-lockstep: $(G_DESIGN)
	$(ls_shadow)
	JOBS=$(LS_JOBS) bash tests/atc1g25_lockstep.sh $(G_SRC) $(LS_SHADOW)/shadow.f $(LS_DIR)/runs $(BENCH_RUNS)

# A copy with one response field a cycle late must fail the lock-step on
# that port. A failure of any other kind (build, crash, time-out) does not
# count, so that this target shows the comparison itself at work.
atc1g25-lockstep-bad: $(G_DESIGN)
	$(ls_shadow)
	rm -rf $(LS_BAD_DIR)
	mkdir -p $(LS_BAD_DIR)
	cp -r $(G_SRC) $(LS_BAD_DIR)/src
	patch -p1 -s --no-backup-if-mismatch -d $(LS_BAD_DIR)/src < $(LS_BAD_CASE)
	@JOBS=$(LS_JOBS) bash tests/atc1g25_lockstep.sh $(LS_BAD_DIR)/src $(LS_SHADOW)/shadow.f $(LS_BAD_DIR)/runs \
	    $(LS_BAD_RUNS) > $(LS_BAD_DIR)/lockstep.txt 2>&1; \
	  status=$$?; \
	  cat $(LS_BAD_DIR)/lockstep.txt; \
	  missed=0; \
	  for run in $(LS_BAD_RUNS); do \
	    if ! grep -q '^LOCKSTEP FAIL eng[0-3]_rsp_laddr cycle' $(LS_BAD_DIR)/runs/$$run.log; then \
	      echo "lock-step of the late-address copy: run $$run shows no mismatch on eng*_rsp_laddr"; \
	      missed=1; \
	    fi; \
	  done; \
	  if [ $$status -eq 0 ] || [ $$missed -ne 0 ]; then \
	    echo "BAD-INPUT CHECK FAILED: the lock-step passed or failed for another reason"; \
	    exit 1; \
	  fi; \
	  echo "lock-step failed on the late-address copy, as it must:"; \
	  for run in $(LS_BAD_RUNS); do grep -m 1 '^LOCKSTEP FAIL' $(LS_BAD_DIR)/runs/$$run.log; done

# ----------------------------------------------------------------------------
# Sustained rate with 56-cycle table reads
# ----------------------------------------------------------------------------

# Table reads take a fixed time, so the bench's 50 cycles at 1.125 GHz are
# 56 cycles at 1.25 GHz. The run workload56 is added by the speed grade's
# testbench patch.
atc1g25-rate56: $(G_DESIGN)
	@rm -rf $(RATE_DIR)
	@cd $(G_SRC) && BUILD_DIR=$(abspath $(RATE_DIR)) PERIOD_NS=0.8 bash tests/run_bench.sh workload56; \
	  status=$$?; \
	  rate=$$(awk '/^FIGURE sustained_lookups_per_cycle/ {print $$3}' $(abspath $(RATE_DIR))/workload56.log); \
	  latency=$$(awk '/^workload56: table reads of/ {print $$5}' $(abspath $(RATE_DIR))/workload56.log); \
	  if [ $$status -ne 0 ] || [ -z "$$rate" ] || [ "$$latency" != "56" ]; then \
	    echo "RATE56 FAIL: run failed or gave no rate at 56-cycle table reads (rate '$$rate', reads '$$latency')"; \
	    exit 1; \
	  fi; \
	  if awk -v r=$$rate -v l=$(RATE_LIMIT) 'BEGIN {exit !(r >= l)}'; then \
	    echo "RATE56 PASS: $$rate lookups a cycle with 56-cycle table reads, at least $(RATE_LIMIT)"; \
	  else \
	    echo "RATE56 FAIL: $$rate lookups a cycle with 56-cycle table reads, below $(RATE_LIMIT)"; \
	    exit 1; \
	  fi

endif

# ----------------------------------------------------------------------------
# Performance model with 56-cycle table reads
# ----------------------------------------------------------------------------

# The model has no option for the table-read latency, so its default is set
# to 56 before the model runs. Everything else stays at the default workload
# of two pipelines, walks and credits included.
PERF56_DIR := $(G_DIR)/rate56_perf

ifneq ($(abspath $(ATC_DIR)),$(abspath $(G_DIR)))
atc1g25-perf56:
	mkdir -p $(PERF56_DIR)
	set -o pipefail; python3 -c 'import sys; sys.path.insert(0, "perf"); import atc_perf; \
	  defaults = list(atc_perf.Model.__init__.__defaults__); \
	  names = atc_perf.Model.__init__.__code__.co_varnames[1:atc_perf.Model.__init__.__code__.co_argcount]; \
	  defaults[names.index("mem_latency") - len(names) + len(defaults)] = 56; \
	  atc_perf.Model.__init__.__defaults__ = tuple(defaults); \
	  assert atc_perf.Model().mem_latency == 56; print("table reads of", atc_perf.Model().mem_latency, "cycles"); \
	  sys.argv = ["atc_perf.py"] + sys.argv[1:]; sys.exit(atc_perf.main())' \
	  --jobs 4 --report setting --workload default --num-dist-pipes 2 --seeds 1-50 --target $(RATE_LIMIT) \
	  | tee $(PERF56_DIR)/atc1g25_perf56.txt
endif
