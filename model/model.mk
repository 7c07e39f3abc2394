# ============================================================================
# model.mk : model checks of the lookup protocol and the bank pipeline
# ============================================================================

MODEL_BUILD ?= $(BUILD)/model
MODELS      := model/atc_messages.m model/atc_bank_pipe.m

.PHONY: model

model:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for m in $(MODELS); do \
	  sh model/run_model.sh $$m $(MODEL_BUILD) || failed=1; \
	  for r in $$(sed -n 's/^  \(DR[0-9][A-Z0-9_]*\) *: true;.*/\1/p' $$m); do \
	    sh model/run_model.sh $$m $(MODEL_BUILD) $$r || failed=1; \
	  done; \
	done; \
	exit $$failed
