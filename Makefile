# ------------------------------------------------------------------------------
# Makefile    Kington-FTR build, layout, checks and sign-off
# ------------------------------------------------------------------------------

SHELL      := /bin/bash
TOP        := flit_tracer
BUILD      := build
THREADS    ?= 8
PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/$(TOP).toml

# The layout closes at the 1.25 GHz grade; both grades sign off on it
FLOW_GRADE := 1250

.PHONY: all help bench early signoff signoff-only ci check-floorplan clean FORCE

all: final

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

# $(call hashed,NAME,FILES): a stamp that changes only with the files' content
hashed = $(BUILD)/hash/$(1).sha
$(BUILD)/hash/%.sha: FORCE
	@$(PYTHON) scripts/content_hash.py $@ $(HASH_INPUTS_$*)

RTL_FILES   := $(sort $(wildcard rtl/*.sv))
TB_FILES    := $(sort $(wildcard tb/*.sv))
SDC_FILES   := $(sort $(wildcard constraints/*.sdc))
FLOW_FILES  := $(sort $(wildcard flow/*.tcl))

HASH_INPUTS_rtl  := $(RTL_FILES)
HASH_INPUTS_sdc  := $(SDC_FILES)
HASH_INPUTS_flow := $(FLOW_FILES)

# ------------------------------------------------------------------------------
# Tool, flow and model rules
# ------------------------------------------------------------------------------

-include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk
-include formal/model.mk
-include formal/mutant/mutant.mk
-include scripts/own.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

early: $(BUILD)/layout/2_gplace.def
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $< --out $(BUILD)/signoff/early

check-floorplan: $(BUILD)/layout/2_gplace.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.tcl

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

# Both grades sign off on the one layout, one whole run at a time, and then the
# own checks run at both. Every step runs even after a failed one, and only a
# run whose verdict is SIGNOFF PASS counts, because an open run also exits 0.
SIGNOFF_CONFIGS := $(TOP)_1250 $(TOP)

signoff: final
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    echo "$(SIGNOFF) run signoff/$$config.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config"; \
	    $(SIGNOFF) run signoff/$$config.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config \
	        2>&1 | tee $(BUILD)/signoff/$$config.log; \
	    verdict=$$(grep -E "^SIGNOFF [A-Z]+" $(BUILD)/signoff/$$config.log | tail -1); \
	    case "$$verdict" in \
	        "SIGNOFF PASS "*) ;; \
	        *) echo "FAIL sign-off $$config: $${verdict:-no verdict}"; status=1 ;; \
	    esac; \
	done; \
	$(MAKE) own-checks || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	    echo "$$config: $$(grep -E "^SIGNOFF [A-Z]+" $(BUILD)/signoff/$$config.log | tail -1)"; \
	done; \
	exit $$status

ci:
	$(PYTHON) -m pytest -q model
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) gplace THREADS=$(THREADS)
	$(MAKE) check-floorplan
	$(MAKE) eq eq-placed THREADS=$(THREADS)
	$(MAKE) early

clean:
	rm -rf $(BUILD)/*
