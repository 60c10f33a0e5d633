# ============================================================================
# model.mk  Murphi model checks of the line protocol and set pipeline
# ============================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS := 4
MODEL_LIMIT_S := 300
MODELS        := line_protocol set_pipeline

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))  ## Murphi model checks (outside CI)

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# The verifier exits non-zero on an error trace, and timeout on an overrun.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%.bin
	timeout $(MODEL_LIMIT_S) $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 60 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	@grep -A2 "State Space Explored" $(MODEL_DIR)/$*.log | tail -n 1

# ---- Reference model -----------------------------------------------------------
.PHONY: model-reference model-reference-cases

model-reference: ## Reference model's hand-worked cases and its replay of the vectors
	$(PYTHON) model/slc_ref.py --self-test

# The bad copy of the vectors has one word wrong, so its replay must fail there
model-reference-cases:
	@mkdir -p $(MODEL_DIR)
	@if $(PYTHON) model/slc_ref.py --self-test --vectors tests/cases/vectors_bad.hex > $(MODEL_DIR)/reference_bad.log 2>&1; then \
	  echo "model-reference-cases: the model passed tests/cases/vectors_bad.hex"; exit 1; fi
	@grep -q "^FAIL tests/cases/vectors_bad.hex: word 3:" $(MODEL_DIR)/reference_bad.log \
	  || { cat $(MODEL_DIR)/reference_bad.log; echo "model-reference-cases: failed for another reason"; exit 1; }
	@echo "model-reference-cases: vectors_bad.hex refused at word 3"
