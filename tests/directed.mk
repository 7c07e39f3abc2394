# ============================================================================
# directed.mk : Directed port tests on each level's sources
# ============================================================================

# Included after the flow fragments, whose copy rules it names. Each level's
# sources are the patched copy that its own fragment makes, and the tests
# and runner come from this checkout.
DIRECTED_DIR ?= $(BUILD)/directed
DIRECTED_RUN := bash tests/directed.sh

.PHONY: directed eco1-directed atc4p-directed atc1g25-directed directed-cases

directed:
	$(DIRECTED_RUN) . $(DIRECTED_DIR)/atc $(DIRECTED_TESTS)

eco1-directed: $(ECO_DESIGN)
	$(DIRECTED_RUN) $(ECO_SRC) $(DIRECTED_DIR)/eco1 $(DIRECTED_TESTS)

atc4p-directed: $(D4_DESIGN)
	$(DIRECTED_RUN) $(D4_SRC) $(DIRECTED_DIR)/atc4p $(DIRECTED_TESTS)

atc1g25-directed: $(G_DESIGN)
	$(DIRECTED_RUN) $(G_SRC) $(DIRECTED_DIR)/atc1g25 $(DIRECTED_TESTS)

# The walker with its outstanding-read bit stuck at 1 (the sign-off's
# surviving mutant of that term) must fail the stray response test.
directed-cases:
	@rm -rf $(DIRECTED_DIR)/case_sent_stuck
	@mkdir -p $(DIRECTED_DIR)/case_sent_stuck
	@tar -cf - design.json rtl tb tools/simulate.sh | tar -xf - -C $(DIRECTED_DIR)/case_sent_stuck
	@sed -i -f tests/cases/walker_sent_stuck.sed $(DIRECTED_DIR)/case_sent_stuck/rtl/atc_walker.sv
	@! cmp -s rtl/atc_walker.sv $(DIRECTED_DIR)/case_sent_stuck/rtl/atc_walker.sv || \
	  { echo "FAIL directed-cases: tests/cases/walker_sent_stuck.sed changes nothing"; exit 1; }
	@$(call expect_failure,$(DIRECTED_RUN) $(DIRECTED_DIR)/case_sent_stuck $(DIRECTED_DIR)/case_sent_stuck/out stray_response,$(DIRECTED_DIR)/case_sent_stuck.txt,outstanding-read bit stuck at 1)
