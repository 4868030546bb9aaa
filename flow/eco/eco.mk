# ============================================================================
# eco.mk : release 1.6 metal-only ECO on release 1.5's top
# ============================================================================

# Release 1.6's change, which runs at its release commit d37f585. From
# release 1.7 on the RTL holds the patches, and the Makefile does not include
# this file.
#
# Release 1.5's RTL, testbench and scripts build its layouts under build/.
# The ECO applies its patches to a copy of the sources, synthesizes the
# patched top as its reference netlist and rewires spare cells in release
# 1.5's routed top. The partition is release 1.5's as it is. Every ECO target
# after the copy runs in a second make whose top layout root is ECO_ROOT, so
# the views, hand-off and own checks serve it unchanged.
RELEASE_ROOT := build
ECO_ROOT     := $(RELEASE_ROOT)/eco
ECO_SOURCE   := $(ECO_ROOT)/source
ECO_PATCHES  := eco/rtl.patch eco/test.patch
ECO_TREES    := rtl tb model tests
ECO_STAGE    := 8_eco

# Mask layers that the change may alter, in the kit's names
ECO_MASK_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

ECO_TREE_FILES = $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' | sort)

$(ECO_SOURCE).stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_TREE_FILES),)

$(ECO_SOURCE)/applied: $(ECO_SOURCE).stamp
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_TREES) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	     echo "eco: applying $$patch"; \
	     patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	 done
	@echo "eco: writing the top's cases with the patched model"
	@$(PYTHON) $(ECO_SOURCE)/tests/cases/gen_top.py
	@touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# ----------------------------------------------------------------------------
# Second make on the ECO's layout root
# ----------------------------------------------------------------------------

# The partition's layouts, views and netlist stay under RELEASE_ROOT.
ECO_MAKE = $(MAKE) --no-print-directory -f Makefile \
    LAYOUT_ROOT=$(ECO_ROOT) CHAN_LAYOUT_ROOT=$(RELEASE_ROOT) \
    SYNTH_DIR=$(ECO_ROOT)/synth SIM_DIR=$(ECO_ROOT)/sim EQUIV_DIR=$(ECO_ROOT)/equiv \
    CHECKS_DIR=$(ECO_ROOT)/checks HANDOFF=$(ECO_ROOT)/handoff \
    FINAL_STAGE_lokrum_ssc=$(ECO_STAGE) SCAN_STAGE=final \
    DESIGN_lokrum_ssc=designs/lokrum_ssc_eco.json ssc_chan_NETLIST=$(SYNTH_DIR)/ssc_chan.v \
    IR_SUM_TOP_RUN=$(SIGNOFF_DIR)/lokrum_ssc_eco IR_SUM_BLOCK_RUN=$(SIGNOFF_DIR)/ssc_chan \
    SPARES_USED_lokrum_ssc=flow/eco/settings.tcl SPARES_ID_SOURCE=$(ECO_SOURCE)/rtl/top/apb_registers.sv

# The ECO's stage on release 1.5's final top. The start's floorplan and
# placement stand in for the ECO's in the checks that read them, since the
# ECO keeps both.
ECO_START_FILES := 1_floorplan.def 2_pdn.def 3_place.def 3_place.log

ifeq ($(FINAL_STAGE_lokrum_ssc),$(ECO_STAGE))
$(lokrum_ssc_DIR)/$(ECO_STAGE).sums: STAMP_INPUTS = flow/lokrum_ssc/metal_eco.tcl flow/lokrum_ssc/eco_plan.py \
    flow/eco/settings.tcl flow/lokrum_ssc/settings.tcl $(COMMON_SCRIPTS) $(EXTRACT_SCRIPTS) $(KIT_VIEWS) \
    $(CELL_LIB_FAST) $(lokrum_ssc_MACRO_LEFS) $(lokrum_ssc_MACRO_LIBS) $(lokrum_ssc_MACRO_LIBS_FAST) \
    $(lokrum_ssc_SDC) $(RELEASE_ROOT)/lokrum_ssc/7_final.odb
$(lokrum_ssc_DIR)/$(ECO_STAGE).sums: | $(RELEASE_ROOT)/lokrum_ssc/7_final.odb $(lokrum_ssc_MACRO_LEFS) \
    $(lokrum_ssc_MACRO_LIBS) $(lokrum_ssc_MACRO_LIBS_FAST)

$(lokrum_ssc_DIR)/$(ECO_STAGE).odb: $(lokrum_ssc_DIR)/$(ECO_STAGE).sums
	@for file in $(ECO_START_FILES); do \
	     test -s $(RELEASE_ROOT)/lokrum_ssc/$$file || { echo "eco: $(RELEASE_ROOT)/lokrum_ssc/$$file is missing"; exit 1; }; \
	     ln -sfn $$(realpath --relative-to=$(lokrum_ssc_DIR) $(RELEASE_ROOT)/lokrum_ssc/$$file) $(lokrum_ssc_DIR)/$$file; \
	 done
	LAYOUT_DIR=$(lokrum_ssc_DIR) LEVEL_DIR=flow/lokrum_ssc SDC=$(lokrum_ssc_SDC) \
	MACRO_LEFS="$(lokrum_ssc_MACRO_LEFS)" MACRO_LIBS="$(lokrum_ssc_MACRO_LIBS)" $(call FAST_VIEWS,lokrum_ssc) \
	START_DB=$(RELEASE_ROOT)/lokrum_ssc/7_final.odb \
	$(PNR) -log $(lokrum_ssc_DIR)/$(ECO_STAGE).log flow/lokrum_ssc/metal_eco.tcl < /dev/null \
	    || { rm -f $@; exit 1; }

lokrum_ssc-eco: $(lokrum_ssc_DIR)/$(ECO_STAGE).odb
.PHONY: lokrum_ssc-eco
endif

# The partition's netlist is release 1.5's.
$(ECO_ROOT)/synth/ssc_chan.v: $(SYNTH_DIR)/ssc_chan.v
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Release 1.5's layouts first, then the ECO's synthesis and stage.
.PHONY: eco-synth eco-layout
eco-synth: eco-source $(ECO_ROOT)/synth/ssc_chan.v
	$(ECO_MAKE) $(ECO_ROOT)/synth/lokrum_ssc.v

ECO_LAYOUT_GOALS := $(ECO_ROOT)/lokrum_ssc/final.def $(ECO_ROOT)/lokrum_ssc/final.gds

eco-layout: ssc_chan-final ssc_chan-views lokrum_ssc-final eco-synth
	$(ECO_MAKE) $(ECO_LAYOUT_GOALS)

# Any other target on the ECO's layouts: make eco-run ECO_GOALS="check-flat-final"
ECO_GOALS ?=
.PHONY: eco-run eco-handoff
eco-run:
	$(ECO_MAKE) $(ECO_GOALS)

# Hand-off views of release 1.6, from the ECO's top and release 1.5's
# partition, under build/eco/handoff
eco-handoff:
	$(ECO_MAKE) handoff

# Picture of the change: the used spares ringed and the rerouted wires in
# green, drawn at 1.5 pixels a micron and cut to the mode trackers' area
ECO_USED_SPARES = $(shell sed -n '/^set eco_spares_used {/,/^}/p' flow/eco/settings.tcl | grep -v '[{}]')
ECO_PICTURE_CROP := 960x720+3120+390

$(ECO_ROOT)/lokrum_ssc/eco_change.png: $(ECO_ROOT)/lokrum_ssc/final.def flow/eco_picture.py flow/eco/settings.tcl
	python3 flow/eco_picture.py --def $< --lef $(CELL_LEF) $(SRAM_LEF) $(ssc_chan_VIEWS)/ssc_chan.lef \
	    --blocks $(notdir $(basename $(SRAM_LEF))) ssc_chan --width 7920 \
	    --used $(ECO_USED_SPARES) --nets $(ECO_ROOT)/lokrum_ssc/eco_nets.txt --out $@.full.png
	convert $@.full.png -crop $(ECO_PICTURE_CROP) +repage $@

doc/pictures/lokrum_ssc_eco_change.png: $(ECO_ROOT)/lokrum_ssc/eco_change.png
	convert $< -colors 64 $@
