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

signoff: final
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)
	$(MAKE) own-checks

ci:
	$(PYTHON) -m pytest -q model
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) gplace THREADS=$(THREADS)
	$(MAKE) check-floorplan
	$(MAKE) eq eq-placed THREADS=$(THREADS)
	$(MAKE) early

clean:
	rm -rf $(BUILD)/*
