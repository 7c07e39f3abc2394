# ============================================================================
# directed.mk : Directed port tests on each level's sources
# ============================================================================

# Included after the flow fragments, whose copy rules it names. Each level's
# sources are the patched copy that its own fragment makes, and the tests
# and runner come from this checkout.
DIRECTED_DIR ?= $(BUILD)/directed
DIRECTED_RUN := bash tests/directed.sh

.PHONY: directed eco1-directed atc4p-directed atc1g25-directed

directed:
	$(DIRECTED_RUN) . $(DIRECTED_DIR)/atc $(DIRECTED_TESTS)

eco1-directed: $(ECO_DESIGN)
	$(DIRECTED_RUN) $(ECO_SRC) $(DIRECTED_DIR)/eco1 $(DIRECTED_TESTS)

atc4p-directed: $(D4_DESIGN)
	$(DIRECTED_RUN) $(D4_SRC) $(DIRECTED_DIR)/atc4p $(DIRECTED_TESTS)

atc1g25-directed: $(G_DESIGN)
	$(DIRECTED_RUN) $(G_SRC) $(DIRECTED_DIR)/atc1g25 $(DIRECTED_TESTS)
