# ------------------------------------------------------------------------------
# eco2.mk    Twice-patched copy for the APB error ECO
# ------------------------------------------------------------------------------

ECO2_ROOT    := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_ROOT)/src
ECO2_PATCHES := eco/rtl2.patch eco/model2.patch eco/tb2.patch

HASH_INPUTS_eco2_src := $(ECO_PATCHES) $(ECO2_PATCHES) eco/eco.mk eco/eco2.mk eco/design_json.py design.json \
                        $(RTL_FILES) $(TB_FILES) $(sort $(wildcard model/*.py model/*.rst)) $(MODEL_CASES)

# $(call eco2_copy,DIR,RTL2_PATCH): the release's rtl, tb and model in DIR with
# release 1.2's patches and then release 1.3's, and DIR/design.json with the
# bench runs of release 1.2
define eco2_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb model $(1)/
	rm -rf $(1)/model/__pycache__
	mkdir -p $(1)/tests/cases
	cp $(MODEL_CASES) $(1)/tests/cases/
	for patch in $(ECO_PATCHES) $(2) $(filter-out eco/rtl2.patch,$(ECO2_PATCHES)); do \
	    patch -d $(1) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_json.py --src $(1) $(ECO_RUNS) > $(1)/design.json.new
	mv $(1)/design.json.new $(1)/design.json
endef

.PHONY: eco2-src eco2-model eco2-fault-case

eco2-src: $(ECO2_SRC)/design.json

$(ECO2_SRC)/design.json: $(call hashed,eco2_src)
	$(call eco2_copy,$(ECO2_SRC),eco/rtl2.patch)

eco2-model: $(ECO2_SRC)/design.json
	cd $(ECO2_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# ------------------------------------------------------------------------------
# Fault case
# ------------------------------------------------------------------------------

# A STATUS read that returns ACCESS_ERR already cleared must fail the bench. The
# fault goes into the RTL patch of a copy of its own, and the bench runs there
# under a configuration that names that copy's design. The clean copy passes
# the same bench in the configurations of the ECO.
ECO2_FAULT       := tests/faults/eco2_clear_before_read.patch
ECO2_FAULT_DIR   ?= $(ECO2_ROOT)/fault_case
ECO2_FAULT_SRC   := $(ECO2_FAULT_DIR)/src
ECO2_FAULT_RUN   := apb_reset

eco2-fault-case:
	rm -rf $(ECO2_FAULT_DIR) && mkdir -p $(ECO2_FAULT_DIR)/eco
	cp eco/rtl2.patch $(ECO2_FAULT_DIR)/eco/
	patch -d $(ECO2_FAULT_DIR) -p1 -s --no-backup-if-mismatch < $(ECO2_FAULT)
	$(call eco2_copy,$(ECO2_FAULT_SRC),$(ECO2_FAULT_DIR)/eco/rtl2.patch)
	printf 'include = ["signoff/$(TOP).limits.toml", "signoff/$(TOP)_common.toml"]\ndesign = "%s"\n' \
	    $(ECO2_FAULT_SRC)/design.json > $(ECO2_FAULT_DIR)/case.toml
	$(SIGNOFF) run $(ECO2_FAULT_DIR)/case.toml -j $(THREADS) --only bench --out $(ECO2_FAULT_DIR)/signoff \
	    > $(ECO2_FAULT_DIR)/signoff.log 2>&1 || true
	@$(PYTHON) -c 'import json, sys; \
	    bench = json.load(open(sys.argv[1]))["checks"]["bench"]; \
	    failed = [item["name"] + ": " + item["text"] for item in bench["items"] if item["status"] == "fail"]; \
	    print("\n".join(failed)); \
	    sys.exit(0 if any(sys.argv[2] in line for line in failed) else 1)' \
	    $(ECO2_FAULT_DIR)/signoff/report.json test=$(ECO2_FAULT_RUN) \
	    || { tail -5 $(ECO2_FAULT_DIR)/signoff.log; echo "FAIL eco2 fault case: the $(ECO2_FAULT_RUN) run passed with $(ECO2_FAULT)"; exit 1; }
	@echo "PASS eco2 fault case: the bench failed with $(ECO2_FAULT)"

# ------------------------------------------------------------------------------
# Hold plan
# ------------------------------------------------------------------------------

# The new and changed paths timed at FF in every mode at both grades, on
# release 1.2's layout and the FF extraction of its sign-off, with the spare
# moves made in the timing graph alone
ECO2_MOVES     ?= flow/eco2_moves.txt
ECO2_PLAN_DIR  := $(ECO2_ROOT)/hold_plan
ECO2_PLAN_RUNS := $(foreach grade,1125 1250,$(foreach mode,func shift capture,$(grade)_$(mode)))

.PHONY: eco2-hold-plan

eco2-hold-plan: $(ECO2_PLAN_RUNS:%=$(ECO2_PLAN_DIR)/%.log)
	@grep -H "^hold:" $^ | sed 's#^$(ECO2_PLAN_DIR)/##'

$(ECO2_PLAN_DIR)/%.log: $(ECO_LAYOUT)/final.def $(ECO2_MOVES) flow/eco2_hold.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	grade=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	config=$(TOP)$$([ $$grade = 1250 ] && echo _1250)_eco1; \
	HOLD_CORNER=FF HOLD_GRADE=$$grade HOLD_SDC=constraints/$$mode.sdc HOLD_DEF=$(ECO_LAYOUT)/final.def \
	    HOLD_SPEF=$(BUILD)/signoff/$$config/parasitics/FF.spef HOLD_MOVES=$(ECO2_MOVES) THREADS=2 FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -exit flow/eco2_hold.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

# ------------------------------------------------------------------------------
# Own checks on the release 1.3 layout
# ------------------------------------------------------------------------------

# The release's own checks with release 1.3's layout, parasitics, twice-patched
# RTL and netlists, the spare-cell check against the used spares of the
# specification, the fill check against release 1.2, where fill must not
# change at all, and the GDS XOR against release 1.2 with its kept layers
ECO2_OWN_DIR := $(BUILD)/own_eco2

.PHONY: eco2-own-checks

eco2-own-checks: $(ECO2_SRC)/design.json
	@mkdir -p $(ECO2_OWN_DIR)
	@status=0; \
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(ECO2_OWN_DIR) \
	    OWN_DEF=$(ECO2_LAYOUT)/final.def OWN_NETLIST=$(ECO2_LAYOUT)/final.v \
	    OWN_SPEF_1250=$(BUILD)/signoff/$(TOP)_1250_eco2/parasitics OWN_SPEF_1125=$(BUILD)/signoff/$(TOP)_eco2/parasitics \
	    RESET_RTL="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_SRC)/design.json)" \
	    RESET_NETLIST=$(ECO2_SYNTH_DIR)/$(TOP).v || status=1; \
	for check in check-spares-used check-spares-used-cases check-eco-fill check-eco-fill-cases \
	             eco2-mask-xor eco2-mask-xor-case; do \
	    if $(MAKE) --no-print-directory $$check OWN_DIR=$(ECO2_OWN_DIR) \
	        FILL_BEFORE=$(ECO_LAYOUT)/final.def FILL_AFTER=$(ECO2_LAYOUT)/final.def; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    printf "%-4s %-24s %s\n" $$verdict $$check "both grades, one layout" >> $(ECO2_OWN_DIR)/summary.log; \
	done; \
	echo "own checks of release 1.3:"; cat $(ECO2_OWN_DIR)/summary.log; \
	exit $$status
