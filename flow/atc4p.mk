# ============================================================================
# atc4p.mk : Four-pipeline derivative, sources to sign-off
# ============================================================================

# The derivative's sources are those of revision 2 with a patch of its own,
# in a folder of its own, so that no stage of atc or atc-eco1 is ever stamped
# on its netlist. Its layout runs the stage rules of flow.mk with ATC_DIR set
# to that folder and its own settings sourced after flow/config.tcl.
D4_DIR      ?= $(BUILD)/atc4p
D4_SRC      := $(D4_DIR)/src
D4_DESIGN   := $(D4_DIR)/design.json
D4_PATCH    := derivative/atc4p.patch
D4_TB_PATCH := $(wildcard derivative/atc4p_tb.patch)
D4_SETTINGS := flow/atc4p_config.tcl
D4_COPY     := design.json rtl tb tests model tools/bench_sim.sh tools/simulate.sh
D4_CHECKS   := $(D4_DIR)/checks

# The derivative's layout runs on eight threads, pinned so that it repeats.
D4_THREADS  := 8
D4_MAKE     := $(MAKE) --no-print-directory ATC_DIR=$(D4_DIR) DESIGN_JSON=$(D4_DESIGN) THREADS=$(D4_THREADS) \
               FLOW_SETTINGS=$(D4_SETTINGS) SOURCES_FILE=signoff/atc4p.sources.toml \
               LEVEL=atc4p

ifneq ($(abspath $(ATC_DIR)),$(abspath $(D4_DIR)))

.PHONY: atc4p-src atc4p-synth atc4p-floorplan atc4p-place atc4p-timing-report atc4p-cts atc4p-repair \
        atc4p-global-route atc4p-route atc4p-gds atc4p-bench atc4p-bench-sim atc4p-checks \
        atc4p-check-final atc4p-equiv atc4p-images atc4p-power-sources atc4p-pin-order atc4p-pin-order-doc \
        atc4p-early signoff-atc4p

atc4p-src: $(D4_DESIGN)

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

$(D4_DIR)/src.sha: $(ECO_PATCH) $(D4_PATCH) $(D4_TB_PATCH) $(shell git ls-files $(D4_COPY) 2>/dev/null)

# Revision 2 first, then the derivative's settings and its testbench runs. The copy's design
# description names its files from the project's root.
$(D4_DESIGN): $(D4_DIR)/src.sha
	rm -rf $(D4_SRC)
	mkdir -p $(D4_SRC)
	tar -cf - $(D4_COPY) | tar -xf - -C $(D4_SRC)
	patch -p1 -s --no-backup-if-mismatch -d $(D4_SRC) < $(ECO_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(D4_SRC) < $(D4_PATCH)
	$(if $(D4_TB_PATCH),patch -p1 -s --no-backup-if-mismatch -d $(D4_SRC) < $(D4_TB_PATCH))
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(D4_SRC)/design.json $(D4_SRC) $@

# ----------------------------------------------------------------------------
# Synthesis and layout, by the stage rules of flow.mk
# ----------------------------------------------------------------------------

atc4p-synth: $(D4_DESIGN)
	@$(D4_MAKE) synth

atc4p-floorplan: atc4p-synth
	@$(D4_MAKE) floorplan

atc4p-place: atc4p-synth
	@$(D4_MAKE) place

atc4p-timing-report: atc4p-synth
	@$(D4_MAKE) timing-report

atc4p-cts: atc4p-synth
	@$(D4_MAKE) cts

atc4p-repair: atc4p-synth
	@$(D4_MAKE) repair

atc4p-global-route: atc4p-synth
	@$(D4_MAKE) global-route

atc4p-route: atc4p-synth
	@$(D4_MAKE) detail-route

atc4p-gds: atc4p-synth
	@$(D4_MAKE) gds

# Pictures: the placed and routed layout and the global routes' congestion.
atc4p-images: atc4p-synth
	@$(D4_MAKE) layout-image layout-image-routed congestion-image

# The feed points of the drop analysis and the pin order tables, from the
# derivative's own final layout.
atc4p-power-sources: atc4p-synth
	@$(D4_MAKE) power-sources

atc4p-pin-order: atc4p-synth
	@$(D4_MAKE) pin-order PIN_ORDER_NOTES=doc/integration_atc4p.rst PIN_ORDER_INCLUDE=pin_order_atc4p.rst \
	  PIN_ORDER_TARGET="make atc4p-pin-order-doc"

# The derivative's pin order tables, copied into its integration notes from
# its final layout.
atc4p-pin-order-doc: atc4p-pin-order
	cp $(D4_DIR)/reports/pin_order.rst doc/pin_order_atc4p.rst

# ----------------------------------------------------------------------------
# Bench and checks of the derivative
# ----------------------------------------------------------------------------

# Every run of the derivative's bench, from the copy.
atc4p-bench: $(D4_DESIGN)
	cd $(D4_SRC) && BUILD_DIR=$(abspath $(D4_DIR))/bench bash tests/run_bench.sh $(BENCH_RUNS)

atc4p-bench-sim: $(D4_DESIGN)
	cd $(D4_SRC) && BUILD_DIR=$(abspath $(D4_DIR))/bench_sim THREADS=$(THREADS) bash tools/bench_sim.sh

# The project's checks on the derivative's layout: floorplan, scan and pin
# order, four-state runs, SLVT share, clock trees, scan shift and
# equivalence of the final netlist with the derivative's RTL.
atc4p-check-final: atc4p-synth
	@$(D4_MAKE) check-final

atc4p-equiv: atc4p-synth
	@$(D4_MAKE) equiv-final

atc4p-checks: atc4p-synth
	@status=0; \
	  $(D4_MAKE) check-final || status=1; \
	  $(D4_MAKE) checks || status=1; \
	  $(D4_MAKE) equiv-final || status=1; \
	  exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of the derivative
# ----------------------------------------------------------------------------

# The view rules of views.mk, run with ATC_DIR set to the derivative's folder,
# so they read its final database and write build/atc4p/views.
.PHONY: atc4p-views atc4p-views-compare

atc4p-views: atc4p-gds
	@$(D4_MAKE) views VIEW_LEVEL=atc4p

atc4p-views-compare: atc4p-views
	@$(D4_MAKE) views-compare VIEW_LEVEL=atc4p

# ----------------------------------------------------------------------------
# Sign-off of the derivative
# ----------------------------------------------------------------------------

D4_SIGNOFF_OUT ?= $(BUILD)/signoff/atc4p

# The early sign-off of the synthesized netlist, as CI runs it.
atc4p-early: atc4p-synth
	signoff run signoff/atc4p.toml --early $(D4_DIR)/synth/atc.v -D atc4p=$(D4_DIR) --out $(BUILD)/signoff/ci-early-atc4p

signoff-atc4p: atc4p-gds
	@status=0; \
	  $(MAKE) --no-print-directory atc4p-checks || status=1; \
	  signoff run signoff/atc4p.toml -D atc4p=$(D4_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(D4_SIGNOFF_OUT) || status=1; \
	  exit $$status

# ----------------------------------------------------------------------------
# Workload over seeds
# ----------------------------------------------------------------------------

# The workload run at seeds 1 to 8 in the simulator, with the walker monitor
# bound in, as one table. It fails on a failed run or a seed below 3.0
# lookups a cycle.
.PHONY: atc4p-seeds

atc4p-seeds: $(D4_DESIGN)
	cd $(D4_SRC) && BUILD_DIR=$(abspath $(D4_DIR))/seeds THREADS=$(THREADS) bash tests/atc4p_seeds.sh

# The workload run with its misses' contexts spread over all 4,096, at seeds
# 1 to 4, one line a seed and the range. The rate is a measurement with no
# target, so only a failed run or a missing figure fails.
.PHONY: atc4p-spread

D4_SPREAD_SEEDS := 1 2 3 4

atc4p-spread: $(D4_DESIGN)
	@cd $(D4_SRC) && out=$(abspath $(D4_DIR))/spread && mkdir -p $$out && failed=0 && rates="" && \
	  for seed in $(D4_SPREAD_SEEDS); do \
	    log=$$out/workload_spread_seed$$seed.log; \
	    rm -f $$out/workload_spread.log $$log; \
	    SEED=$$seed BUILD_DIR=$$out bash tests/run_bench.sh workload_spread > $$out/bench_seed$$seed.txt 2>&1; \
	    status=$$?; \
	    [ -f $$out/workload_spread.log ] && mv $$out/workload_spread.log $$log; \
	    rate=$$(sed -n 's/^FIGURE spread_lookups_per_cycle \([0-9.]*\)$$/\1/p' $$log 2>/dev/null); \
	    hit=$$(sed -n 's/^workload_spread hit_rate \([0-9.]*\)$$/\1/p' $$log 2>/dev/null); \
	    root=$$(sed -n 's/^workload_spread root_pointer_hit_rate \([0-9.]*\)$$/\1/p' $$log 2>/dev/null); \
	    walks=$$(sed -n 's/^workload_spread walks_per_cycle \([0-9.]*\)$$/\1/p' $$log 2>/dev/null); \
	    if [ $$status -ne 0 ] || [ -z "$$rate" ] || [ -z "$$hit" ] || [ -z "$$root" ] || [ -z "$$walks" ]; then \
	      failed=$$((failed + 1)); \
	      echo "seed $$seed: run failed or figures missing (exit $$status), see $$out/bench_seed$$seed.txt"; \
	      continue; \
	    fi; \
	    echo "seed $$seed: $$rate lookups a cycle, hit rate $$hit, root-pointer hit rate $$root, $$walks walks a cycle"; \
	    rates="$$rates $$rate"; \
	  done; \
	  if [ -n "$$rates" ]; then \
	    echo $$rates | awk '{ low = high = $$1; for (i = 2; i <= NF; i++) { if ($$i < low) low = $$i; if ($$i > high) high = $$i } \
	      printf "range %s to %s lookups a cycle over %d seeds\n", low, high, NF }'; \
	  fi; \
	  if [ $$failed -ne 0 ]; then echo "$$failed seed(s) failed; logs in $$out"; exit 1; fi

endif
