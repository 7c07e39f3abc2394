# ============================================================================
# views.mk : Hand-off views built from the final layout
# ============================================================================

# A layout other than revision 1's is named by VIEW_LEVEL, VIEW_FROM (its
# final folder) and FINAL_DB (its filled database).
VIEWS_DIR     ?= $(ATC_DIR)/views
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEW_CORNERS  := SS TT FF
VIEW_MODES    := func shift
VIEW_LEVEL    ?= atc
VIEW_FROM     ?= $(FINAL_DIR)
FINAL_DB      ?= $(PNR_DIR)/5_3_fill.odb
LAYOUT_COMMIT := $(shell git rev-parse HEAD)
TIMER         := sta -no_splash -exit

VIEW_FILES := $(VIEWS_DIR)/atc.gds $(VIEWS_DIR)/atc.v $(VIEWS_DIR)/atc.lef \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/atc_$(corner).lib $(VIEWS_DIR)/atc_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/atc_$(mode).sdc)

.PHONY: views views-compare views-cases

views: $(VIEW_FILES)

# The layout's commit goes into the header of every view whose format has
# comments (the GDS has none).
commit_line = layout of $(VIEW_LEVEL) at commit $(LAYOUT_COMMIT)

# Fails where a written SDC sources a file, or can't be read.
sdc_self_contained = { grep -n -E '^[[:space:]]*source[[:space:]]' $(1); test $$? -eq 1 || \
  { echo "FAIL views: $(1) sources a file or can't be read"; false; }; }

# ----------------------------------------------------------------------------
# GDS and netlist
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/atc.gds: $(VIEW_FROM)/atc.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/atc.v: $(VIEW_FROM)/atc.v
	@mkdir -p $(@D)
	{ echo "// $(commit_line)"; cat $<; } > $@

# ----------------------------------------------------------------------------
# SDC of each mode
# ----------------------------------------------------------------------------

# Written by the timer from the netlist and the parasitics of both corners.
# The model's copy of each (without clock port drivers) goes beside it.
SDC_STAMPS := $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/sdc_$(mode).sha)

$(SDC_STAMPS): $(VIEWS_WORK)/sdc_%.sha: $(VIEWS_DIR)/atc.v $(VIEWS_DIR)/atc_SS.spef $(VIEWS_DIR)/atc_FF.spef \
  $(SDC_PREFIX)%.sdc flow/views_sdc.tcl flow/views_timer.tcl flow/config.tcl

$(VIEWS_DIR)/atc_%.sdc: $(VIEWS_WORK)/sdc_%.sha
	$(call timed,views_sdc_$*,NETLIST=$(VIEWS_DIR)/atc.v VIEWS_DIR=$(VIEWS_DIR) SDC=$(SDC_PREFIX)$*.sdc \
	  VIEW_SDC=$@ MODEL_SDC=$(VIEWS_WORK)/atc_$*_model.sdc $(TIMER) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1)
	sed -i '1i # $(commit_line)' $@ $(VIEWS_WORK)/atc_$*_model.sdc
	@$(call sdc_self_contained,$@)

$(VIEWS_WORK)/atc_func_model.sdc: $(VIEWS_DIR)/atc_func.sdc
	@test -f $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One extraction serves every corner, since the platform's rules hold one
# process model. Each corner's copy names its corner.
$(VIEWS_WORK)/spef.sha: $(FINAL_DB) flow/views_spef.tcl $(FLOW_COMMON)

$(VIEWS_WORK)/atc.spef: $(VIEWS_WORK)/spef.sha
	$(call timed,views_spef,STAGE_IN=$(FINAL_DB) SDC=$(FUNC_SDC) VIEW_SPEF=$@ \
	  $(PNR) flow/views_spef.tcl > $(VIEWS_WORK)/spef.log 2>&1)

$(VIEWS_DIR)/atc_%.spef: $(VIEWS_WORK)/atc.spef
	sed '1a // $(commit_line), corner $*' $< > $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# One session a corner, from the functional SDC without clock port drivers
# and with that corner's parasitics.
LIBERTY_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/lib_$(corner).sha)

$(LIBERTY_STAMPS): $(FINAL_DB) $(VIEWS_WORK)/atc_func_model.sdc flow/views_liberty.tcl flow/views_corner.tcl $(FLOW_COMMON)

$(VIEWS_DIR)/atc_%.lib: $(VIEWS_WORK)/lib_%.sha $(VIEWS_DIR)/atc_%.spef
	$(call timed,views_lib_$*,STAGE_IN=$(FINAL_DB) SDC=$(VIEWS_WORK)/atc_func_model.sdc \
	  FLOW_SETTINGS=flow/views_corner.tcl VIEW_CORNER=$* VIEW_SPEF=$(VIEWS_DIR)/atc_$*.spef VIEW_LIB=$@ \
	  $(PNR) flow/views_liberty.tcl > $(VIEWS_WORK)/lib_$*.log 2>&1)
	sed -i '1i /* $(commit_line), corner $* */' $@

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

$(VIEWS_WORK)/lef.sha: $(FINAL_DB) flow/views_lef.tcl $(FLOW_COMMON)

$(VIEWS_DIR)/atc.lef: $(VIEWS_WORK)/lef.sha
	$(call timed,views_lef,STAGE_IN=$(FINAL_DB) SDC=$(FUNC_SDC) VIEW_LEF=$@ \
	  $(PNR) flow/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1)
	sed -i '1i # $(commit_line)' $@

# ----------------------------------------------------------------------------
# Model against the block
# ----------------------------------------------------------------------------

# Setup, hold and clock-to-output at a few ports of each interface, from
# each corner's model and from the routed netlist with that corner's
# parasitics, under the model's SDC. The tables are read, not judged.
views-compare: $(VIEW_FILES)
	@mkdir -p $(VIEWS_DIR)/compare
	for corner in $(VIEW_CORNERS); do \
	  for side in block model; do \
	    VIEW_SIDE=$$side VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_WORK)/atc_func_model.sdc \
	      $(TIMER) flow/views_compare.tcl > $(VIEWS_DIR)/compare/$${corner}_$$side.log 2>&1 || exit 1; \
	  done; \
	  cat $(VIEWS_DIR)/compare/$$corner.txt; \
	done

# The SDC guard must reject a file that sources another.
views-cases:
	@mkdir -p $(VIEWS_WORK)
	@$(call expect_failure,$(call sdc_self_contained,tests/cases/views_sdc_sourced.sdc),$(VIEWS_WORK)/case_sdc_sourced.txt,SDC that sources a file)
