# =============================================================================
# model.mk: model checks of the stream protocol and engine
# =============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS        := gvsp_stream engine_pipeline

# -----------------------------------------------------------------------------
# Verifiers
# -----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run that is stopped by the timeout fails like one that finds an error.
.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.bin)
	@for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.bin > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, stopped after $(MODEL_TIMEOUT) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    sed -n '/error trace/,$$p' $$log | head -n 200; \
	    echo "model $$name: FAIL, see $$log"; exit 1; \
	  fi; \
	  echo "model $$name: PASS, $$(grep -o '[0-9]* states' $$log | tail -n 1) in $$seconds s"; \
	done
