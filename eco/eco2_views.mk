# ------------------------------------------------------------------------------
# eco2_views.mk    Release 1.3 picture and GDS mask comparison
# ------------------------------------------------------------------------------

ECO2_VIEWS ?= $(ECO2_LAYOUT)
ECO2_MASKS ?= $(ECO2_ROOT)/masks

.PHONY: eco2-views eco2-mask-xor eco2-mask-xor-case

eco2-views: $(ECO2_VIEWS)/final_eco2.png

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The floorplan with the used spares and the changed wiring against release
# 1.2, whose DEF is read through its content stamp as the ECO stage reads it
$(ECO2_VIEWS)/final_eco2.png: $(ECO2_LAYOUT)/final.gds $(call hashed,eco2_source) $(ECO2_MOVES) \
                              flow/picture_eco2.py flow/picture.py
	@mkdir -p $(@D)/logs
	$(PYTHON_EXE) flow/picture_eco2.py --before $(ECO2_SOURCE) --moves $(ECO2_MOVES) --def $(ECO2_LAYOUT)/final.def \
	    $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(MERGE_LEFS))) --width 1600 \
	    --out $@ > $(@D)/logs/final_eco2_picture.log 2>&1 || { tail -30 $(@D)/logs/final_eco2_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Changed masks
# ------------------------------------------------------------------------------

# The GDS of both releases as the flow left them, never rebuilt from here. The
# comparison fails when a layer of ECO2_KEPT_LAYERS differs.
ECO2_GDS_BEFORE ?= $(ECO_LAYOUT)/final.gds
ECO2_GDS_AFTER  ?= $(ECO2_LAYOUT)/final.gds
ECO2_XOR        = $(PYTHON_EXE) scripts/gds_xor.py --top $(TOP) --layer-properties $(PLATFORM)/KLayout/asap7.lyp \
                   --technology $(PLATFORM)/KLayout/asap7.lyt --kept $(ECO2_KEPT_LAYERS)

eco2-mask-xor:
	@mkdir -p $(ECO2_MASKS)
	$(ECO2_XOR) --before $(ECO2_GDS_BEFORE) --after $(ECO2_GDS_AFTER) --out $(ECO2_MASKS)/gds_xor.txt

# A copy of release 1.3 with one box added on M6 (60/0 in the kit's map) must
# fail, and so must a GDS cut short
ECO2_XOR_CASE := $(ECO2_MASKS)/xor_case

eco2-mask-xor-case:
	@mkdir -p $(ECO2_XOR_CASE)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.cell(sys.argv[2]).shapes(layout.layer(60, 0)).insert(db.DBox(60.0, 130.0, 61.0, 130.2)); \
	    layout.write(sys.argv[3])' $(ECO2_GDS_AFTER) $(TOP) $(ECO2_XOR_CASE)/m6_added.gds
	head -c 20000000 $(ECO2_GDS_AFTER) > $(ECO2_XOR_CASE)/cut_short.gds
	@status=0; \
	for case in m6_added cut_short; do \
	    $(ECO2_XOR) --before $(ECO2_GDS_BEFORE) --after $(ECO2_XOR_CASE)/$$case.gds --out $(ECO2_XOR_CASE)/$$case.txt \
	        > $(ECO2_XOR_CASE)/$$case.log 2>&1; \
	    code=$$?; grep -h "FAIL" $(ECO2_XOR_CASE)/$$case.log; \
	    if [ $$code -eq 0 ]; then echo "FAIL mask xor case $$case: the comparison passed"; status=1; \
	    else echo "PASS mask xor case $$case: the comparison failed with status $$code"; fi; \
	done; \
	exit $$status

# The ECO stage draws its picture with its other views
eco2: $(ECO2_VIEWS)/final_eco2.png
