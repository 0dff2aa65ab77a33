# ------------------------------------------------------------------------------
# flow.mk    Layout stages from floorplan to GDS and ECO
# ------------------------------------------------------------------------------

OPENROAD    ?= openroad
PYTHON_EXE  ?= $(PYTHON)
SYNTH_DIR   ?= $(BUILD)/synth
LAYOUT      := $(BUILD)/layout
LAYOUT_LOGS := $(LAYOUT)/logs
NETLIST     := $(SYNTH_DIR)/$(TOP).v
ECO         := $(BUILD)/eco

.PHONY: floorplan gplace place cts groute route final eco

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

HASH_INPUTS_layout_setup := flow/settings.tcl flow/setup.tcl
HASH_INPUTS_netlist      := $(NETLIST)
HASH_INPUTS_floorplan    := flow/floorplan.tcl
HASH_INPUTS_gplace       := flow/gplace.tcl
HASH_INPUTS_place        := flow/place.tcl flow/eco_spares.tcl flow/picture.tcl
HASH_INPUTS_cts          := flow/cts.tcl flow/reports.tcl
HASH_INPUTS_groute       := flow/groute.tcl flow/reports.tcl flow/picture.tcl
HASH_INPUTS_route        := flow/route.tcl flow/reports.tcl
HASH_INPUTS_final        := flow/final.tcl flow/reports.tcl flow/merge_gds.py flow/picture.py
HASH_INPUTS_eco          := flow/eco.tcl flow/final.tcl flow/reports.tcl flow/merge_gds.py flow/picture.py

# A new synthesis run with the same netlist leaves the layout alone
$(call hashed,netlist): $(NETLIST)

LAYOUT_COMMON := $(call hashed,layout_setup) $(call hashed,sdc)

# $(call run_stage,SCRIPT,LOG): one router session with the thread count pinned
define run_stage
	@mkdir -p $(LAYOUT_LOGS)
	NETLIST=$(NETLIST) LAYOUT_DIR=$(LAYOUT) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) -exit $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 || { tail -30 $(LAYOUT_LOGS)/$(2).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

floorplan: $(LAYOUT)/1_floorplan.odb
gplace:    $(LAYOUT)/2_gplace.odb
place:     $(LAYOUT)/3_place.odb
cts:       $(LAYOUT)/4_cts.odb
groute:    $(LAYOUT)/5_groute.odb
route:     $(LAYOUT)/6_route.odb
final:     $(LAYOUT)/final.gds $(LAYOUT)/final.png
eco:       $(ECO)/final.gds

# Each stage writes its DEF beside the database
$(LAYOUT)/%.def: $(LAYOUT)/%.odb
	@test -f $@

$(LAYOUT)/1_floorplan.odb: $(call hashed,netlist) $(call hashed,floorplan) $(LAYOUT_COMMON)
	$(call run_stage,flow/floorplan.tcl,1_floorplan)
	grep "^floorplan:" $(LAYOUT_LOGS)/1_floorplan.log

$(LAYOUT)/2_gplace.odb: $(LAYOUT)/1_floorplan.odb $(call hashed,gplace) $(LAYOUT_COMMON)
	$(call run_stage,flow/gplace.tcl,2_gplace)
	grep "^scan:" $(LAYOUT_LOGS)/2_gplace.log

$(LAYOUT)/3_place.odb: $(LAYOUT)/2_gplace.odb $(call hashed,place) $(LAYOUT_COMMON)
	$(call run_stage,flow/place.tcl,3_place)
	PICTURE_DEF=$(LAYOUT)/3_place.def PICTURE_PNG=$(LAYOUT)/place.png \
	    PICTURE_CONGESTION=$(LAYOUT)/place_congestion.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_LOGS)/3_place_picture.log 2>&1
	sed -n '/^clock .*worst slack/,/^tns/p' $(LAYOUT_LOGS)/3_place.log

$(LAYOUT)/4_cts.odb: $(LAYOUT)/3_place.odb $(call hashed,cts) $(LAYOUT_COMMON)
	$(call run_stage,flow/cts.tcl,4_cts)
	grep -E "^(slack|tree|crossing|hold buffers|run):" $(LAYOUT_LOGS)/4_cts.log

$(LAYOUT)/5_groute.odb: $(LAYOUT)/4_cts.odb $(call hashed,groute) $(LAYOUT_COMMON)
	$(call run_stage,flow/groute.tcl,5_groute)
	PICTURE_DEF=$(LAYOUT)/5_groute.def PICTURE_ROUTING=$(LAYOUT)/groute_congestion.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl > $(LAYOUT_LOGS)/5_groute_picture.log 2>&1
	grep -E "^(groute|slack|run):" $(LAYOUT_LOGS)/5_groute.log

$(LAYOUT)/6_route.odb: $(LAYOUT)/5_groute.odb $(call hashed,route) $(LAYOUT_COMMON)
	$(call run_stage,flow/route.tcl,6_route)
	grep -E "^(route|slack|run):" $(LAYOUT_LOGS)/6_route.log

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

PLATFORM    := $(FLOW_HOME)/platforms/asap7
MERGE_LEFS  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(PLATFORM)/lef/fakeregfile_128x64.lef
MERGE_GDS   := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# $(call final_views,SOURCE,DIR,LOG): final database, netlist, GDS and the
# floorplan picture
define final_views
	@mkdir -p $(2)/logs
	FINAL_SOURCE=$(1) FINAL_DIR=$(2) NETLIST=$(NETLIST) LAYOUT_DIR=$(LAYOUT) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) -exit flow/final.tcl > $(2)/logs/$(3).log 2>&1 || { tail -30 $(2)/logs/$(3).log; exit 1; }
	$(PYTHON_EXE) flow/merge_gds.py --def $(2)/final.def --top $(TOP) --technology $(PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(MERGE_LEFS)) $(addprefix --gds ,$(MERGE_GDS)) --black-box 'fakeregfile_128x64' \
	    --out $(2)/final.gds > $(2)/logs/$(3)_gds.log 2>&1 || { tail -30 $(2)/logs/$(3)_gds.log; exit 1; }
	$(PYTHON_EXE) flow/picture.py --def $(2)/final.def $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(MERGE_LEFS))) \
	    --out $(2)/final.png > $(2)/logs/$(3)_picture.log 2>&1 || { tail -30 $(2)/logs/$(3)_picture.log; exit 1; }
	grep -E "^(slack|cells|run):" $(2)/logs/$(3).log
endef

$(LAYOUT)/final.gds: $(LAYOUT)/6_route.odb $(call hashed,final) $(LAYOUT_COMMON)
	$(call final_views,$(LAYOUT)/6_route.odb,$(LAYOUT),final)

$(LAYOUT)/final.png $(LAYOUT)/final.def $(LAYOUT)/final.v: $(LAYOUT)/final.gds
	@test -f $@

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# A round on the routed database, with the parasitics and slack tables of a
# sign-off run where they exist
ECO_SIGNOFF ?= $(BUILD)/signoff/$(TOP)

$(ECO)/6_route.odb: $(LAYOUT)/6_route.odb $(call hashed,eco) $(LAYOUT_COMMON)
	@mkdir -p $(ECO)/logs
	ECO_SOURCE=$(LAYOUT)/6_route.odb ECO_DIR=$(ECO) ECO_SIGNOFF=$(ECO_SIGNOFF) NETLIST=$(NETLIST) LAYOUT_DIR=$(LAYOUT) \
	    THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) -exit flow/eco.tcl > $(ECO)/logs/eco.log 2>&1 || { tail -30 $(ECO)/logs/eco.log; exit 1; }
	grep -E "^(eco|slack|run):" $(ECO)/logs/eco.log

$(ECO)/final.gds: $(ECO)/6_route.odb
	$(call final_views,$(ECO)/6_route.odb,$(ECO),final)
