# ============================================================================
# model.mk : builds and runs the Murphi protocol models
# ============================================================================

MODEL_SRC    := murphi
MODEL_DIR    := build/model
MODELS       := messages pipeline
RUMUR_FLAGS  := --threads 4 --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16 -pthread

# Each verifier must end within five minutes, so a longer run counts as a failure
MODEL_TIME   := 300

.PHONY: model model-tools
.SECONDARY:

model: model-tools $(MODELS:%=$(MODEL_DIR)/%.log)

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null || { echo "model.mk: rumur is not installed"; exit 1; }

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m | model-tools
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $<

# The log is written under a temporary name, so a failed run is repeated
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout $(MODEL_TIME) $< > $@.run; status=$$?; \
	tail -n 4 $@.run; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  echo "model.mk: $* failed (exit $$status), see $@.run"; exit 1; \
	fi
	mv $@.run $@
