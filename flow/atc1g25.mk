# ============================================================================
# atc1g25.mk : Speed grade atc1g25 (revision 2 at 1.25 GHz), sources to sign-off
# ============================================================================

# The speed grade's sources are revision 2's with a patch of its own that
# moves logic between existing stages, in a folder of its own, so that no
# stage of atc, atc-eco1 or atc4p is ever stamped on its netlist. Its layout
# runs the stage rules of flow.mk with ATC_DIR set to that folder, its own
# settings sourced after flow/config.tcl and its own functional constraints.
G_DIR      ?= $(BUILD)/atc1g25
G_SRC      := $(G_DIR)/src
G_DESIGN   := $(G_DIR)/design.json
G_PATCH    := derivative/atc1g25.patch
G_TB_PATCH := $(wildcard derivative/atc1g25_tb.patch)
G_SETTINGS := flow/atc1g25_config.tcl
G_COPY     := design.json rtl tb tests model tools/bench_sim.sh tools/simulate.sh

# The speed grade's layout runs on eight threads, pinned so that it repeats.
G_THREADS  := 8
G_MAKE     := $(MAKE) --no-print-directory ATC_DIR=$(G_DIR) DESIGN_JSON=$(G_DESIGN) THREADS=$(G_THREADS) \
              FLOW_SETTINGS=$(G_SETTINGS) SDC_PREFIX=constraints/atc1g25_ LEVEL=atc1g25 \
              SCAN_FROM=3_1_spare FILL_FROM=5_2_eco

ifneq ($(abspath $(ATC_DIR)),$(abspath $(G_DIR)))

.PHONY: atc1g25-src atc1g25-synth atc1g25-floorplan atc1g25-place atc1g25-timing-report atc1g25-cts \
        atc1g25-repair atc1g25-global-route atc1g25-route atc1g25-eco atc1g25-gds atc1g25-bench \
        atc1g25-bench-sim atc1g25-checks atc1g25-check-final atc1g25-equiv atc1g25-equiv-synth \
        atc1g25-equiv-place atc1g25-images atc1g25-early signoff-atc1g25

atc1g25-src: $(G_DESIGN)

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

$(G_DIR)/src.sha: $(ECO_PATCH) $(G_PATCH) $(G_TB_PATCH) $(shell git ls-files $(G_COPY) 2>/dev/null)

# Revision 2 first, then the speed grade's timing changes and its added
# testbench runs. The copy's design description names its files from the
# project's root.
$(G_DESIGN): $(G_DIR)/src.sha
	rm -rf $(G_SRC)
	mkdir -p $(G_SRC)
	tar -cf - $(G_COPY) | tar -xf - -C $(G_SRC)
	patch -p1 -s --no-backup-if-mismatch -d $(G_SRC) < $(ECO_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(G_SRC) < $(G_PATCH)
	$(if $(G_TB_PATCH),patch -p1 -s --no-backup-if-mismatch -d $(G_SRC) < $(G_TB_PATCH))
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(G_SRC)/design.json $(G_SRC) $@

# ----------------------------------------------------------------------------
# Synthesis and layout, by the stage rules of flow.mk
# ----------------------------------------------------------------------------

atc1g25-synth: $(G_DESIGN)
	@$(G_MAKE) synth

atc1g25-floorplan: atc1g25-synth
	@$(G_MAKE) floorplan

atc1g25-place: atc1g25-synth
	@$(G_MAKE) place

atc1g25-timing-report: atc1g25-synth
	@$(G_MAKE) timing-report

atc1g25-cts: atc1g25-synth
	@$(G_MAKE) cts

atc1g25-repair: atc1g25-synth
	@$(G_MAKE) repair

atc1g25-global-route: atc1g25-synth
	@$(G_MAKE) global-route

atc1g25-route: atc1g25-synth
	@$(G_MAKE) detail-route

atc1g25-eco: atc1g25-synth
	@$(G_MAKE) routed-eco

atc1g25-gds: atc1g25-synth
	@$(G_MAKE) gds

# Pictures: the placed and routed layout and the global routes' congestion.
atc1g25-images: atc1g25-synth
	@$(G_MAKE) layout-image layout-image-routed congestion-image

# ----------------------------------------------------------------------------
# Bench and checks of the speed grade
# ----------------------------------------------------------------------------

# Every run of revision 2's bench, from the speed grade's copy.
atc1g25-bench: $(G_DESIGN)
	cd $(G_SRC) && BUILD_DIR=$(abspath $(G_DIR))/bench PERIOD_NS=0.8 bash tests/run_bench.sh $(BENCH_RUNS)

atc1g25-bench-sim: $(G_DESIGN)
	cd $(G_SRC) && BUILD_DIR=$(abspath $(G_DIR))/bench_sim PERIOD_NS=0.8 THREADS=$(THREADS) bash tools/bench_sim.sh

# Equivalence of the synthesized and placed netlists with the speed grade's RTL.
atc1g25-equiv-synth: atc1g25-synth
	@$(G_MAKE) equiv-synth

atc1g25-equiv-place: atc1g25-synth
	@$(G_MAKE) equiv-place

# The project's checks on the speed grade's layout: floorplan, scan and pin
# order, four-state runs, SLVT share, clock trees, scan shift and
# equivalence of the final netlist with the speed grade's RTL.
atc1g25-check-final: atc1g25-synth
	@$(G_MAKE) check-final

atc1g25-equiv: atc1g25-synth
	@$(G_MAKE) equiv-final

atc1g25-checks: atc1g25-synth
	@status=0; \
	  $(G_MAKE) check-final || status=1; \
	  $(G_MAKE) checks || status=1; \
	  $(G_MAKE) equiv-final || status=1; \
	  exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of the speed grade
# ----------------------------------------------------------------------------

.PHONY: atc1g25-views atc1g25-views-compare

atc1g25-views: atc1g25-gds
	@$(G_MAKE) views VIEW_LEVEL=atc1g25

atc1g25-views-compare: atc1g25-views
	@$(G_MAKE) views-compare VIEW_LEVEL=atc1g25

# The speed grade's abstract against atc's: outline and every signal pin's
# place, layer and direction must be equal. The case moves one pin and must
# fail.
.PHONY: atc1g25-lef-compare atc1g25-lef-compare-cases

atc1g25-lef-compare: atc1g25-views views
	python3 flow/lef_compare.py $(ATC_DIR)/views/atc.lef $(G_DIR)/views/atc.lef

atc1g25-lef-compare-cases: views
	@mkdir -p $(G_DIR)/cases
	sed -f tests/cases/lef_moved_pin.sed $(ATC_DIR)/views/atc.lef > $(G_DIR)/cases/moved_pin.lef
	@$(call expect_failure,python3 flow/lef_compare.py $(ATC_DIR)/views/atc.lef $(G_DIR)/cases/moved_pin.lef,$(G_DIR)/cases/moved_pin.txt,clk_core one um east)

# ----------------------------------------------------------------------------
# Sign-off of the speed grade
# ----------------------------------------------------------------------------

G_SIGNOFF_OUT ?= $(BUILD)/signoff/atc1g25

# The early sign-off of the synthesized netlist, as CI runs it.
atc1g25-early: atc1g25-synth
	signoff run signoff/atc1g25.toml --early $(G_DIR)/synth/atc.v -D atc1g25=$(G_DIR) -D atc=$(ATC_DIR) \
	  --out $(BUILD)/signoff/ci-early-atc1g25

signoff-atc1g25: atc1g25-gds $(FINAL_DIR)/atc.def
	@status=0; \
	  $(MAKE) --no-print-directory atc1g25-checks || status=1; \
	  signoff run signoff/atc1g25.toml -D atc1g25=$(G_DIR) -D atc=$(ATC_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(G_SIGNOFF_OUT) || status=1; \
	  exit $$status

endif
