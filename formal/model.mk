# ------------------------------------------------------------------------------
# model.mk    Build and run the Murphi models
# ------------------------------------------------------------------------------

THREADS ?= 8

MODEL_DIR    := $(BUILD)/formal
MODELS       := messages mirror_pipeline
RUMUR_FLAGS  := --threads $(THREADS) --pack-state off --set-capacity 4000000000
MODEL_CFLAGS := -O2 -mcx16 -pthread

COUNTEREXAMPLES := $(basename $(notdir $(wildcard tests/cases/model_*.sed)))

.PHONY: model model-counterexamples
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

# ==============================================================================
# Models
# ==============================================================================

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODELS)))

$(MODEL_DIR)/%.c: formal/%.m
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $<

# The verifier exits non-zero on an error, so a failing model stops make.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	./$< > $(MODEL_DIR)/$*.log 2>&1 || { grep -A3 'error trace for' $(MODEL_DIR)/$*.log; exit 1; }
	@grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1
	@touch $@

# ==============================================================================
# Counterexamples
# ==============================================================================

# Each script in tests/cases turns one rule back to its first, failing wording or
# weakens one assumption. Every variant must fail.
model-counterexamples:
	@mkdir -p $(MODEL_DIR)/counterexamples
	@for name in $(COUNTEREXAMPLES); do \
	  case $$name in \
	    model_pipeline_*) source=formal/mirror_pipeline.m ;; \
	    *) source=formal/messages.m ;; \
	  esac; \
	  base=$(MODEL_DIR)/counterexamples/$$name; \
	  sed -f tests/cases/$$name.sed $$source > $$base.m; \
	  if cmp -s $$source $$base.m; then echo "$$name: script changed nothing"; exit 1; fi; \
	  rumur $(RUMUR_FLAGS) --output $$base.c $$base.m || exit 1; \
	  gcc $(MODEL_CFLAGS) -o $$base $$base.c || exit 1; \
	  if ./$$base > $$base.log 2>&1; then echo "$$name: passed, expected a counterexample"; exit 1; fi; \
	  echo "$$name: $$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
