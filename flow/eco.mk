# ============================================================================
# eco.mk : Revision 2, a netlist ECO on the routed layout of revision 1
# ============================================================================

# The patched sources, their synthesis and the ECO layout live in a folder of
# their own, so that no stage of the revision 1 layout is ever stamped on the
# revision 2 netlist.
ECO_DIR      ?= $(BUILD)/eco1
ECO_SRC      := $(ECO_DIR)/src
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_SYNTH    := $(ECO_DIR)/synth/atc.v
ECO_PNR      := $(ECO_DIR)/pnr
ECO_FINAL    := $(ECO_DIR)/final
ECO_CHECKS   := $(ECO_DIR)/checks
ECO_PATCH    := eco/revision2.patch
ECO_COPY     := design.json rtl tb tests model tools/bench_sim.sh tools/simulate.sh
ECO_START    := $(PNR_DIR)/5_2_route.odb
ECO_COMMON   := flow/config.tcl flow/setup.tcl flow/eco_config.tcl flow/eco_common.tcl constraints/atc_func.sdc

# The synthesis of the copy runs the revision 1 rules with ATC_DIR set to the
# ECO folder, which leaves out the rules below.
ifneq ($(abspath $(ATC_DIR)),$(abspath $(ECO_DIR)))

.PHONY: eco eco-src eco-synth eco-gds eco-bench eco-bench-sim eco-checks eco-check-final eco-equiv \
        eco-removed eco-images signoff-atc signoff-eco1

eco-src: $(ECO_DESIGN)
eco:     $(ECO_FINAL)/atc.def
eco-gds: $(ECO_FINAL)/atc.gds

# Runs a step and adds its wall time to the ECO's table of stage times.
eco_timed = @mkdir -p $(ECO_DIR) $(@D); start=$$(date +%s); $(2); status=$$?; \
  printf "%-16s %6d s  %s\n" $(1) $$(( $$(date +%s) - start )) "$$(date +%H:%M:%S)" >> $(ECO_DIR)/times.txt; \
  if [ $$status -ne 0 ]; then echo "$(1) failed, see its log"; fi; exit $$status

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

$(ECO_DIR)/src.sha: $(ECO_PATCH) $(shell git ls-files $(ECO_COPY) 2>/dev/null)

# The copy's own design description names its files from the project's
# root, for the sign-off configuration of revision 2.
$(ECO_DESIGN): $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_COPY) | tar -xf - -C $(ECO_SRC)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SRC)/design.json $(ECO_SRC) $@

# Synthesis of the copy, by the synthesis rule of revision 1 run on the
# copy's description in the ECO folder.
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth ATC_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN)

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------

$(ECO_PNR)/cones.tcl: eco-synth $(SYNTH_DIR)/atc.v eco/registers.txt flow/eco_cones.py
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_DIR)/atc.v $(ECO_SYNTH) eco/registers.txt flow/eco_cones.py > $(ECO_PNR)/cones.sha.new
	@if [ -f $@ ] && cmp -s $(ECO_PNR)/cones.sha.new $(ECO_PNR)/cones.sha; then rm $(ECO_PNR)/cones.sha.new; \
	  else mv $(ECO_PNR)/cones.sha.new $(ECO_PNR)/cones.sha; \
	  python3 flow/eco_cones.py $(SYNTH_DIR)/atc.v $(ECO_SYNTH) eco/registers.txt $@; fi

# eco_stage NAME, SCRIPT, INPUTS, DATABASE IN
define eco_stage
$(ECO_PNR)/$(1).sha: $(3) flow/$(2).tcl $(ECO_COMMON)
$(ECO_PNR)/$(1).odb: $(ECO_PNR)/$(1).sha
	$$(call eco_timed,$(1),STAGE_IN=$(4) STAGE_OUT=$(ECO_PNR)/$(1) ECO_CONES=$(ECO_PNR)/cones.tcl SDC=constraints/atc_func.sdc \
	  $$(PNR) flow/$(2).tcl > $(ECO_PNR)/$(1).log 2>&1 && $$(call pnr_all_matched,$(ECO_PNR)/$(1).log))
endef

$(eval $(call eco_stage,6_1_eco,eco_edit,$(ECO_START) $(ECO_PNR)/cones.tcl,$(ECO_START)))
$(eval $(call eco_stage,6_2_route,detail_route,$(ECO_PNR)/6_1_eco.odb,$(ECO_PNR)/6_1_eco.odb))
$(eval $(call eco_stage,6_3_repair,eco_repair,$(ECO_PNR)/6_2_route.odb,$(ECO_PNR)/6_2_route.odb))
$(eval $(call eco_stage,6_4_fill,fill,$(ECO_PNR)/6_3_repair.odb,$(ECO_PNR)/6_3_repair.odb))

$(ECO_FINAL)/atc.def $(ECO_FINAL)/atc.v: $(ECO_PNR)/6_4_fill.odb
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_PNR)/6_4_fill.def $(ECO_FINAL)/atc.def
	cp $(ECO_PNR)/6_4_fill.v $(ECO_FINAL)/atc.v

$(ECO_FINAL)/atc.gds: $(ECO_FINAL)/atc.def flow/gds_merge.py
	$(call eco_timed,gds,klayout -zz -r flow/gds_merge.py -rd def=$< -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" \
	  -rd black_boxes="fakeram*" > $(ECO_FINAL)/gds.log 2>&1)

# The cells that the ECO swept, for the sign-off's frozen comparison.
eco-removed: $(ECO_PNR)/6_1_eco.odb
	python3 flow/eco_removed.py $(ECO_PNR)/6_1_eco_eco.txt $$(git rev-parse --short HEAD) > signoff/atc_eco1.removed.toml
	@grep -c '^  "' signoff/atc_eco1.removed.toml

# Pictures: the routed ECO layout, and the cells that the ECO added over the
# start layout (added flops blue, other added cells red).
eco-images: $(ECO_FINAL)/atc.def
	@mkdir -p $(ECO_DIR)/reports
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(ECO_DIR)/reports/atc_eco1_routed_full.png $(VIEWER) flow/layout_image.tcl \
	  > $(ECO_DIR)/reports/layout_image.log 2>&1
	convert $(ECO_DIR)/reports/atc_eco1_routed_full.png -resize 900x -colors 64 $(ECO_DIR)/reports/atc_eco1_routed.png
	python3 flow/eco_map.py $(PNR_DIR)/5_2_route.def $< 3 $(ECO_DIR)/reports/atc_eco1_cells.ppm \
	  $(foreach sram,fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(sram).lef)
	convert $(ECO_DIR)/reports/atc_eco1_cells.ppm $(ECO_DIR)/reports/atc_eco1_cells.png

# ----------------------------------------------------------------------------
# Bench and checks of revision 2
# ----------------------------------------------------------------------------

# Every run of the patched bench, the parity run included, from the copy.
eco-bench: $(ECO_DESIGN)
	cd $(ECO_SRC) && BUILD_DIR=$(abspath $(ECO_DIR))/bench bash tests/run_bench.sh $(BENCH_RUNS)

eco-bench-sim: $(ECO_DESIGN)
	cd $(ECO_SRC) && BUILD_DIR=$(abspath $(ECO_DIR))/bench_sim THREADS=$(THREADS) bash tools/bench_sim.sh

# The project's checks on the ECO layout: floorplan, scan and pin order,
# four-state runs, SLVT share, clock trees, scan shift and equivalence.
eco-check-final: $(ECO_FINAL)/atc.def
	@mkdir -p $(ECO_CHECKS)
	DEF=$< $(VIEWER) flow/check_floorplan.tcl > $(ECO_CHECKS)/check_final.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|OPEN) |floorplan check' $(ECO_CHECKS)/check_final.txt; exit $$status

eco-checks: eco-synth $(ECO_FINAL)/atc.def
	@status=0; \
	  $(MAKE) --no-print-directory eco-check-final || status=1; \
	  $(MAKE) --no-print-directory checks SYNTH_DIR=$(ECO_DIR)/synth CHECK_DIR=$(ECO_CHECKS) \
	    FINAL_LAYOUT=$(ECO_FINAL)/atc DESIGN_JSON=$(ECO_DESIGN) || status=1; \
	  $(MAKE) --no-print-directory eco-equiv || status=1; \
	  exit $$status

eco-equiv: $(ECO_FINAL)/atc.v
	@mkdir -p $(ECO_DIR)/equiv
	$(call eco_timed,equiv_eco,$(EQUIV) $< $(ECO_DIR)/equiv/final $(ECO_DESIGN) $(THREADS) $(ECO_DIR)/synth/stages \
	  > $(ECO_DIR)/equiv/final.log 2>&1)

# ----------------------------------------------------------------------------
# Hand-off views of revision 2
# ----------------------------------------------------------------------------

ECO_VIEWS := VIEWS_DIR=$(ECO_DIR)/views VIEW_LEVEL=atc-eco1 VIEW_FROM=$(ECO_FINAL) \
             FINAL_DB=$(ECO_PNR)/6_4_fill.odb TIMES_FILE=$(ECO_DIR)/times.txt

.PHONY: eco-views eco-views-compare

eco-views: $(ECO_FINAL)/atc.gds
	@$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-views-compare: eco-views
	@$(MAKE) --no-print-directory views-compare $(ECO_VIEWS)

# ----------------------------------------------------------------------------
# Sign-off of revision 2
# ----------------------------------------------------------------------------

ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/atc-eco1

.PHONY: eco1-early

# The early sign-off of the patched copy's synthesized netlist, as CI runs it.
eco1-early: eco-synth
	signoff run signoff/atc_eco1.toml --early $(ECO_DIR)/synth/atc.v -D atc=$(ATC_DIR) -D eco=$(ECO_DIR) \
	  --out $(BUILD)/signoff/ci-early-eco1

signoff-eco1: $(ECO_FINAL)/atc.gds
	@status=0; \
	  $(MAKE) --no-print-directory eco-checks || status=1; \
	  signoff run signoff/atc_eco1.toml -D atc=$(ATC_DIR) -D eco=$(ECO_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(ECO_SIGNOFF_OUT) || status=1; \
	  exit $$status

endif
