# Protocol models

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_LIMIT := 300
MODEL_THREADS := 2
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# Run one model. Arguments: name, source, and either "pass" or the error
# that the run must report. The verifier's own exit code and its closing
# status line are both checked, so a crash or a cut-off run never passes.
define model_run
	@name=$(1); source=$(2); expect="$(3)"; \
	log=$(MODEL_BUILD)/$$name.log; \
	echo "model: $$name: generating the verifier from $$source"; \
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --colour off \
	  --output $(MODEL_BUILD)/$$name.c $$source || exit 1; \
	echo "model: $$name: compiling"; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	echo "model: $$name: checking, limit $(MODEL_LIMIT) s, full log in $$log"; \
	start=$$(date +%s); \
	{ timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name; echo $$? > $$log.rc; } 2>&1 | tee $$log | \
	  grep --line-buffered -E 'thread 0: [0-9]+00000 states' | sed -u "s/^[[:space:]]*/model: $$name: /"; \
	rc=$$(cat $$log.rc); seconds=$$(( $$(date +%s) - start )); \
	explored=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $$log | sed 's/^[[:space:]]*//'); \
	if [ "$$rc" = 124 ]; then \
	  echo "model: $$name: FAIL, ran past $(MODEL_LIMIT) s"; exit 1; \
	elif [ "$$expect" = pass ]; then \
	  if [ "$$rc" = 0 ] && grep -q 'No error found' $$log; then \
	    echo "model: $$name: PASS, $$explored ($$seconds s wall)"; \
	  else \
	    echo "model: $$name: FAIL, exit code $$rc:"; \
	    grep -A2 'error trace for' $$log || tail -5 $$log; exit 1; \
	  fi; \
	elif [ "$$rc" = 1 ] && grep -A2 'error trace for' $$log | grep -qF "$$expect"; then \
	  echo "model: $$name: counterexample found as expected ($$expect), $$(grep -c '^Rule' $$log) steps"; \
	else \
	  echo "model: $$name: FAIL, expected the error '$$expect', exit code $$rc"; \
	  grep -A2 'error trace for' $$log; exit 1; \
	fi
endef

# Derive a variant by changing one constant, and fail if it did not change
define model_variant
	@sed -e 's/^  $(2): [a-z]*;/  $(2): $(3);/' $(MODEL_SOURCE)/$(1).m > $(MODEL_BUILD)/$(4).m
	@grep -q '^  $(2): $(3);' $(MODEL_BUILD)/$(4).m || \
	  { echo "model: $(4): constant $(2) not found in $(1).m"; exit 1; }
endef

.PHONY: model
model:
	@command -v $(RUMUR) > /dev/null || \
	  { echo "model: FAIL, $(RUMUR) not found (install the Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || \
	  { echo "model: FAIL, C compiler $(MODEL_CC) not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $$($(RUMUR) --version)"

# check both models
	$(call model_run,vcache_messages,$(MODEL_SOURCE)/vcache_messages.m,pass)
	$(call model_run,vcache_tag_pipeline,$(MODEL_SOURCE)/vcache_tag_pipeline.m,pass)

# reproduce the recorded counterexamples
	$(call model_variant,vcache_tag_pipeline,WAKE_ON_RESULT,false,replay_after_release_only)
	$(call model_run,replay_after_release_only,$(MODEL_BUILD)/replay_after_release_only.m,deadlock)
	$(call model_variant,vcache_tag_pipeline,WRITTEN_BIT,false,no_written_bit)
	$(call model_run,no_written_bit,$(MODEL_BUILD)/no_written_bit.m,result leaves without its vertex's position)
	@echo "model: all runs as expected"
