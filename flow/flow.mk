# ============================================================================
# flow.mk : Layout stages from floorplan to GDS
# ============================================================================

REPORT_DIR     := $(ATC_DIR)/reports
FINAL_DIR      := $(ATC_DIR)/final
PLACED_DEF     := $(PNR_DIR)/3_3_dplace.def
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
RTL_FILES      := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
VIEWER         := openroad -no_splash -exit
FLOW_SETTINGS  ?=
FLOW_COMMON    := flow/config.tcl flow/setup.tcl $(FUNC_SDC) $(FLOW_SETTINGS)
export FLOW_SETTINGS

.PHONY: synth floorplan global-place scan-chain detail-place place cts repair global-route detail-route routed-eco fill final gds timing-report layout-image check-floorplan check-floorplan-cases flow-ci

synth:         $(SYNTH_DIR)/atc.v
floorplan:     $(PNR_DIR)/2_4_scan.odb
global-place:  $(PNR_DIR)/3_1_gplace.odb
scan-chain:    $(PNR_DIR)/3_2_scan.odb
detail-place:  $(PNR_DIR)/3_3_dplace.odb
place:         detail-place
cts:           $(PNR_DIR)/4_1_cts.odb
repair:        $(PNR_DIR)/4_2_repair.odb
global-route:  $(PNR_DIR)/5_1_grt.odb
detail-route:  $(PNR_DIR)/5_2_route.odb
routed-eco:    $(PNR_DIR)/5_2_eco.odb
fill:          $(PNR_DIR)/5_3_fill.odb
final:         $(FINAL_DIR)/atc.def $(FINAL_DIR)/atc.v
gds:           $(FINAL_DIR)/atc.gds
flow-ci:       check-floorplan equiv-place

# ----------------------------------------------------------------------------
# Content stamps and stage times
# ----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so that a stage reruns on new content and never on a new date.
.PHONY: FORCE
FORCE:

# The two sign-offs of make signoff run side by side and check the same
# stamps, so each writes its own temporary file.
%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Runs a step and adds its wall time to the table of stage times.
TIMES_FILE ?= $(ATC_DIR)/times.txt
timed = @mkdir -p $(ATC_DIR) $(@D); start=$$(date +%s); $(2); status=$$?; \
  printf "%-16s %6d s  %s\n" $(1) $$(( $$(date +%s) - start )) "$$(date +%H:%M:%S)" >> $(TIMES_FILE); \
  if [ $$status -ne 0 ]; then echo "$(1) failed, see its log"; fi; exit $$status

$(SYNTH_DIR)/inputs.sha: $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# stage NAME, SCRIPT, INPUTS, DATABASE IN
define stage
$(PNR_DIR)/$(1).sha: $(3) flow/$(2).tcl $(FLOW_COMMON)
$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha
	$$(call timed,$(1),STAGE_IN=$(4) STAGE_OUT=$(PNR_DIR)/$(1) NETLIST=$(SYNTH_DIR)/atc.v SDC=$(FUNC_SDC) $$(PNR) flow/$(2).tcl > $(PNR_DIR)/$(1).log 2>&1 && $$(call pnr_all_matched,$(PNR_DIR)/$(1).log))
endef

$(eval $(call stage,2_1_floorplan,floorplan,$(SYNTH_DIR)/atc.v flow/macro_place.tcl flow/pin_place.tcl flow/passthrough_regions.tcl,))
$(eval $(call stage,2_2_tapcell,tapcell,$(PNR_DIR)/2_1_floorplan.odb,$(PNR_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_pdn,pdn,$(PNR_DIR)/2_2_tapcell.odb,$(PNR_DIR)/2_2_tapcell.odb))
$(eval $(call stage,2_4_scan,scan_swap,$(PNR_DIR)/2_3_pdn.odb,$(PNR_DIR)/2_3_pdn.odb))
$(eval $(call stage,3_1_gplace,global_place,$(PNR_DIR)/2_4_scan.odb,$(PNR_DIR)/2_4_scan.odb))
# A level with spare cells places them after global placement, ahead of
# the chains, and names that stage in SCAN_FROM.
SCAN_FROM ?= 3_1_gplace
$(eval $(call stage,3_1_spare,spare_cells,$(PNR_DIR)/3_1_gplace.odb,$(PNR_DIR)/3_1_gplace.odb))
$(eval $(call stage,3_2_scan,scan_chain,$(PNR_DIR)/$(SCAN_FROM).odb,$(PNR_DIR)/$(SCAN_FROM).odb))
$(eval $(call stage,3_3_dplace,detail_place,$(PNR_DIR)/3_2_scan.odb,$(PNR_DIR)/3_2_scan.odb))
$(eval $(call stage,4_1_cts,cts,$(PNR_DIR)/3_3_dplace.odb,$(PNR_DIR)/3_3_dplace.odb))
$(eval $(call stage,4_2_repair,repair_timing,$(PNR_DIR)/4_1_cts.odb,$(PNR_DIR)/4_1_cts.odb))
$(eval $(call stage,5_1_grt,global_route,$(PNR_DIR)/4_2_repair.odb,$(PNR_DIR)/4_2_repair.odb))
$(eval $(call stage,5_2_route,detail_route,$(PNR_DIR)/5_1_grt.odb,$(PNR_DIR)/5_1_grt.odb))

# The routed database may get a scripted repair of its last misses before
# fill; a level that has one names it in FILL_FROM.
FILL_FROM ?= 5_2_route
$(eval $(call stage,5_2_eco,route_repair,$(PNR_DIR)/5_2_route.odb,$(PNR_DIR)/5_2_route.odb))
$(eval $(call stage,5_3_fill,fill,$(PNR_DIR)/$(FILL_FROM).odb,$(PNR_DIR)/$(FILL_FROM).odb))

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

$(FINAL_DIR)/atc.def $(FINAL_DIR)/atc.v: $(PNR_DIR)/5_3_fill.odb
	@mkdir -p $(FINAL_DIR)
	cp $(PNR_DIR)/5_3_fill.def $(FINAL_DIR)/atc.def
	cp $(PNR_DIR)/5_3_fill.v $(FINAL_DIR)/atc.v

# The cells keep their layouts as instances. The SRAMs have no layout in the
# platform and stay empty cells (black boxes) under their names.
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach sram,fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(sram).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/atc.gds: $(FINAL_DIR)/atc.def flow/gds_merge.py
	$(call timed,gds,klayout -zz -r flow/gds_merge.py -rd def=$< -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" \
	  -rd black_boxes="fakeram*" > $(FINAL_DIR)/gds.log 2>&1)

$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/3_3_dplace.odb
	@test -f $@

# ----------------------------------------------------------------------------
# Reports, picture and checks
# ----------------------------------------------------------------------------

timing-report: $(PNR_DIR)/3_3_dplace.odb
	@mkdir -p $(REPORT_DIR)
	$(call timed,timing_report,STAGE_IN=$< SDC=$(FUNC_SDC) REPORT=$(REPORT_DIR)/timing_place.txt $(PNR) flow/report_timing.tcl > $(REPORT_DIR)/timing_place.log 2>&1)

# The viewer draws no cell under about a pixel, so the picture is drawn large
# and then scaled down to a small palette image.
layout-image: $(PLACED_DEF)
	@mkdir -p $(REPORT_DIR)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(REPORT_DIR)/atc_placed_full.png $(VIEWER) flow/layout_image.tcl > $(REPORT_DIR)/layout_image.log 2>&1
	convert $(REPORT_DIR)/atc_placed_full.png -resize 900x -colors 32 $(REPORT_DIR)/atc_placed.png

check-floorplan: $(PLACED_DEF)
	@mkdir -p $(REPORT_DIR)
	DEF=$< $(VIEWER) flow/check_floorplan.tcl > $(REPORT_DIR)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|OPEN) |floorplan check' $(REPORT_DIR)/check_floorplan.txt; exit $$status

# The check must fail on each case of tests/cases.
check-floorplan-cases: $(PLACED_DEF)
	@mkdir -p $(REPORT_DIR)
	sed -f tests/cases/floorplan_macro_facing_edge.sed $< > $(REPORT_DIR)/case_macro_facing_edge.def
	DEF=$(REPORT_DIR)/case_macro_facing_edge.def $(VIEWER) flow/check_floorplan.tcl \
	  > $(REPORT_DIR)/case_macro_facing_edge.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL' $(REPORT_DIR)/case_macro_facing_edge.txt
	sed -f tests/cases/floorplan_swapped_bus_pins.sed $< > $(REPORT_DIR)/case_swapped_bus_pins.def
	DEF=$(REPORT_DIR)/case_swapped_bus_pins.def $(VIEWER) flow/check_floorplan.tcl \
	  > $(REPORT_DIR)/case_swapped_bus_pins.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL' $(REPORT_DIR)/case_swapped_bus_pins.txt
	FLOW_SETTINGS=tests/cases/floorplan_bad_settings.tcl DEF=$< $(VIEWER) flow/check_floorplan.tcl \
	  > $(REPORT_DIR)/case_bad_settings.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL' $(REPORT_DIR)/case_bad_settings.txt

# ----------------------------------------------------------------------------
# Routed layout: pictures, checks, feed points
# ----------------------------------------------------------------------------

.PHONY: layout-image-routed congestion-image check-final check-final-cases power-sources pin-order pin-order-doc signoff signoff-timing

layout-image-routed: $(FINAL_DIR)/atc.def
	@mkdir -p $(REPORT_DIR)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(REPORT_DIR)/atc_routed_full.png $(VIEWER) flow/layout_image.tcl > $(REPORT_DIR)/layout_image_routed.log 2>&1
	convert $(REPORT_DIR)/atc_routed_full.png -resize 900x -colors 64 $(REPORT_DIR)/atc_routed.png

congestion-image: $(PNR_DIR)/5_1_grt.odb
	@mkdir -p $(REPORT_DIR)
	python3 flow/congestion_map.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PNR_DIR)/5_1_grt.def \
	  $(PNR_DIR)/5_1_grt.guide 0.25 "M2 M3 M4 M5 M6 M7" $(REPORT_DIR)/atc_congestion.ppm | tee $(REPORT_DIR)/congestion.txt
	convert $(REPORT_DIR)/atc_congestion.ppm $(REPORT_DIR)/atc_congestion.png

check-final: $(FINAL_DIR)/atc.def
	@mkdir -p $(REPORT_DIR)
	DEF=$< $(VIEWER) flow/check_floorplan.tcl > $(REPORT_DIR)/check_final.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|OPEN) |floorplan check' $(REPORT_DIR)/check_final.txt; exit $$status

# The check of the final layout must fail on a signal wire above M7.
check-final-cases: $(FINAL_DIR)/atc.def
	@mkdir -p $(REPORT_DIR)
	sed -f tests/cases/final_signal_on_m8.sed $< > $(REPORT_DIR)/case_signal_on_m8.def
	DEF=$(REPORT_DIR)/case_signal_on_m8.def $(VIEWER) flow/check_floorplan.tcl \
	  > $(REPORT_DIR)/case_signal_on_m8.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL' $(REPORT_DIR)/case_signal_on_m8.txt

# The feed points for the drop analysis, written into the sign-off
# configuration whenever the M9 straps or the outline change.
SOURCES_FILE ?= signoff/atc.sources.toml

power-sources: $(FINAL_DIR)/atc.def
	DEF=$< OUT=$(SOURCES_FILE) COMMIT=$$(git rev-parse --short HEAD) \
	  $(VIEWER) flow/power_sources.tcl > $(FINAL_DIR)/power_sources.log 2>&1
	@grep -c '"M9"' $(SOURCES_FILE)

# The pin order tables for the neighbours, which doc/integration.rst
# includes. Another layout may be named with the commit it was built at,
# since the pins stay where the floorplan put them. pin-order-doc copies the
# tables into doc/, and is run on the final layout only.
PIN_ORDER_DEF    ?= $(FINAL_DIR)/atc.def
PIN_ORDER_NOTES   ?=
PIN_ORDER_INCLUDE ?=
PIN_ORDER_TARGET  ?=
PIN_ORDER_COMMIT ?= $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no), with local changes)

pin-order: $(PIN_ORDER_DEF)
	@mkdir -p $(REPORT_DIR)
	DEF=$< OUT=$(REPORT_DIR)/pin_order.rst COMMIT="$(PIN_ORDER_COMMIT)" NOTES="$(PIN_ORDER_NOTES)" \
	  NOTES_INCLUDE="$(PIN_ORDER_INCLUDE)" PIN_ORDER_TARGET="$(PIN_ORDER_TARGET)" \
	  $(PNR) flow/pin_order.tcl > $(REPORT_DIR)/pin_order.log 2>&1
	@tail -1 $(REPORT_DIR)/pin_order.log

pin-order-doc: pin-order
	cp $(REPORT_DIR)/pin_order.rst doc/pin_order.rst

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_OUT   ?= $(BUILD)/signoff/atc
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

# Every stage to GDS, then the project's own checks and the whole sign-off;
# each runs even when an earlier one fails, and any failure fails the target.
signoff-atc: $(FINAL_DIR)/atc.gds
	@status=0; \
	  $(MAKE) --no-print-directory check-final || status=1; \
	  $(MAKE) --no-print-directory checks || status=1; \
	  $(MAKE) --no-print-directory equiv-final || status=1; \
	  signoff run signoff/atc.toml -D atc=$(ATC_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	  exit $$status

# Every level. The layouts are built first, the ECO, the derivative and the
# speed grade side by side. Then each level is signed off alone, since one
# sign-off reached 26 GiB by the summed bound and a second beside it ran the
# machine's 48 GiB out of memory. Each level's log and peak memory are
# written to $(BUILD)/signoff.
SIGNOFF_JOBS_ALONE ?= 8
SIGNOFF_LEVELS     := atc atc-eco1 atc1g25 atc4p

signoff: $(FINAL_DIR)/atc.gds
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	  $(MAKE) --no-print-directory eco-gds > $(BUILD)/signoff/eco1-layout.log 2>&1 & eco=$$!; \
	  $(MAKE) --no-print-directory atc1g25-gds > $(BUILD)/signoff/atc1g25-layout.log 2>&1 & grade=$$!; \
	  $(MAKE) --no-print-directory atc4p-gds > $(BUILD)/signoff/atc4p-layout.log 2>&1 || status=1; \
	  wait $$eco || status=1; \
	  wait $$grade || status=1; \
	  for level in $(SIGNOFF_LEVELS); do \
	    case $$level in \
	      atc)      target=signoff-atc ;; \
	      atc-eco1) target=signoff-eco1 ;; \
	      *)        target=signoff-$$level ;; \
	    esac; \
	    bash tests/peak_memory.sh $(BUILD)/signoff/$$level.memory \
	      $(MAKE) --no-print-directory $$target SIGNOFF_JOBS=$(SIGNOFF_JOBS_ALONE) \
	      > $(BUILD)/signoff/$$level.log 2>&1 || status=1; \
	  done; \
	  for level in $(SIGNOFF_LEVELS); do \
	    echo "== $$level"; grep -E '^(PASS|FAIL|OPEN) |SIGNOFF |failed|^ci:|case ' $(BUILD)/signoff/$$level.log | tail -n 40; \
	    tail -n 1 $(BUILD)/signoff/$$level.memory; \
	  done; \
	  exit $$status

signoff-timing: $(FINAL_DIR)/atc.gds
	signoff run signoff/atc.toml -D atc=$(ATC_DIR) -j $(SIGNOFF_JOBS) --only slack,electrical --out $(SIGNOFF_OUT)-timing

# Equivalence of the final netlist with the RTL.
.PHONY: equiv-final
equiv-final: $(FINAL_DIR)/atc.v
	@mkdir -p $(EQUIV_DIR)
	$(call timed,equiv_final,$(EQUIV) $< $(EQUIV_DIR)/final $(DESIGN_JSON) $(THREADS) $(SYNTH_DIR)/stages > $(EQUIV_DIR)/final.log 2>&1)
