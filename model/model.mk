# ============================================================================
# model.mk : model checks of the lookup protocol and the bank pipeline
# ============================================================================

MODEL_BUILD ?= $(BUILD)/model
MODELS      := model/atc_messages.m model/atc_bank_pipe.m

.PHONY: model

# The released walker runs with the DR switches, the derivative's walker
# (atc4p) with the D4 switches of its linger registers.
model:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for m in $(MODELS); do \
	  sh model/run_model.sh $$m $(MODEL_BUILD) atc || failed=1; \
	  for r in $$(sed -n 's/^  \(DR[0-9][A-Z0-9_]*\) *: true;.*/\1/p' $$m); do \
	    sh model/run_model.sh $$m $(MODEL_BUILD) atc $$r || failed=1; \
	  done; \
	  if grep -q '^  ATC4P_WALKER *:' $$m; then \
	    sh model/run_model.sh $$m $(MODEL_BUILD) atc4p || failed=1; \
	    for r in $$(sed -n 's/^  \(D4_[A-Z0-9_]*\) *: true;.*/\1/p' $$m); do \
	      sh model/run_model.sh $$m $(MODEL_BUILD) atc4p $$r || failed=1; \
	    done; \
	  fi; \
	done; \
	exit $$failed
