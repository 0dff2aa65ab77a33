# ------------------------------------------------------------------------------
# eco.mk    Patched copy of the release for the exclude-rule ECO
# ------------------------------------------------------------------------------

ECO_ROOT    := $(BUILD)/eco1
ECO_SRC     := $(ECO_ROOT)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
MODEL_CASES := $(sort $(wildcard tests/cases/model_*.json))

HASH_INPUTS_eco_src := $(ECO_PATCHES) eco/eco.mk eco/design_json.py design.json $(RTL_FILES) $(TB_FILES) \
                       $(sort $(wildcard model/*.py)) $(MODEL_CASES)

# A bench holds twelve runs, so the two replay tests share one to make room for the exclude run
ECO_RUNS    := --merge rx_replay tx_replay replay --add-run "+test=exclude +seed=13"

.PHONY: eco-src eco-model

eco-src: $(ECO_SRC)/design.json

# The release's files stay as they are; the patches go on a copy
$(ECO_SRC)/design.json: $(call hashed,eco_src)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	mkdir -p $(ECO_SRC)/tests/cases
	cp $(MODEL_CASES) $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_json.py --src $(ECO_SRC) $(ECO_RUNS) > $@.new
	mv $@.new $@

eco-model: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# ------------------------------------------------------------------------------
# ECO stage on the routed release
# ------------------------------------------------------------------------------

# The hold margin reads the slack tables of the release's sign-off at both
# grades, so the base configurations sign off first
ECO_LAYOUT := $(ECO_ROOT)/layout
ECO_TABLES ?= $(BUILD)/signoff/$(TOP)_1250 $(BUILD)/signoff/$(TOP)
HASH_INPUTS_eco_stage := flow/eco1.tcl flow/eco_exclude.tcl flow/eco_spares.tcl

.PHONY: eco1

eco1: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.png $(ECO_LAYOUT)/final_eco.png

$(ECO_LAYOUT)/6_route.odb: $(LAYOUT)/final.odb $(call hashed,eco_stage) $(LAYOUT_COMMON) $(ECO_TABLES:%=%/report.json)
	@mkdir -p $(ECO_LAYOUT)/logs
	ECO_SOURCE=$(LAYOUT)/final.odb ECO_DIR=$(ECO_LAYOUT) ECO_TABLES="$(ECO_TABLES)" LAYOUT_DIR=$(LAYOUT) \
	    THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) -exit flow/eco1.tcl > $(ECO_LAYOUT)/logs/eco1.log 2>&1 || { tail -30 $(ECO_LAYOUT)/logs/eco1.log; exit 1; }
	grep -E "^(eco|eco cells|slack|run):" $(ECO_LAYOUT)/logs/eco1.log

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/6_route.odb
	$(call final_views,$(ECO_LAYOUT)/6_route.odb,$(ECO_LAYOUT),final)

$(ECO_LAYOUT)/final.png $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.gds
	@test -f $@

# The floorplan picture with the ECO's cells and the spare groups marked
$(ECO_LAYOUT)/final_eco.png: $(ECO_LAYOUT)/final.gds flow/picture_eco.py flow/picture.py
	$(PYTHON_EXE) flow/picture_eco.py --def $(ECO_LAYOUT)/final.def \
	    $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(MERGE_LEFS))) \
	    --out $@ > $(ECO_LAYOUT)/logs/final_eco_picture.log 2>&1 || { tail -30 $(ECO_LAYOUT)/logs/final_eco_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Own checks on the ECO layout
# ------------------------------------------------------------------------------

# The release's own checks with the ECO's layout, parasitics, patched RTL and
# netlists, the spare-cell check of the floorplan check, and the fill check
# against the start layout
ECO_OWN_DIR := $(BUILD)/own_eco1

.PHONY: eco-own-checks

eco-own-checks: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_OWN_DIR)
	@status=0; \
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(ECO_OWN_DIR) \
	    OWN_DEF=$(ECO_LAYOUT)/final.def OWN_NETLIST=$(ECO_LAYOUT)/final.v \
	    OWN_SPEF_1250=$(BUILD)/signoff/$(TOP)_1250_eco1/parasitics OWN_SPEF_1125=$(BUILD)/signoff/$(TOP)_eco1/parasitics \
	    RESET_RTL="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)" \
	    RESET_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v || status=1; \
	for check in check-spares check-spares-cases check-eco-fill check-eco-fill-cases; do \
	    if $(MAKE) --no-print-directory $$check OWN_DIR=$(ECO_OWN_DIR); then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    printf "%-4s %-18s %s\n" $$verdict $$check "both grades, one layout" >> $(ECO_OWN_DIR)/summary.log; \
	done; \
	echo "own checks of the ECO:"; cat $(ECO_OWN_DIR)/summary.log; \
	exit $$status

# The nets of the ECO layout against release 1.1's: added, with changed pins,
# and with changed wiring alone, with the nearest new cell to each of the last
# (an analysis for the run record, not a check)
.PHONY: eco-route-diff

eco-route-diff:
	@mkdir -p $(ECO_OWN_DIR)
	$(PYTHON) scripts/eco_route_diff.py --before $(BUILD)/layout/final.def --after $(ECO_LAYOUT)/final.def \
	    --list $(ECO_OWN_DIR)/wiring_only_nets.txt | tee $(ECO_OWN_DIR)/route_diff.log

# ------------------------------------------------------------------------------
# Abstract ports against release 1.1
# ------------------------------------------------------------------------------

# RELEASE_HANDOFF names a hand-off folder of the previous release; its
# abstract port tables are compared with those of this hand-off, at each grade
# and corner
RELEASE_HANDOFF ?=
RELEASE_LABELS  ?= "release 1.1" "release 1.2"
RELEASE_PORTS   := $(foreach grade,1125 1250,$(foreach corner,SS FF,$(grade)/ports/abstract_func_$(corner).txt))

.PHONY: eco-release-ports eco-release-ports-case

eco-release-ports:
	@test -n "$(RELEASE_HANDOFF)" || { echo "FAIL release ports: RELEASE_HANDOFF names no hand-off of the previous release"; exit 1; }
	@mkdir -p $(ECO_OWN_DIR)
	@status=0; \
	for table in $(RELEASE_PORTS); do \
	    echo "$$table"; \
	    $(PYTHON) scripts/compare_releases.py --before $(RELEASE_HANDOFF)/$$table --after $(BUILD)/handoff/$$table \
	        --labels $(RELEASE_LABELS) || status=1; \
	done | tee $(ECO_OWN_DIR)/release_ports.log; \
	! grep -q "^FAIL" $(ECO_OWN_DIR)/release_ports.log

# One port's setup moved by 12 ps must fail the comparison
eco-release-ports-case:
	@test -n "$(RELEASE_HANDOFF)" || { echo "FAIL release ports: RELEASE_HANDOFF names no hand-off of the previous release"; exit 1; }
	@mkdir -p $(ECO_OWN_DIR)
	awk 'NR == 3 { $$2 = $$2 + 12 } { print }' $(RELEASE_HANDOFF)/1250/ports/abstract_func_SS.txt > $(ECO_OWN_DIR)/ports_moved.txt
	@if $(PYTHON) scripts/compare_releases.py --before $(RELEASE_HANDOFF)/1250/ports/abstract_func_SS.txt \
	    --after $(ECO_OWN_DIR)/ports_moved.txt > $(ECO_OWN_DIR)/release_ports_case.log 2>&1; then \
	    echo "FAIL release ports case: the comparison passed a moved port"; exit 1; \
	fi
	@grep "^FAIL" $(ECO_OWN_DIR)/release_ports_case.log; echo "PASS release ports case: the comparison failed as it must"
