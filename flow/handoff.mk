# ------------------------------------------------------------------------------
# handoff.mk    Hand-off views of the final layout at each speed grade
# ------------------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_LAYOUT  ?= $(BUILD)/layout
HANDOFF_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
HANDOFF_CORNERS := SS FF
STA             ?= sta
TCLSH           ?= tclsh

HANDOFF_LAYOUT_COMMIT ?= $(shell git log -1 --format=%h)$(if $(shell git status --porcelain -- rtl constraints flow tools design.json),+changes)

# ------------------------------------------------------------------------------
# Speed grades and modes
# ------------------------------------------------------------------------------

# One sign-off configuration a grade. The Liberty views are written at the
# grade of the first.
HANDOFF_CONFIGS ?= signoff/$(TOP).toml signoff/$(TOP)_1250.toml

# Prints each mode as GRADE:CONFIG:MODE:FILE,FILE. Every mode of a
# configuration must set the same GRADE, and no two configurations the same.
define handoff_modes_program
import os, sys, tomllib

def modes_of(path):
    data = tomllib.load(open(path, "rb"))
    found = list(data.get("mode", []))
    include = data.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        found += modes_of(name)
    return found

lines, faults, grades = [], [], {}
for path in sys.argv[1:]:
    try:
        modes = modes_of(path)
    except (OSError, ValueError) as error:
        faults.append("%s cannot be read (%s)" % (path, error))
        continue
    values = sorted({str(mode.get("vars", {}).get("GRADE")) for mode in modes})
    if not modes or len(values) != 1 or values == ["None"]:
        faults.append("%s: every mode must set the same GRADE var, found %s" % (path, ", ".join(values) or "no mode"))
        continue
    if values[0] in grades:
        faults.append("%s and %s both set grade %s" % (grades[values[0]], path, values[0]))
    grades[values[0]] = path
    stem = os.path.splitext(os.path.basename(path))[0]
    lines += ["%s:%s:%s:%s" % (values[0], stem, mode["name"], ",".join(mode["sdc"])) for mode in modes]
for fault in faults:
    print("FAIL handoff modes: " + fault)
if faults or not lines:
    sys.exit(1)
print("\n".join(lines))
endef

# make drops the new lines of a $(shell) command unless SHELL is /bin/sh and
# the command has no redirection. The program therefore runs under /bin/sh,
# the project's shell is put back after it, and its faults go to stdout.
handoff_shell    := $(SHELL)
SHELL            := /bin/sh
HANDOFF_MODE_SDC := $(shell $(PYTHON) -c '$(handoff_modes_program)' $(HANDOFF_CONFIGS))
HANDOFF_MODES_OK := $(filter 0,$(.SHELLSTATUS))
SHELL            := $(handoff_shell)

handoff_comma := ,
handoff_field  = $(word $(1),$(subst :, ,$(2)))

HANDOFF_GRADES    := $(if $(HANDOFF_MODES_OK),$(sort $(foreach entry,$(HANDOFF_MODE_SDC),$(call handoff_field,1,$(entry)))))
HANDOFF_LIB_GRADE := $(if $(HANDOFF_MODES_OK),$(call handoff_field,1,$(firstword $(HANDOFF_MODE_SDC))))

# $(call handoff_modes,GRADE), $(call handoff_mode_sdc,GRADE,MODE), $(call handoff_config,GRADE)
handoff_entries  = $(filter $(1):%,$(HANDOFF_MODE_SDC))
handoff_modes    = $(foreach entry,$(call handoff_entries,$(1)),$(call handoff_field,3,$(entry)))
handoff_mode_sdc = $(strip $(subst $(handoff_comma), ,$(foreach entry,$(call handoff_entries,$(1)), \
                       $(if $(filter $(2),$(call handoff_field,3,$(entry))),$(call handoff_field,4,$(entry))))))
handoff_config   = $(call handoff_field,2,$(firstword $(call handoff_entries,$(1))))

# The sign-off run that judged the layout at each grade, and its report. The
# manifest names a grade's run only where its report holds the layout's DEF
# hash and times clk_adp at the grade's period. A grade without a run name
# and without a report is delivered as judged by no run.
HANDOFF_RUN_1125 ?= S4
HANDOFF_RUN_1250 ?= S4
$(foreach grade,$(HANDOFF_GRADES),$(eval HANDOFF_REPORT_$(grade) ?= \
    $(BUILD)/signoff/$(call handoff_config,$(grade))/report.json))

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# One layout serves every grade: GDS, netlist, LEF, SPEF and Liberty
MODEL_SDC        := $(addprefix $(HANDOFF)/model/,func.sdc clocks.sdc)
HANDOFF_LIB      := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_SPEF     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_TOP_SDC  := $(HANDOFF)/$(TOP)_top.sdc
HANDOFF_LAYOUT_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef $(HANDOFF_LIB) $(HANDOFF_SPEF)
handoff_grade_lib = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/model/$(1)/$(TOP)_$(corner).lib)

# Constraints of each grade, in a folder of its name
handoff_grade_sdc  = $(foreach mode,$(call handoff_modes,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(mode)_$(corner).sdc))
handoff_grade_read = $(foreach mode,$(call handoff_modes,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/read/$(mode)_$(corner).log))

HANDOFF_SDC     := $(foreach grade,$(HANDOFF_GRADES),$(call handoff_grade_sdc,$(grade)))
HANDOFF_READ    := $(foreach grade,$(HANDOFF_GRADES),$(call handoff_grade_read,$(grade)))
HANDOFF_CHECKS  := $(HANDOFF)/check.log $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF)/$(grade)/standalone.log \
                   $(HANDOFF)/$(grade)/abstract_ports.log)

.PHONY: handoff handoff-modes handoff-cases

handoff: handoff-modes $(HANDOFF_CHECKS) $(HANDOFF_READ) $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/MANIFEST

# A configuration that cannot be read leaves no grade, so it stops here
# rather than at make's start, where it would stop every other target
handoff-modes:
	@$(if $(HANDOFF_MODES_OK),,$(error $(HANDOFF_MODE_SDC)))
	@$(foreach grade,$(HANDOFF_GRADES),$(if $(filter func,$(call handoff_modes,$(grade))),, \
	    echo "FAIL handoff modes: grade $(grade) has no func mode, which the abstract is compared in"; exit 1;))
	@$(foreach grade,$(HANDOFF_GRADES),echo "grade $(grade): $(call handoff_config,$(grade)), modes $(call handoff_modes,$(grade))";)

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

# The Liberty holds no clock period, so the views of the first grade serve
# every grade. check.log holds them to those written at the other grades.
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/model/$(HANDOFF_LIB_GRADE)/$(TOP)_%.lib
	cp $< $@

# ------------------------------------------------------------------------------
# Router sessions
# ------------------------------------------------------------------------------

# $(call handoff_session,VIEW,CORNER,GRADE,LIB,LOG): the abstract, one
# corner's SPEF, or one corner's Liberty at one grade
define handoff_session
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) HANDOFF_GRADE=$(3) HANDOFF_LIB=$(4) HANDOFF_DIR=$(HANDOFF) \
	    HANDOFF_SDC=$(HANDOFF)/model/func.sdc LAYOUT_DIR=$(HANDOFF_LAYOUT) THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) -exit flow/handoff.tcl > $(HANDOFF)/logs/$(5).log 2>&1 || { tail -30 $(HANDOFF)/logs/$(5).log; exit 1; }
	grep -E "^(run|corner|grade):" $(HANDOFF)/logs/$(5).log
endef

$(HANDOFF)/$(TOP).lef: $(HANDOFF_LAYOUT)/final.gds flow/handoff.tcl flow/setup.tcl flow/settings.tcl
	$(call handoff_session,lef,,,,lef)

$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_LAYOUT)/final.gds flow/handoff.tcl flow/setup.tcl flow/settings.tcl
	$(call handoff_session,spef,$*,,,spef_$*)

# $(call handoff_liberty,GRADE,CORNER)
define handoff_liberty
$(HANDOFF)/model/$(1)/$(TOP)_$(2).lib: $(HANDOFF)/$(TOP)_$(2).spef $(MODEL_SDC) flow/handoff.tcl flow/setup.tcl \
                                       flow/settings.tcl
	$$(call handoff_session,lib,$(2),$(1),$$@,lib_$(2)_$(1))
endef

$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(grade),$(corner)))))

# ------------------------------------------------------------------------------
# Constraints of each grade, mode and corner
# ------------------------------------------------------------------------------

# The port budgets of the project's SDC count from the mean clock arrival at
# the routed block's registers, which the sign-off helper finds in the session.
# The delivered SDC takes those arrivals as numbers, one file a corner, and
# reads with nothing but the hand-off files and the kit's libraries. The same
# session lists the clock gates that the mode holds open, with the clock's
# arrival at each, because a fresh timer would leave their registers untimed.
# The grade goes to each session by name, never through the caller's GRADE.
#
# $(call handoff_mode,GRADE,MODE,CORNER)
define handoff_mode
$(HANDOFF)/$(1)/resolve/$(2)_$(3).arrival: $(HANDOFF)/$(TOP)_$(3).spef $(HANDOFF_LAYOUT)/final.gds $(SDC_FILES) \
                                           $(HANDOFF_CONFIGS) scripts/handoff_timing.tcl
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/ports
	TIMING_ROLE=project TIMING_GRADE=$(1) TIMING_CORNER=$(3) TIMING_DEF=$(HANDOFF_LAYOUT)/final.def \
	    TIMING_SPEF=$(HANDOFF)/$(TOP)_$(3).spef TIMING_SDC="$(call handoff_mode_sdc,$(1),$(2))" \
	    TIMING_ARRIVALS=$$@.part TIMING_PORTS=$(if $(filter func,$(2)),$(HANDOFF)/$(1)/ports/project_$(2)_$(3).txt) \
	    TIMING_GATES=$(HANDOFF)/$(1)/resolve/$(2)_$(3).gates TIMING_THREADS=1 \
	    SIGNOFF_MODE=$(2) SIGNOFF_CORNER=$(3) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -exit scripts/handoff_timing.tcl > $(HANDOFF)/$(1)/resolve/$(2)_$(3).log 2>&1 \
	    || { tail -30 $(HANDOFF)/$(1)/resolve/$(2)_$(3).log; exit 1; }
	grep -E "^(arrival|gate):" $(HANDOFF)/$(1)/resolve/$(2)_$(3).log
	mv $$@.part $$@

$(HANDOFF)/$(1)/$(2)_$(3).sdc: $(HANDOFF)/$(1)/resolve/$(2)_$(3).arrival $(SDC_FILES) $(HANDOFF_CONFIGS) \
                               scripts/handoff_sdc.tcl
	$(TCLSH) scripts/handoff_sdc.tcl $(2) $(3) $(1) $$< $(HANDOFF)/$(1)/resolve/$(2)_$(3).gates $$@.part \
	    $(HANDOFF)/$(1)/resolve/$(2)_$(3).sources $(HANDOFF_LAYOUT) $(HANDOFF_LAYOUT_COMMIT) \
	    $(call handoff_mode_sdc,$(1),$(2))
	mv $$@.part $$@

$(HANDOFF)/$(1)/read/$(2)_$(3).log: $(HANDOFF)/$(1)/$(2)_$(3).sdc $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_$(3).spef \
                                    scripts/handoff_timing.tcl
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/ports
	cd $(HANDOFF) && TIMING_ROLE=delivered TIMING_CORNER=$(3) TIMING_NETLIST=$(TOP).v \
	    TIMING_SPEF=$(TOP)_$(3).spef TIMING_SDC=$(1)/$(2)_$(3).sdc \
	    TIMING_PORTS=$(if $(filter func,$(2)),$(1)/ports/delivered_$(2)_$(3).txt) FLOW_HOME=$(FLOW_HOME) \
	    $(STA) -no_init -no_splash -exit $(CURDIR)/scripts/handoff_timing.tcl > $(1)/read/$(2)_$(3).log.part 2>&1; \
	    status=$$$$?; grep -E "^(PASS|FAIL|ports|slack)" $(1)/read/$(2)_$(3).log.part; \
	    test $$$$status -eq 0 || { tail -20 $(1)/read/$(2)_$(3).log.part; exit 1; }
	mv $$@.part $$@
endef

$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(call handoff_modes,$(grade)),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_mode,$(grade),$(mode),$(corner))))))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# $(call handoff_check,NETLIST,LEF,SLOW,FAST)
handoff_check = $(PYTHON) flow/handoff.py --top $(TOP) --settings flow/settings.tcl \
                    --netlist $(1) --lef $(2) --slow $(3) --fast $(4)

# The Liberty of the first grade against that written at each other grade
$(HANDOFF)/check.log: $(HANDOFF_LAYOUT_VIEWS) $(foreach grade,$(HANDOFF_GRADES),$(call handoff_grade_lib,$(grade))) \
                      flow/handoff.py
	$(call handoff_check,$(HANDOFF)/$(TOP).v,$(HANDOFF)/$(TOP).lef,$(word 1,$(HANDOFF_LIB)),$(word 2,$(HANDOFF_LIB))) \
	    --written-at $(HANDOFF_LIB_GRADE) $(foreach grade,$(filter-out $(HANDOFF_LIB_GRADE),$(HANDOFF_GRADES)), \
	    --other-grade $(grade) $(call handoff_grade_lib,$(grade))) > $@.part; status=$$?; cat $@.part; exit $$status
	mv $@.part $@

# $(call handoff_grade,GRADE): standalone check and abstract comparison
define handoff_grade
$(HANDOFF)/$(1)/standalone.log: $(call handoff_grade_sdc,$(1)) $(HANDOFF_TOP_SDC) scripts/check_handoff_sdc.py
	$(PYTHON) scripts/check_handoff_sdc.py --grade $(1) $(call handoff_grade_sdc,$(1)) --top-lines $(HANDOFF_TOP_SDC) \
	    > $$@.part; status=$$$$?; cat $$@.part; exit $$$$status
	mv $$@.part $$@

# The abstract in a top of its own, with the delivered budgets and the top's
# lines, against the block's own timing of the same ports
$(HANDOFF)/$(1)/ports/abstract_func_%.txt: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(1)/func_%.sdc $(HANDOFF_TOP_SDC) \
                                           $(HANDOFF)/$(TOP).v scripts/handoff_timing.tcl
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/abstract
	cd $(HANDOFF) && TIMING_ROLE=abstract TIMING_CORNER=$$* TIMING_LIBERTY=$(TOP)_$$*.lib TIMING_NETLIST=$(TOP).v \
	    TIMING_SDC=$(1)/func_$$*.sdc TIMING_TOP_SDC=$(notdir $(HANDOFF_TOP_SDC)) TIMING_WORK=$(1)/abstract \
	    TIMING_PORTS=$(1)/ports/abstract_func_$$*.txt FLOW_HOME=$(FLOW_HOME) \
	    $(STA) -no_init -no_splash -exit $(CURDIR)/scripts/handoff_timing.tcl > $(1)/abstract/func_$$*.log 2>&1 \
	    || { tail -30 $(1)/abstract/func_$$*.log; exit 1; }
	grep -E "^(PASS|FAIL|ports)" $(HANDOFF)/$(1)/abstract/func_$$*.log

$(HANDOFF)/$(1)/abstract_ports.log: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/ports/abstract_func_$(corner).txt \
                                    $(HANDOFF)/$(1)/read/func_$(corner).log $(HANDOFF)/$(1)/resolve/func_$(corner).arrival) \
                                    scripts/compare_ports.py
	$(PYTHON) scripts/compare_ports.py --ports $(HANDOFF)/$(1)/ports --corners $(HANDOFF_CORNERS) --grade $(1) \
	    --tolerance $(ABSTRACT_TOLERANCE) --table $(HANDOFF)/$(1)/abstract_ports.rst \
	    --source "$(HANDOFF_LAYOUT), commit $(HANDOFF_LAYOUT_COMMIT)" > $$@.part; status=$$$$?; cat $$@.part; exit $$$$status
	mv $$@.part $$@
endef

ABSTRACT_TOLERANCE ?= 5.0

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_grade,$(grade))))

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

# The files that each delivered SDC was made from, clocks.sdc among them, are
# those that its generator read
$(HANDOFF)/MANIFEST: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_SDC) $(HANDOFF_TOP_SDC) $(HANDOFF)/check.log \
                     $(foreach grade,$(HANDOFF_GRADES),$(wildcard $(HANDOFF_REPORT_$(grade)))) \
                     scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --out $@ --root $(HANDOFF) --def $(HANDOFF_LAYOUT)/final.def \
	    --layout-commit $(HANDOFF_LAYOUT_COMMIT) --liberty-check $(HANDOFF)/check.log \
	    $(foreach grade,$(HANDOFF_GRADES),--grade $(grade) "$(HANDOFF_RUN_$(grade))" $(HANDOFF_REPORT_$(grade))) \
	    $(addprefix --layout-view ,$(HANDOFF_LAYOUT_VIEWS)) \
	    $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(call handoff_modes,$(grade)),$(foreach corner,$(HANDOFF_CORNERS), \
	        --sdc-view $(grade) $(HANDOFF)/$(grade)/$(mode)_$(corner).sdc @$(HANDOFF)/$(grade)/resolve/$(mode)_$(corner).sources))) \
	    --sdc-view both $(HANDOFF_TOP_SDC) flow/handoff.sdc

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# The bad case has a pin on the wrong edge, a flit input without a hold arc
# and a fast view that repeats the slow clock-to-output. Each must be found.
HANDOFF_CASE := tests/cases/handoff_bad

# The grade case is the slow view of the bad case written at grade 1250 with
# one setup arc moved. The Liberty views must then differ between grades.
HANDOFF_GRADE_CASE := tests/cases/handoff_grade_bad

# The bad SDC case sources the sign-off helper, sources a sibling SDC through
# its own path, uses at_mean_arrival, reads another SDC, and at grade 1250
# gives clk_adp the period of 1125 and a bound as a variable. Each line must
# be refused.
HANDOFF_SDC_CASE := tests/cases/handoff_sdc_bad

# The bad read case is a shift SDC without the clocks on the gates that the
# mode holds open. A fresh timer must find their registers unconstrained.
HANDOFF_READ_CASE := tests/cases/handoff_read_bad

# The bad report case is a report of a run at 888.9 ps named for grade 1250,
# whose delivered SDC has 800.0 ps. The manifest must refuse it.
HANDOFF_REPORT_CASE := tests/cases/handoff_report_bad

# The bad modes case is a configuration with one mode that sets no GRADE.
HANDOFF_MODES_CASE := tests/cases/handoff_modes_bad

# A recipe line cannot hold the program's new lines, so it goes by the environment
handoff-cases: export HANDOFF_MODES_PROGRAM := $(handoff_modes_program)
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
	@if $(call handoff_check,$(HANDOFF_CASE)/flit_tracer.v,$(HANDOFF_CASE)/flit_tracer.lef,$(HANDOFF_CASE)/flit_tracer_SS.lib,$(HANDOFF_CASE)/flit_tracer_FF.lib) \
	    --written-at 1125 --other-grade 1250 $(HANDOFF_GRADE_CASE)/flit_tracer_SS.lib $(HANDOFF_CASE)/flit_tracer_FF.lib \
	    > $(HANDOFF)/cases/handoff_grade_bad.log 2>&1; then \
	    echo "FAIL handoff_grade_bad: the check passed a bad input"; exit 1; \
	fi
	@grep "^FAIL liberty grades" $(HANDOFF)/cases/handoff_grade_bad.log
	@grep -q "liberty grades: slow at 1250 differs from 1125 by 15 at rx_in_data\[0\] setup_rising" \
	    $(HANDOFF)/cases/handoff_grade_bad.log || { echo "FAIL handoff_grade_bad: the moved setup arc not reported"; exit 1; }
	@grep -q "liberty grades: fast at 1250 agrees" $(HANDOFF)/cases/handoff_grade_bad.log \
	    || { echo "FAIL handoff_grade_bad: the equal fast views not accepted"; exit 1; }
	@echo "PASS handoff_grade_bad: the check failed as it must"
	@if $(PYTHON) scripts/check_handoff_sdc.py --grade 1250 $(HANDOFF_SDC_CASE)/func_SS.sdc \
	    > $(HANDOFF)/cases/handoff_sdc_bad.log 2>&1; then \
	    echo "FAIL handoff_sdc_bad: the check passed a bad input"; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF)/cases/handoff_sdc_bad.log
	@for fault in "func_SS.sdc:5: sources a file" "func_SS.sdc:8: sources a file" \
	             "func_SS.sdc:10: calls the sign-off helper" "func_SS.sdc:14: reads a file" \
	             "func_SS.sdc:17: clk_adp has 888.9 ps, grade 1250 has 800.0 ps" "func_SS.sdc:18: reads a variable"; do \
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
	@if $(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF)/cases/MANIFEST --root $(HANDOFF_REPORT_CASE) \
	    --def $(HANDOFF_REPORT_CASE)/final.def --layout-commit none \
	    --grade 1250 S9 $(HANDOFF_REPORT_CASE)/report.json \
	    --sdc-view 1250 $(HANDOFF_REPORT_CASE)/func_SS.sdc constraints/func.sdc \
	    > $(HANDOFF)/cases/handoff_report_bad.log 2>&1; then \
	    echo "FAIL handoff_report_bad: the manifest took a bad input"; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF)/cases/handoff_report_bad.log
	@grep -q "grade 1250: .* timed clk_adp at 888.9 ps, the grade has 800.0 ps" $(HANDOFF)/cases/handoff_report_bad.log \
	    || { echo "FAIL handoff_report_bad: the report of the other grade not refused"; exit 1; }
	@echo "PASS handoff_report_bad: the manifest failed as it must"
	@if $(PYTHON) -c "$$HANDOFF_MODES_PROGRAM" $(HANDOFF_MODES_CASE)/flit_tracer.toml \
	    > $(HANDOFF)/cases/handoff_modes_bad.log 2>&1; then \
	    echo "FAIL handoff_modes_bad: the mode list took a bad input"; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF)/cases/handoff_modes_bad.log
	@grep -q "every mode must set the same GRADE var, found 1250, None" $(HANDOFF)/cases/handoff_modes_bad.log \
	    || { echo "FAIL handoff_modes_bad: the mode without GRADE not reported"; exit 1; }
	@echo "PASS handoff_modes_bad: the mode list failed as it must"
