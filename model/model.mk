# Murphi models of the credit protocol and the slice pipeline (outside CI)

MODEL_DIR     := $(BUILD)/model
MODEL_NAMES   := voq_messages voq_pipeline
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.result)

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) $(MODEL_NAMES:%=$(MODEL_DIR)/%)

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past the time-out fails, like one that finds an error.
$(MODEL_DIR)/%.result: $(MODEL_DIR)/%
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; echo "model $*: FAIL (see $(MODEL_DIR)/$*.log)"; exit 1; }
	@grep -q "No error found" $(MODEL_DIR)/$*.log || { echo "model $*: FAIL, no verdict in the log"; exit 1; }
	@grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | tee $@
	@echo "model $*: PASS"
