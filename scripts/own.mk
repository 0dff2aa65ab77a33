# ------------------------------------------------------------------------------
# own.mk    Project checks beside the sign-off command
# ------------------------------------------------------------------------------

BUILD       ?= build
TOP         ?= flit_tracer
OWN_DIR     := $(BUILD)/own
OWN_THREADS ?= 4
OWN_DEF     ?= $(BUILD)/layout/final.def
OWN_NETLIST ?= $(BUILD)/layout/final.v
OWN_SHELL   ?= $(or $(ROUTER),openroad)
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
VERILATOR   ?= verilator
MACRO_MODEL := rtl/fakeregfile_128x64.sv

# Speed grades
# One layout serves both grades. The period-bound checks run once a grade, with
# the parasitics of that grade's sign-off run, and write under own/GRADE.
OWN_GRADES    ?= 1250 1125
OWN_SPEF_1250 ?= $(BUILD)/signoff/$(TOP)_1250/parasitics
OWN_SPEF_1125 ?= $(BUILD)/signoff/$(TOP)/parasitics
OWN_GRADE     ?=
GRADE_DIR     := $(OWN_DIR)/$(OWN_GRADE)

# $(call grade_period,GRADE): the clk_adp period in ps that clocks.sdc gives GRADE
grade_period = $(shell awk -v grade=$(1) '/^set grade_periods/ { gsub(/[{}]/, ""); \
    for (i = 3; i < NF; i += 2) if ($$i == grade) print $$(i + 1) }' constraints/clocks.sdc)

# $(call need_grade,CHECK): a per-grade check stops unless OWN_GRADE names a grade
need_grade = test -n "$(filter $(OWN_GRADE),$(OWN_GRADES))" || \
    { echo "FAIL $(1): OWN_GRADE='$(OWN_GRADE)' is not one of $(OWN_GRADES)"; exit 1; }

.PHONY: own-checks own-mix own-clock own-scan own-reset own-reset-netlist own-reset-final own-cases

# Every check runs, and the target fails if any one failed or could not run.
# The checks read what the flow has built and never ask make to rebuild it,
# so a missing input fails its check.
OWN_ONCE      := own-mix own-scan check-spares check-spares-cases
OWN_PER_GRADE := own-clock own-reset own-reset-netlist own-reset-final

own-checks:
	@mkdir -p $(OWN_DIR)
	@status=0; rm -f $(OWN_DIR)/summary.log; \
	for check in $(OWN_ONCE); do \
	    if $(MAKE) --no-print-directory $$check; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    printf "%-4s %-18s %s\n" $$verdict $$check "both grades, one layout" >> $(OWN_DIR)/summary.log; \
	done; \
	for grade in $(OWN_GRADES); do \
	    for check in $(OWN_PER_GRADE); do \
	        if $(MAKE) --no-print-directory $$check OWN_GRADE=$$grade; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	        printf "%-4s %-18s %s\n" $$verdict $$check "grade $$grade" >> $(OWN_DIR)/summary.log; \
	    done; \
	done; \
	echo "own checks:"; cat $(OWN_DIR)/summary.log; \
	exit $$status

# ------------------------------------------------------------------------------
# Utilization and SLVT share
# ------------------------------------------------------------------------------

own-mix:
	@mkdir -p $(OWN_DIR)
	@test -f $(OWN_DEF) || { echo "FAIL design mix: $(OWN_DEF) does not exist"; exit 1; }
	$(PYTHON) scripts/design_mix.py --def $(OWN_DEF) | tee $(OWN_DIR)/design_mix.log; exit $${PIPESTATUS[0]}
	@echo "note: utilization and SLVT share do not depend on the clock period, so they hold for grades $(OWN_GRADES) on this one layout"

# ------------------------------------------------------------------------------
# Clock tree figures, one session per grade, mode and corner
# ------------------------------------------------------------------------------

CLOCK_DIR  := $(GRADE_DIR)/clock
CLOCK_RUNS := func:slow:SS func:fast:FF shift:slow:SS shift:fast:FF

own-clock:
	@$(call need_grade,clock)
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for run in $(CLOCK_RUNS); do \
	    IFS=: read mode corner tag <<< "$$run"; \
	    GRADE=$(OWN_GRADE) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DEF=$(OWN_DEF) \
	    CLOCK_SPEF=$(OWN_SPEF_$(OWN_GRADE))/$$tag.spef CLOCK_OUT=$(CLOCK_DIR) FLOW_HOME=$(FLOW_HOME) \
	        $(OWN_SHELL) -exit -no_init -threads $(OWN_THREADS) scripts/clock_check.tcl \
	        > $(CLOCK_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|note)|clock pins over" $(CLOCK_DIR)/$${mode}_$$corner.log; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

SCAN_DIR    := $(OWN_DIR)/scan
SCAN_DEF    ?= $(BUILD)/layout/2_gplace.def

# $(call scan_shift,NETLIST,TOP,DIR): trace the chains, build and run the shift
define scan_shift
	$(PYTHON) scripts/scan_shift/scan_chains.py --netlist $(1) --top $(2) --macro-model $(MACRO_MODEL) --out $(3)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	    --top-module scan_shift_tb --Mdir $(3)/obj --build-jobs $(OWN_THREADS) +incdir+$(3) \
	    $(3)/cells.v $(3)/extra_cells.v $(MACRO_MODEL) $(1) $(3)/scan_harness.sv \
	    scripts/scan_shift/scan_shift_tb.sv > $(3)/verilator.log 2>&1 || { tail -20 $(3)/verilator.log; exit 1; }
	$(3)/obj/Vscan_shift_tb | tee $(3)/shift.log | grep -E "PASS|FAIL"; exit $${PIPESTATUS[0]}
endef

# The shift runs without cell delays on scan_clk, whose period no grade sets.
# Before the final netlist exists, the chains are read from the placed DEF.
own-scan:
	@mkdir -p $(SCAN_DIR)
	@if [ ! -f $(OWN_NETLIST) ]; then \
	    test -f $(SCAN_DEF) || { echo "FAIL scan: neither $(OWN_NETLIST) nor $(SCAN_DEF) exists"; exit 1; }; \
	    SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$(SCAN_DIR)/placed.v FLOW_HOME=$(FLOW_HOME) \
	        $(OWN_SHELL) -exit -no_init scripts/scan_shift/def_netlist.tcl > $(SCAN_DIR)/def_netlist.log 2>&1; \
	fi
	$(call scan_shift,$(if $(wildcard $(OWN_NETLIST)),$(OWN_NETLIST),$(SCAN_DIR)/placed.v),$(TOP),$(SCAN_DIR))
	@echo "note: the scan shift does not depend on the clk_adp period, so it holds for grades $(OWN_GRADES) on this one layout"

# ------------------------------------------------------------------------------
# Four-state reset simulation at the clk_adp period of each grade
# ------------------------------------------------------------------------------

RESET_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# $(call reset_sim,SOURCES,DIR,PERIOD_PS,LABEL): kit cells that the sources
# name, then the run with clk_adp at the given period
define reset_sim
	@mkdir -p $(2)
	@test -n "$(3)" || { echo "FAIL $(4): no clk_adp period for this grade in constraints/clocks.sdc"; exit 1; }
	$(PYTHON) scripts/reset_sim/kit_models.py --out $(2)/kit_cells.v $(1)
	tools/hooks/reset_sim.sh $(abspath $(2)) $(abspath $(2)/kit_cells.v $(1) scripts/reset_sim/reset_x_tb.sv) \
	    +clk_adp_period_ps=$(3) > $(2)/reset_sim.log 2>&1; status=$$?; \
	    grep -m 4 -A 1 -i "error" $(2)/reset_sim.log; grep -E "^clk_adp period|RESET X" $(2)/reset_sim.log | sed "s/^/$(4): /"; \
	    echo "$(4): $$(grep -c -i "error" $(2)/reset_sim.log) error lines, exit status $$status"; exit $$status
endef

own-reset:
	@$(call need_grade,reset)
	$(call reset_sim,$(RESET_RTL),$(GRADE_DIR)/reset,$(call grade_period,$(OWN_GRADE)),$(OWN_GRADE) reset RTL)

# The synthesized netlist, before the chains are stitched, runs the same way
RESET_NETLIST ?= $(BUILD)/synth/$(TOP).v

own-reset-netlist:
	@$(call need_grade,reset)
	@test -f $(RESET_NETLIST) || { echo "FAIL $(OWN_GRADE) reset: $(RESET_NETLIST) does not exist"; exit 1; }
	$(call reset_sim,$(RESET_NETLIST) $(MACRO_MODEL),$(GRADE_DIR)/reset_netlist,$(call grade_period,$(OWN_GRADE)),$(OWN_GRADE) reset synthesized netlist)

# The final netlist has its chains stitched, so scan_out is left out there
own-reset-final:
	@$(call need_grade,reset)
	@test -f $(OWN_NETLIST) || { echo "FAIL $(OWN_GRADE) reset: $(OWN_NETLIST) does not exist"; exit 1; }
	$(call reset_sim,scripts/reset_sim/stitched_chains.sv $(OWN_NETLIST) $(MACRO_MODEL),$(GRADE_DIR)/reset_final,$(call grade_period,$(OWN_GRADE)),$(OWN_GRADE) reset final netlist)

# ------------------------------------------------------------------------------
# Bad inputs: each check must fail on its own case
# ------------------------------------------------------------------------------

CASES    := tests/cases
CASE_DIR := $(OWN_DIR)/cases

# $(call must_fail,NAME,COMMAND)
define must_fail
	@if ( $(2) ) > $(CASE_DIR)/$(1).log 2>&1; then \
	    echo "FAIL $(1): the check passed a bad input"; exit 1; \
	else \
	    grep -E "^FAIL|FAIL chain|RESET X FAIL" $(CASE_DIR)/$(1).log | head -5; echo "PASS $(1): the check failed as it must"; \
	fi
endef

# The clock tree case is clocked as the 1125 grade, and the reset case runs at
# that grade's period
own-cases:
	@mkdir -p $(CASE_DIR)
	CASE_OUT=$(CASE_DIR) FLOW_HOME=$(FLOW_HOME) $(OWN_SHELL) -exit -no_init -threads $(OWN_THREADS) \
	    $(CASES)/own_clock_tree/place.tcl > $(CASE_DIR)/clock_tree_place.log 2>&1
	$(call must_fail,clock_tree,GRADE=1125 CLOCK_DEF=$(CASE_DIR)/clock_tree.def CLOCK_SDC=$(CASES)/own_clock_tree/func.sdc \
	    CLOCK_OUT=$(CASE_DIR)/clock FLOW_HOME=$(FLOW_HOME) $(OWN_SHELL) -exit -no_init scripts/clock_check.tcl)
	$(call must_fail,clock_no_grade,CLOCK_DEF=$(CASE_DIR)/clock_tree.def CLOCK_SDC=$(CASES)/own_clock_tree/func.sdc \
	    CLOCK_OUT=$(CASE_DIR)/clock_no_grade FLOW_HOME=$(FLOW_HOME) env -u GRADE $(OWN_SHELL) -exit -no_init scripts/clock_check.tcl)
	$(call must_fail,slvt_heavy,$(PYTHON) scripts/design_mix.py --def $(CASES)/own_design_mix/slvt_heavy.def)
	$(call must_fail,garbled,$(PYTHON) scripts/design_mix.py --def $(CASES)/own_design_mix/garbled.def)
	$(call must_fail,stuck_enable,$(MAKE) --no-print-directory own-scan-case)
	$(call must_fail,reset_x,$(MAKE) --no-print-directory own-reset-case)
	$(call must_fail,floorplan_bad,$(call floorplan_case,floorplan_bad))
	$(call must_fail,floorplan_outline,$(call floorplan_case,floorplan_outline))

# $(call floorplan_case,NAME): the floorplan check on a hand-made layout
floorplan_case = FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_floorplan.py --def $(CASES)/$(1)/flit_tracer.def \
    --settings $(CASES)/$(1)/settings.tcl --sdc $(CASES)/$(1)/flow.sdc

.PHONY: own-scan-case own-reset-case

own-scan-case:
	@mkdir -p $(CASE_DIR)/scan
	$(call scan_shift,$(CASES)/own_scan_shift/stuck_enable.v,stuck_enable,$(CASE_DIR)/scan)

own-reset-case:
	$(call reset_sim,$(CASES)/own_reset_x/flit_tracer.sv,$(CASE_DIR)/reset,$(call grade_period,1125),reset case)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The floorplan check with its spare section on the final layout. The bound on
# the distance from a cell to its nearest group is the specification's.
SPARES_DEF    ?= $(OWN_DEF)
SPARES_BOUND  ?= 16
SPARES_SOURCE ?= $(BUILD)/layout/6_route.odb
SPARES_TRIAL  := $(BUILD)/spares

# $(call spare_check,DEF)
spare_check = FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_floorplan.py --def $(1) --settings flow/settings.tcl \
    --spares-bound-um $(SPARES_BOUND)

.PHONY: check-spares check-spares-cases spares-trial

check-spares:
	@test -f $(SPARES_DEF) || { echo "FAIL spares: $(SPARES_DEF) does not exist"; exit 1; }
	$(call spare_check,$(SPARES_DEF))

# The spare groups alone on the release, legalized as the ECO stage does
spares-trial:
	@mkdir -p $(SPARES_TRIAL)
	SPARES_SOURCE=$(SPARES_SOURCE) SPARES_OUT=$(SPARES_TRIAL) THREADS=$(OWN_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) -exit $(CASES)/own_spares/place.tcl > $(SPARES_TRIAL)/place.log 2>&1 || { tail -30 $(SPARES_TRIAL)/place.log; exit 1; }
	grep -E "^(spares|run):" $(SPARES_TRIAL)/place.log

# A group taken out, and a flop's SE moved from its tie onto scan_en
check-spares-cases:
	@mkdir -p $(CASE_DIR)/spares
	@test -f $(SPARES_DEF) || { echo "FAIL spare cases: $(SPARES_DEF) does not exist"; exit 1; }
	$(PYTHON) $(CASES)/own_spares/break_spares.py --def $(SPARES_DEF) --out $(CASE_DIR)/spares
	$(call must_fail,spares_dropped,$(call spare_check,$(CASE_DIR)/spares/spares_dropped.def))
	$(call must_fail,spares_retied,$(call spare_check,$(CASE_DIR)/spares/spares_retied.def))

# Release 1.3 uses the spares that the specification lists after the label
# release-1-3-spares. Those must be connected and every other spare tied, and
# the free spares of each kind are reported without a bound.
SPARES_USED_DEF  ?= $(BUILD)/eco2/layout/final.def
SPARES_USED_LIST ?= doc/specification.rst

# $(call spare_used_check,DEF,LIST)
spare_used_check = $(call spare_check,$(1)) --spares-used $(2)

.PHONY: check-spares-used check-spares-used-cases

check-spares-used:
	@test -f $(SPARES_USED_DEF) || { echo "FAIL spares used: $(SPARES_USED_DEF) does not exist"; exit 1; }
	$(call spare_used_check,$(SPARES_USED_DEF),$(SPARES_USED_LIST))

# An unlisted spare with an input off its tie net or its output on a net, the
# listed spares still tied in release 1.2, and lists that cannot be used
check-spares-used-cases:
	@mkdir -p $(CASE_DIR)/spares_used
	@test -f $(SPARES_USED_DEF) || { echo "FAIL spare use cases: $(SPARES_USED_DEF) does not exist"; exit 1; }
	@test -f $(SPARES_DEF) || { echo "FAIL spare use cases: $(SPARES_DEF) does not exist"; exit 1; }
	$(PYTHON) $(CASES)/own_spares/break_spares_used.py --def $(SPARES_USED_DEF) --spares-used $(SPARES_USED_LIST) \
	    --out $(CASE_DIR)/spares_used
	$(call must_fail,spares_unlisted_input,$(call spare_used_check,$(CASE_DIR)/spares_used/spares_unlisted_input.def,$(SPARES_USED_LIST)))
	$(call must_fail,spares_unlisted_output,$(call spare_used_check,$(CASE_DIR)/spares_used/spares_unlisted_output.def,$(SPARES_USED_LIST)))
	$(call must_fail,spares_left_tied,$(call spare_used_check,$(SPARES_DEF),$(SPARES_USED_LIST)))
	$(call must_fail,spares_unknown,$(call spare_used_check,$(SPARES_USED_DEF),$(CASE_DIR)/spares_used/spares_unknown.rst))
	$(call must_fail,spares_empty,$(call spare_used_check,$(SPARES_USED_DEF),$(CASE_DIR)/spares_used/spares_empty.rst))
	$(call must_fail,spares_no_label,$(call spare_used_check,$(SPARES_USED_DEF),$(CASE_DIR)/spares_used/spares_no_label.rst))

# ------------------------------------------------------------------------------
# Filler cells of the ECO
# ------------------------------------------------------------------------------

# The sign-off command's frozen check leaves fill out, so the filler cells that
# the ECO removed cannot be listed under its except table. This check stands in:
# every site that held fill in the start layout holds fill or a new cell after
# the ECO, fill stands on no other site, and the replaced filler cells are
# written to $(OWN_DIR)/eco_fill_replaced.txt.
FILL_BEFORE ?= $(BUILD)/layout/final.def
FILL_AFTER  ?= $(BUILD)/eco1/layout/final.def

# $(call fill_check,AFTER,REPORT)
fill_check = FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_eco_fill.py --before $(FILL_BEFORE) --after $(1) \
    --settings flow/settings.tcl $(if $(2),--report $(2))

.PHONY: check-eco-fill check-eco-fill-cases

check-eco-fill:
	@test -f $(FILL_BEFORE) || { echo "FAIL fill: $(FILL_BEFORE) does not exist"; exit 1; }
	@test -f $(FILL_AFTER) || { echo "FAIL fill: $(FILL_AFTER) does not exist"; exit 1; }
	@mkdir -p $(OWN_DIR)
	$(call fill_check,$(FILL_AFTER),$(OWN_DIR)/eco_fill_replaced.txt)

# A filler cell taken out, and one added on a start cell's site
check-eco-fill-cases:
	@mkdir -p $(CASE_DIR)/fill
	@test -f $(FILL_AFTER) || { echo "FAIL fill cases: $(FILL_AFTER) does not exist"; exit 1; }
	$(PYTHON) $(CASES)/own_eco_fill/break_fill.py --def $(FILL_AFTER) --out $(CASE_DIR)/fill
	$(call must_fail,fill_dropped,$(call fill_check,$(CASE_DIR)/fill/fill_dropped.def))
	$(call must_fail,fill_over_cell,$(call fill_check,$(CASE_DIR)/fill/fill_over_cell.def))
