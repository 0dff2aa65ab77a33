# ------------------------------------------------------------------------------
# flow.mk    Layout stages from floorplan to the clock tree trial
# ------------------------------------------------------------------------------

OPENROAD    ?= openroad
SYNTH_DIR   ?= $(BUILD)/synth
LAYOUT      := $(BUILD)/layout
LAYOUT_LOGS := $(LAYOUT)/logs
NETLIST     := $(SYNTH_DIR)/$(TOP).v

.PHONY: floorplan gplace place cts

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

HASH_INPUTS_layout_setup := flow/settings.tcl flow/setup.tcl
HASH_INPUTS_netlist      := $(NETLIST)
HASH_INPUTS_floorplan    := flow/floorplan.tcl
HASH_INPUTS_gplace       := flow/gplace.tcl
HASH_INPUTS_place        := flow/place.tcl flow/picture.tcl
HASH_INPUTS_cts          := flow/cts.tcl flow/reports.tcl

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
