# ------------------------------------------------------------------------------
# eco2_layout.mk    Metal-only ECO stage of release 1.3
# ------------------------------------------------------------------------------

# One pin move a line, INSTANCE PIN NET, on release 1.2's routed layout
ECO2_MOVES  ?= flow/eco2_moves.txt
ECO2_SOURCE ?= $(BUILD)/eco1/layout/final.def
ECO2_LAYOUT ?= $(BUILD)/eco2/layout
ECO2_LOGS   := $(ECO2_LAYOUT)/logs
ECO2_LEFS   := $(addprefix --lef ,$(MERGE_LEFS))

# Release 1.2 is frozen, so the stage reads its DEF through a content stamp
# and a make of the ECO never rebuilds it
HASH_INPUTS_eco2_source := $(ECO2_SOURCE)
HASH_INPUTS_eco2_moves  := $(ECO2_MOVES)
HASH_INPUTS_eco2_splice := flow/eco2_splice.py
HASH_INPUTS_eco2_route  := flow/eco2.tcl

.PHONY: eco2 eco2-mask-diff

eco2: $(ECO2_LAYOUT)/final.gds $(ECO2_LAYOUT)/final.png

# ------------------------------------------------------------------------------
# Moves, branches and read-back
# ------------------------------------------------------------------------------

$(ECO2_LAYOUT)/eco2_pruned.def: $(call hashed,eco2_source) $(call hashed,eco2_moves) $(call hashed,eco2_splice)
	@mkdir -p $(ECO2_LOGS)
	$(PYTHON) flow/eco2_splice.py prune --def $(ECO2_SOURCE) $(ECO2_LEFS) --moves $(ECO2_MOVES) \
	    --out $@.new --plan $(ECO2_LAYOUT)/eco2_plan.txt > $(ECO2_LOGS)/eco2_prune.log 2>&1 \
	    || { tail -30 $(ECO2_LOGS)/eco2_prune.log; exit 1; }
	mv $@.new $@
	grep -E "^(eco2|run):" $(ECO2_LOGS)/eco2_prune.log

# The scratch session also writes eco2_routed_m5.def when a branch needed M5.
# A failed session can leave its first DEF behind, so that is removed.
$(ECO2_LAYOUT)/eco2_routed.def: $(ECO2_LAYOUT)/eco2_pruned.def $(call hashed,eco2_route) $(LAYOUT_COMMON)
	ECO2_STEP=route ECO2_DIR=$(ECO2_LAYOUT) LAYOUT_DIR=$(LAYOUT) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) -exit flow/eco2.tcl > $(ECO2_LOGS)/eco2_route.log 2>&1 \
	    || { rm -f $@; tail -30 $(ECO2_LOGS)/eco2_route.log; exit 1; }
	grep -E "^(eco2|run):" $(ECO2_LOGS)/eco2_route.log

$(ECO2_LAYOUT)/eco2_patched.def: $(ECO2_LAYOUT)/eco2_routed.def
	$(PYTHON) flow/eco2_splice.py splice --def $(ECO2_LAYOUT)/eco2_pruned.def $(ECO2_LEFS) \
	    --plan $(ECO2_LAYOUT)/eco2_plan.txt --routed $< \
	    $$(test -f $(ECO2_LAYOUT)/eco2_routed_m5.def && echo --routed-m5 $(ECO2_LAYOUT)/eco2_routed_m5.def) \
	    --out $@.new > $(ECO2_LOGS)/eco2_splice.log 2>&1 || { tail -30 $(ECO2_LOGS)/eco2_splice.log; exit 1; }
	mv $@.new $@
	grep -E "^(eco2|run):" $(ECO2_LOGS)/eco2_splice.log

$(ECO2_LAYOUT)/6_route.odb: $(ECO2_LAYOUT)/eco2_patched.def
	ECO2_STEP=check ECO2_DIR=$(ECO2_LAYOUT) LAYOUT_DIR=$(LAYOUT) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) -exit flow/eco2.tcl > $(ECO2_LOGS)/eco2_check.log 2>&1 \
	    || { tail -30 $(ECO2_LOGS)/eco2_check.log; exit 1; }
	grep -E "^(eco2|run):" $(ECO2_LOGS)/eco2_check.log

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/6_route.odb $(call hashed,final) $(LAYOUT_COMMON)
	$(call final_views,$(ECO2_LAYOUT)/6_route.odb,$(ECO2_LAYOUT),final)

$(ECO2_LAYOUT)/final.png $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.odb $(ECO2_LAYOUT)/final.v: $(ECO2_LAYOUT)/final.gds
	@test -f $@

# ------------------------------------------------------------------------------
# Changed masks
# ------------------------------------------------------------------------------

# Shapes and nets whose wiring changed, layer by layer, against release 1.2.
# The comparison fails when a layer named here changed.
ECO2_KEPT_LAYERS ?= M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 V9

eco2-mask-diff: $(ECO2_LAYOUT)/final.def $(call hashed,eco2_source)
	set -o pipefail; $(PYTHON) scripts/def_layer_diff.py --before $(ECO2_SOURCE) --after $< \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef --kept $(ECO2_KEPT_LAYERS) --list $(ECO2_LOGS)/mask_diff_nets.txt \
	    | tee $(ECO2_LOGS)/mask_diff.log
