# ------------------------------------------------------------------------------
# handoff.mk    Hand-off views of the final layout
# ------------------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_LAYOUT  ?= $(BUILD)/layout
HANDOFF_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
HANDOFF_CORNERS := SS FF

HANDOFF_SDC     := $(addprefix $(HANDOFF)/,func.sdc shift.sdc clocks.sdc)
MODEL_SDC       := $(addprefix $(HANDOFF)/model/,func.sdc clocks.sdc)
HANDOFF_LIB     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_SPEF    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_VIEWS   := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef \
                   $(HANDOFF_LIB) $(HANDOFF_SPEF) $(HANDOFF_SDC)

.PHONY: handoff handoff-cases

handoff: $(HANDOFF)/check.log
	@ls -l $(HANDOFF_VIEWS)

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

$(HANDOFF)/$(TOP).gds: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/final.v $@

$(HANDOFF_SDC): $(HANDOFF)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# write_timing_model can count a port's driving cell into every arc, that of
# the clock port too, so the models are written from a copy without those lines
$(MODEL_SDC): $(HANDOFF)/model/%: constraints/%
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@

# ------------------------------------------------------------------------------
# Router sessions
# ------------------------------------------------------------------------------

# $(call handoff_session,VIEW): the abstract, or one corner's SPEF and Liberty
define handoff_session
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_VIEW=$(1) HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF)/model/func.sdc LAYOUT_DIR=$(HANDOFF_LAYOUT) \
	    THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) -exit flow/handoff.tcl > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -30 $(HANDOFF)/logs/$(1).log; exit 1; }
	grep "^run:" $(HANDOFF)/logs/$(1).log
endef

$(HANDOFF)/$(TOP).lef: $(HANDOFF_LAYOUT)/final.gds flow/handoff.tcl flow/setup.tcl flow/settings.tcl
	$(call handoff_session,lef)

$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_LAYOUT)/final.gds $(MODEL_SDC) \
                                                  flow/handoff.tcl flow/setup.tcl flow/settings.tcl
	$(call handoff_session,$*)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# $(call handoff_check,NETLIST,LEF,SLOW,FAST)
handoff_check = $(PYTHON) flow/handoff.py --top $(TOP) --settings flow/settings.tcl \
                    --netlist $(1) --lef $(2) --slow $(3) --fast $(4)

$(HANDOFF)/check.log: $(HANDOFF_VIEWS) flow/handoff.py
	$(call handoff_check,$(HANDOFF)/$(TOP).v,$(HANDOFF)/$(TOP).lef,$(word 1,$(HANDOFF_LIB)),$(word 2,$(HANDOFF_LIB))) \
	    > $@.part; status=$$?; cat $@.part; exit $$status
	mv $@.part $@

# The bad case has a pin on the wrong edge, a flit input without a hold arc
# and a fast view that repeats the slow clock-to-output. Each must be found.
HANDOFF_CASE := tests/cases/handoff_bad

handoff-cases:
	@mkdir -p $(HANDOFF)/cases
	@if $(call handoff_check,$(HANDOFF_CASE)/flit_tracer.v,$(HANDOFF_CASE)/flit_tracer.lef,$(HANDOFF_CASE)/flit_tracer_SS.lib,$(HANDOFF_CASE)/flit_tracer_FF.lib) \
	    > $(HANDOFF)/cases/handoff_bad.log 2>&1; then \
	    echo "FAIL handoff_bad: the check passed a bad input"; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF)/cases/handoff_bad.log
	@for fault in "lef sides: tx_out_data\[1\]" "hold_rising arc" "liberty corners: tx_out_data\[0\]"; do \
	    grep -q "$$fault" $(HANDOFF)/cases/handoff_bad.log || { echo "FAIL handoff_bad: '$$fault' not reported"; exit 1; }; \
	done
	@echo "PASS handoff_bad: the check failed as it must"
