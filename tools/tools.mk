# ------------------------------------------------------------------------------
# tools.mk    Synthesis, simulator, equivalence and router commands
# ------------------------------------------------------------------------------

SYNTH     ?= gatesyn
SIM       ?= poppy
EQCHECK   ?= eqcheck
ROUTER    ?= laypnr

FLOW_HOME ?= /opt/orfs/flow
LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: synth eq eq-placed

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# RULES empty keeps the default of the RTL package
RULES     ?=
SYNTH_DIR ?= $(BUILD)/synth

# Sources in the order of the design description. The register file model is
# for simulation, and synthesis takes the macro's Liberty in its place.
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_RTL    := $(filter-out rtl/fakeregfile_128x64.sv,$(DESIGN_FILES))

HASH_INPUTS_synth := tools/synth.tcl design.json

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@printf "RULES=$(RULES)\nGRADE=$(FLOW_GRADE)\n" | cmp -s - $@ || printf "RULES=$(RULES)\nGRADE=$(FLOW_GRADE)\n" > $@

$(SYNTH_DIR)/$(TOP).v: $(call hashed,rtl) $(call hashed,sdc) $(call hashed,synth) $(SYNTH_DIR)/settings.txt
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) RULES="$(RULES)" GRADE=$(FLOW_GRADE) THREADS=$(THREADS) RTL="$(SYNTH_RTL)" FLOW_HOME=$(FLOW_HOME) \
	    $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log
	{ echo "set GRADE $(FLOW_GRADE)"; sed -e '/^source .*clocks\.sdc/{r constraints/clocks.sdc' -e 'd}' constraints/flow.sdc; } > $(SYNTH_DIR)/$(TOP).sdc

# The ECO's patched copy, synthesized with the release's script and settings,
# is the reference of the ECO netlist's equivalence checks
ECO_SYNTH_DIR    := $(BUILD)/eco1/synth
ECO_DESIGN       := $(BUILD)/eco1/src/design.json
HASH_INPUTS_eco_design = $(ECO_DESIGN) $(wildcard $(BUILD)/eco1/src/rtl/*.sv)

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_DESIGN) $(call hashed,eco_design) $(call hashed,sdc) $(call hashed,synth) $(SYNTH_DIR)/settings.txt
	@mkdir -p $(@D)
	rm -rf $(ECO_SYNTH_DIR)/stages
	rtl=$$($(PYTHON) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.endswith("fakeregfile_128x64.sv")))' $(ECO_DESIGN)); \
	SYNTH_DIR=$(ECO_SYNTH_DIR) RULES="$(RULES)" GRADE=$(FLOW_GRADE) THREADS=$(THREADS) RTL="$$rtl" FLOW_HOME=$(FLOW_HOME) \
	    $(SYNTH) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(ECO_SYNTH_DIR)/synth.log

# The APB error ECO's twice-patched copy, synthesized in the same way, is the
# reference of its final netlist's equivalence checks
ECO2_SYNTH_DIR   := $(BUILD)/eco2/synth
ECO2_DESIGN      := $(BUILD)/eco2/src/design.json
HASH_INPUTS_eco2_design = $(ECO2_DESIGN) $(wildcard $(BUILD)/eco2/src/rtl/*.sv)

.PHONY: eco2-synth

eco2-synth: $(ECO2_SYNTH_DIR)/$(TOP).v

$(ECO2_SYNTH_DIR)/$(TOP).v: $(ECO2_DESIGN) $(call hashed,eco2_design) $(call hashed,sdc) $(call hashed,synth) $(SYNTH_DIR)/settings.txt
	@mkdir -p $(@D)
	rm -rf $(ECO2_SYNTH_DIR)/stages
	rtl=$$($(PYTHON) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.endswith("fakeregfile_128x64.sv")))' $(ECO2_DESIGN)); \
	SYNTH_DIR=$(ECO2_SYNTH_DIR) RULES="$(RULES)" GRADE=$(FLOW_GRADE) THREADS=$(THREADS) RTL="$$rtl" FLOW_HOME=$(FLOW_HOME) \
	    $(SYNTH) tools/synth.tcl > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(ECO2_SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# each job runs in the real folder with its inputs one level below
EQ_DIR       := $(BUILD)/eq
EQ_LIBERTY   := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
                       $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
                $(LIB_DIR)/fakeregfile_128x64.lib
empty        :=
space        := $(empty) $(empty)
comma        := ,
EQ_LIB_LIST  := $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQ_LIBERTY))))

eq: $(EQ_DIR)/synth/verdict.txt

$(EQ_DIR)/synth/verdict.txt: $(SYNTH_DIR)/$(TOP).v tools/eqcheck/synth.yaml
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/$(TOP).v $(@D)/in/
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/synth.yaml > $(@D)/job.yaml
	cd $$(readlink -f $(@D)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -3 eqcheck.log; exit $$status
	grep -h "Verdict" $(@D)/eqcheck.log > $@

# The placed netlist is proved equal to the synthesized one register by
# register, which the first job has proved equal to the RTL. It holds the
# scan chains, so scan_en is held at 0 and the scan outputs, tied low in the
# RTL, are taken off both netlists.
EQ_PLACED_DEF ?= $(BUILD)/layout/2_gplace.def

eq-placed: $(EQ_DIR)/placed/verdict.txt

$(EQ_DIR)/placed/verdict.txt: $(EQ_DIR)/synth/verdict.txt $(EQ_PLACED_DEF) tools/eqcheck/placed.yaml \
                              tools/eqcheck/def_netlist.tcl tools/eqcheck/drop_outputs.py
	rm -rf $(@D) && mkdir -p $(@D)/in
	EQ_DEF=$(EQ_PLACED_DEF) EQ_NETLIST=$(@D)/placed_full.v FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) -exit -no_init tools/eqcheck/def_netlist.tcl > $(@D)/def_netlist.log 2>&1
	$(PYTHON) tools/eqcheck/drop_outputs.py scan_out < $(@D)/placed_full.v > $(@D)/in/placed.v
	$(PYTHON) tools/eqcheck/drop_outputs.py scan_out < $(SYNTH_DIR)/$(TOP).v > $(@D)/in/synth.v
	rm $(@D)/placed_full.v
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/placed.yaml > $(@D)/job.yaml
	cd $$(readlink -f $(@D)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -3 eqcheck.log; exit $$status
	grep -h "Verdict" $(@D)/eqcheck.log > $@

# ------------------------------------------------------------------------------
# Mutant proofs
# ------------------------------------------------------------------------------

# Surviving mutants of the mutant check, each a patch against the release RTL,
# proved from reset against the release. Not part of ci: a whole-block proof
# runs up to 30 minutes. The caught mutant must be refuted with a trace, which
# shows that the job can fail.
MUTANT_DIR   := $(BUILD)/mutproof
MUTANT_CASES := mutant_109 mutant_seed2_11
MUTANT_BAD   := mutant_seed2_29
MUTANT_JOB   ?= mutant
MUTANT_DEPS  := tools/eqcheck/mutant.sh tools/eqcheck/$(MUTANT_JOB).yaml tools/eqcheck/mutant_lowered.yaml
MUTANT_WALL  ?= 1800

# Smallest enclosing module of each mutant, proved with its inputs free
MUTANT_UNIT_mutant_109      := slot_filter
MUTANT_UNIT_mutant_seed2_11 := gearbox

.PHONY: eq-mutants eq-mutant-units

eq-mutants: $(MUTANT_DIR)/$(MUTANT_BAD)/refuted.txt $(MUTANT_CASES:%=$(MUTANT_DIR)/%/verdict.txt)

eq-mutant-units: $(MUTANT_CASES:%=$(MUTANT_DIR)/%_unit/verdict.txt)

$(MUTANT_DIR)/%_unit/verdict.txt: tests/cases/%.patch $(MUTANT_DEPS)
	THREADS=$(THREADS) EQ_BUDGET_S=$(MUTANT_WALL) MUTANT_JOB=$(MUTANT_JOB) SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) FLOW_HOME=$(FLOW_HOME) \
	    tools/eqcheck/mutant.sh $< $(@D) $(MUTANT_UNIT_$*)
	grep -h "Verdict" $(@D)/eqcheck.log > $@

$(MUTANT_DIR)/%/verdict.txt: tests/cases/%.patch $(MUTANT_DEPS)
	THREADS=$(THREADS) EQ_BUDGET_S=$(MUTANT_WALL) MUTANT_JOB=$(MUTANT_JOB) SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) FLOW_HOME=$(FLOW_HOME) \
	    tools/eqcheck/mutant.sh $< $(@D)
	grep -h "Verdict" $(@D)/eqcheck.log > $@

$(MUTANT_DIR)/$(MUTANT_BAD)/refuted.txt: tests/cases/$(MUTANT_BAD).patch $(MUTANT_DEPS)
	THREADS=$(THREADS) EQ_BUDGET_S=$(MUTANT_WALL) MUTANT_JOB=$(MUTANT_JOB) SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) FLOW_HOME=$(FLOW_HOME) \
	    tools/eqcheck/mutant.sh $< $(@D); test $$? -eq 1
	grep -q "Difference was found" $(@D)/eqcheck.log && test -s $(@D)/difference.vcd
	grep -h "Verdict" $(@D)/eqcheck.log > $@
