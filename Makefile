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

.PHONY: all help bench early signoff signoff-only release ci check-floorplan clean FORCE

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
# Release
# ------------------------------------------------------------------------------

# The hand-off delivers the views of the one layout at both grades
export HANDOFF_RELEASE := 1.4
HANDOFF_RUN_1125      ?= S9
HANDOFF_RUN_1250      ?= S9
HANDOFF_LAYOUT_COMMIT ?= $(shell git log -1 --format=%h)$(if $(shell git status --porcelain -- rtl constraints flow tools signoff design.json),+changes)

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

# One layout signs off at both grades. Both runs go side by side at four
# threads each, since a run takes about 11 GB, and the own checks follow.
# Every step runs even after a failed one, and only a run whose verdict is
# SIGNOFF PASS counts, because an open run also exits 0. The release bars
# compare with the record that a whole run writes, so they run after it, in
# a target of their own (make release).
SIGNOFF_CONFIGS := $(TOP)_1250 $(TOP)
PAIR_THREADS    ?= 4

# $(call signoff_pair,CONFIGS,FLAGS,PREFIX): both configurations at once, each
# logged, with its output in build/signoff/PREFIXCONFIG
define signoff_pair
	@mkdir -p $(BUILD)/signoff
	@for config in $(1); do \
	    echo "$(SIGNOFF) run signoff/$$config.toml -D build=$(BUILD) -j $(PAIR_THREADS) $(2) --out $(BUILD)/signoff/$(3)$$config"; \
	    $(SIGNOFF) run signoff/$$config.toml -D build=$(BUILD) -j $(PAIR_THREADS) $(2) --out $(BUILD)/signoff/$(3)$$config \
	        > $(BUILD)/signoff/$(3)$$config.log 2>&1 & \
	done; \
	wait
	@for config in $(1); do tail -3 $(BUILD)/signoff/$(3)$$config.log; done
endef

# $(call verdicts,CONFIGS,PREFIX): fails unless every configuration says SIGNOFF PASS
define verdicts
	status=0; \
	for config in $(1); do \
	    verdict=$$(grep -E "^SIGNOFF [A-Z]+" $(BUILD)/signoff/$(2)$$config.log 2>/dev/null | tail -1); \
	    echo "$$config: $${verdict:-no verdict}"; \
	    case "$$verdict" in \
	        "SIGNOFF PASS "*) ;; \
	        *) status=1 ;; \
	    esac; \
	done; \
	exit $$status
endef

signoff: final
	$(call signoff_pair,$(SIGNOFF_CONFIGS),$(SIGNOFF_FLAGS))
	@status=0; \
	$(MAKE) own-checks || status=1; \
	( $(call verdicts,$(SIGNOFF_CONFIGS)) ) || status=1; \
	exit $$status

# The release bars of both grades, on the layout and record of a whole run
release:
	$(call signoff_pair,$(SIGNOFF_CONFIGS),--release,release_)
	@$(call verdicts,$(SIGNOFF_CONFIGS),release_)

ci:
	$(PYTHON) -m pytest -q model
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) gplace THREADS=$(THREADS)
	$(MAKE) check-floorplan
	$(MAKE) eq eq-placed THREADS=$(THREADS)
	$(MAKE) early

clean:
	rm -rf $(BUILD)/*
