# ------------------------------------------------------------------------------
# handoff.mk    Hand-off views of the final layout
# ------------------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_LAYOUT  ?= $(BUILD)/layout
HANDOFF_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
HANDOFF_CORNERS := SS FF
STA             ?= sta
TCLSH           ?= tclsh

# The sign-off run that judged the layout, and its report. The manifest names
# the run only where the report's DEF hash is that of the layout.
HANDOFF_RUN           ?= S2
HANDOFF_REPORT        ?= build/signoff/$(TOP)/report.json
HANDOFF_LAYOUT_COMMIT ?= $(shell git log -1 --format=%h)$(if $(shell git status --porcelain -- rtl constraints flow tools design.json),+changes)

# Modes and their SDC files, as NAME:FILE,FILE, from the sign-off configuration
handoff_comma := ,
handoff_empty :=
handoff_space := $(handoff_empty) $(handoff_empty)
HANDOFF_MODE_SDC := $(shell $(PYTHON) -c 'import sys, tomllib; \
    modes = tomllib.load(open(sys.argv[1], "rb")).get("mode", []); \
    print(*(mode["name"] + ":" + ",".join(mode["sdc"]) for mode in modes if not mode.get("vars")))' $(CONFIG))
HANDOFF_MODES    := $(foreach entry,$(HANDOFF_MODE_SDC),$(firstword $(subst :, ,$(entry))))
handoff_mode_sdc  = $(subst $(handoff_comma), ,$(lastword $(subst :, ,$(filter $(1):%,$(HANDOFF_MODE_SDC)))))

HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(mode)_$(corner).sdc))
HANDOFF_TOP_SDC := $(HANDOFF)/$(TOP)_top.sdc
HANDOFF_READ    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/read/$(mode)_$(corner).log))
MODEL_SDC       := $(addprefix $(HANDOFF)/model/,func.sdc clocks.sdc)
HANDOFF_LIB     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_SPEF    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_LAYOUT_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef $(HANDOFF_LIB) $(HANDOFF_SPEF)
HANDOFF_VIEWS   := $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_SDC) $(HANDOFF_TOP_SDC)

.PHONY: handoff handoff-cases

handoff: $(HANDOFF)/check.log $(HANDOFF)/standalone.log $(HANDOFF_READ) $(HANDOFF)/abstract_ports.log \
         $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/MANIFEST

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

$(HANDOFF)/$(TOP).gds: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/final.v $@

$(HANDOFF_TOP_SDC): flow/handoff.sdc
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
# Constraints of each mode and corner
# ------------------------------------------------------------------------------

# The port budgets of the project's SDC count from the mean clock arrival at
# the routed block's registers, which the sign-off helper finds in the session.
# The delivered SDC takes those arrivals as numbers, one file a corner, and
# reads with nothing but the hand-off files and the kit's libraries. The same
# session lists the clock gates that the mode holds open, with the clock's
# arrival at each, because a fresh timer would leave their registers untimed.
#
# $(call handoff_mode,MODE,CORNER)
define handoff_mode
$(HANDOFF)/resolve/$(1)_$(2).arrival: $(HANDOFF)/$(TOP)_$(2).spef $(HANDOFF_LAYOUT)/final.gds $(SDC_FILES) \
                                      scripts/handoff_timing.tcl
	@mkdir -p $$(@D) $(HANDOFF)/ports
	TIMING_ROLE=project TIMING_CORNER=$(2) TIMING_DEF=$(HANDOFF_LAYOUT)/final.def \
	    TIMING_SPEF=$(HANDOFF)/$(TOP)_$(2).spef TIMING_SDC="$(call handoff_mode_sdc,$(1))" \
	    TIMING_ARRIVALS=$$@.part TIMING_PORTS=$(if $(filter func,$(1)),$(HANDOFF)/ports/project_$(1)_$(2).txt) \
	    TIMING_GATES=$(HANDOFF)/resolve/$(1)_$(2).gates TIMING_THREADS=1 \
	    SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -exit scripts/handoff_timing.tcl > $(HANDOFF)/resolve/$(1)_$(2).log 2>&1 \
	    || { tail -30 $(HANDOFF)/resolve/$(1)_$(2).log; exit 1; }
	grep -E "^(arrival|gate):" $(HANDOFF)/resolve/$(1)_$(2).log
	mv $$@.part $$@

$(HANDOFF)/$(1)_$(2).sdc: $(HANDOFF)/resolve/$(1)_$(2).arrival $(SDC_FILES) $(CONFIG) scripts/handoff_sdc.tcl
	$(TCLSH) scripts/handoff_sdc.tcl $(1) $(2) $$< $(HANDOFF)/resolve/$(1)_$(2).gates $$@.part \
	    $(HANDOFF_LAYOUT) $(HANDOFF_LAYOUT_COMMIT) \
	    $(call handoff_mode_sdc,$(1))
	mv $$@.part $$@

$(HANDOFF)/read/$(1)_$(2).log: $(HANDOFF)/$(1)_$(2).sdc $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_$(2).spef \
                               scripts/handoff_timing.tcl
	@mkdir -p $$(@D) $(HANDOFF)/ports
	cd $(HANDOFF) && TIMING_ROLE=delivered TIMING_CORNER=$(2) TIMING_NETLIST=$(TOP).v \
	    TIMING_SPEF=$(TOP)_$(2).spef TIMING_SDC=$(1)_$(2).sdc \
	    TIMING_PORTS=$(if $(filter func,$(1)),ports/delivered_$(1)_$(2).txt) FLOW_HOME=$(FLOW_HOME) \
	    $(STA) -no_init -no_splash -exit $(CURDIR)/scripts/handoff_timing.tcl > read/$(1)_$(2).log.part 2>&1; \
	    status=$$$$?; grep -E "^(PASS|FAIL|ports|slack)" read/$(1)_$(2).log.part; \
	    test $$$$status -eq 0 || { tail -20 read/$(1)_$(2).log.part; exit 1; }
	mv $$@.part $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode,$(mode),$(corner)))))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# $(call handoff_check,NETLIST,LEF,SLOW,FAST)
handoff_check = $(PYTHON) flow/handoff.py --top $(TOP) --settings flow/settings.tcl \
                    --netlist $(1) --lef $(2) --slow $(3) --fast $(4)

$(HANDOFF)/check.log: $(HANDOFF_LAYOUT_VIEWS) flow/handoff.py
	$(call handoff_check,$(HANDOFF)/$(TOP).v,$(HANDOFF)/$(TOP).lef,$(word 1,$(HANDOFF_LIB)),$(word 2,$(HANDOFF_LIB))) \
	    > $@.part; status=$$?; cat $@.part; exit $$status
	mv $@.part $@

$(HANDOFF)/standalone.log: $(HANDOFF_SDC) $(HANDOFF_TOP_SDC) scripts/check_handoff_sdc.py
	@test -n "$(HANDOFF_MODES)" || { echo "FAIL handoff: $(CONFIG) lists no mode"; exit 1; }
	$(PYTHON) scripts/check_handoff_sdc.py $(HANDOFF_SDC) $(HANDOFF_TOP_SDC) > $@.part; status=$$?; cat $@.part; exit $$status
	mv $@.part $@

# The abstract in a top of its own, with the delivered budgets and the top's
# lines, against the block's own timing of the same ports
ABSTRACT_TOLERANCE ?= 5.0

$(HANDOFF)/ports/abstract_func_%.txt: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/func_%.sdc $(HANDOFF_TOP_SDC) \
                                      $(HANDOFF)/$(TOP).v scripts/handoff_timing.tcl
	@mkdir -p $(@D) $(HANDOFF)/abstract
	cd $(HANDOFF) && TIMING_ROLE=abstract TIMING_CORNER=$* TIMING_LIBERTY=$(TOP)_$*.lib TIMING_NETLIST=$(TOP).v \
	    TIMING_SDC=func_$*.sdc TIMING_TOP_SDC=$(notdir $(HANDOFF_TOP_SDC)) TIMING_WORK=abstract \
	    TIMING_PORTS=ports/abstract_func_$*.txt FLOW_HOME=$(FLOW_HOME) \
	    $(STA) -no_init -no_splash -exit $(CURDIR)/scripts/handoff_timing.tcl > abstract/func_$*.log 2>&1 \
	    || { tail -30 abstract/func_$*.log; exit 1; }
	grep -E "^(PASS|FAIL|ports)" $(HANDOFF)/abstract/func_$*.log

$(HANDOFF)/abstract_ports.log: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ports/abstract_func_$(corner).txt \
                               $(HANDOFF)/read/func_$(corner).log $(HANDOFF)/resolve/func_$(corner).arrival) \
                               scripts/compare_ports.py
	$(PYTHON) scripts/compare_ports.py --ports $(HANDOFF)/ports --corners $(HANDOFF_CORNERS) \
	    --tolerance $(ABSTRACT_TOLERANCE) --table $(HANDOFF)/abstract_ports.rst \
	    --source "$(HANDOFF_LAYOUT), commit $(HANDOFF_LAYOUT_COMMIT)" > $@.part; status=$$?; cat $@.part; exit $$status
	mv $@.part $@

$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --out $@ --def $(HANDOFF_LAYOUT)/final.def \
	    --layout-commit $(HANDOFF_LAYOUT_COMMIT) --run $(HANDOFF_RUN) --report $(HANDOFF_REPORT) \
	    $(addprefix --layout-view ,$(HANDOFF_LAYOUT_VIEWS)) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	        --sdc-view $(HANDOFF)/$(mode)_$(corner).sdc=$(subst $(handoff_space),$(handoff_comma),$(call handoff_mode_sdc,$(mode))))) \
	    --sdc-view $(HANDOFF_TOP_SDC)=flow/handoff.sdc

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# The bad case has a pin on the wrong edge, a flit input without a hold arc
# and a fast view that repeats the slow clock-to-output. Each must be found.
HANDOFF_CASE := tests/cases/handoff_bad

# The bad SDC case sources the sign-off helper, sources a sibling SDC through
# its own path, uses at_mean_arrival and reads another SDC. Each line must be
# refused.
HANDOFF_SDC_CASE := tests/cases/handoff_sdc_bad

# The bad read case is a shift SDC without the clocks on the gates that the
# mode holds open. A fresh timer must find their registers unconstrained.
HANDOFF_READ_CASE := tests/cases/handoff_read_bad

handoff-cases: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_SS.spef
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
	@if $(PYTHON) scripts/check_handoff_sdc.py $(HANDOFF_SDC_CASE)/func_SS.sdc > $(HANDOFF)/cases/handoff_sdc_bad.log 2>&1; then \
	    echo "FAIL handoff_sdc_bad: the check passed a bad input"; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF)/cases/handoff_sdc_bad.log
	@for fault in "func_SS.sdc:5: sources a file" "func_SS.sdc:8: sources a file" \
	             "func_SS.sdc:10: calls the sign-off helper" "func_SS.sdc:14: reads a file"; do \
	    grep -q "$$fault" $(HANDOFF)/cases/handoff_sdc_bad.log || { echo "FAIL handoff_sdc_bad: '$$fault' not reported"; exit 1; }; \
	done
	@echo "PASS handoff_sdc_bad: the check failed as it must"
	@if cd $(HANDOFF) && TIMING_ROLE=delivered TIMING_CORNER=SS TIMING_NETLIST=$(TOP).v TIMING_SPEF=$(TOP)_SS.spef \
	    TIMING_SDC=$(CURDIR)/$(HANDOFF_READ_CASE)/shift_SS.sdc TIMING_PORTS= FLOW_HOME=$(FLOW_HOME) \
	    $(STA) -no_init -no_splash -exit $(CURDIR)/scripts/handoff_timing.tcl > cases/handoff_read_bad.log 2>&1; then \
	    echo "FAIL handoff_read_bad: the read passed a bad input"; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF)/cases/handoff_read_bad.log
	@count=$$(grep -c "^unconstrained endpoint: " $(HANDOFF)/cases/handoff_read_bad.log); \
	    test $$count -gt 0 || { echo "FAIL handoff_read_bad: no unconstrained endpoint reported"; exit 1; }; \
	    echo "PASS handoff_read_bad: the read failed as it must, $$count unconstrained endpoints"
