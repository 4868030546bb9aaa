# ============================================================================
# eco.mk : release 1.3 ECO on release 1.2's layouts
# ============================================================================

# Release 1.2's RTL, testbench and scripts build its layouts under build/.
# The ECO applies its patches to a copy of the sources, synthesizes the
# patched RTL as its reference netlist and edits the routed databases. Every
# ECO target after the copy runs in a second make whose layout root is
# ECO_ROOT, so the views, hand-off and own checks of release 1.2 serve it
# unchanged.
RELEASE_ROOT := build
ECO_ROOT     := $(RELEASE_ROOT)/eco
ECO_SOURCE   := $(ECO_ROOT)/source
ECO_PATCHES  := eco/rtl.patch eco/test.patch
ECO_TREES    := rtl tb model tests
ECO_STAGE    := 8_eco

# Cases of the top's bench that read the ID, written again from the patched
# model
ECO_CASES    := apb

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
	@$(PYTHON) $(ECO_SOURCE)/tests/cases/gen_top.py $(ECO_CASES)
	@touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# ----------------------------------------------------------------------------
# Second make on the ECO's layout root
# ----------------------------------------------------------------------------

ECO_MAKE = $(MAKE) --no-print-directory -f Makefile \
    LAYOUT_ROOT=$(ECO_ROOT) SYNTH_DIR=$(ECO_ROOT)/synth SIM_DIR=$(ECO_ROOT)/sim \
    EQUIV_DIR=$(ECO_ROOT)/equiv CHECKS_DIR=$(ECO_ROOT)/checks HANDOFF=$(ECO_ROOT)/handoff \
    FINAL_STAGE=$(ECO_STAGE) SCAN_STAGE=final \
    DESIGN_ssc_chan=designs/ssc_chan_eco.json DESIGN_lokrum_ssc=designs/lokrum_ssc_eco.json \
    IR_SUM_TOP_RUN=$(SIGNOFF_DIR)/lokrum_ssc_eco IR_SUM_BLOCK_RUN=$(SIGNOFF_DIR)/ssc_chan_eco \
    EQUIV_CONSTANTS='{scan_en: 0}'

# The ECO's own stage on release 1.2's final database of the level. The
# start's placement and power grid stand in for the ECO's in the checks that
# read them, since the ECO keeps both.
ECO_START_FILES := 2_pdn.def 3_place.def 3_place.log

define eco_stage
$($(1)_DIR)/$(ECO_STAGE).sums: STAMP_INPUTS = flow/$(1)/functional_eco.tcl flow/eco/test_enable.tcl \
    $(2) flow/$(1)/settings.tcl $(COMMON_SCRIPTS) $(KIT_VIEWS) $(CELL_LIB_FAST) \
    $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS) $($(1)_MACRO_LIBS_FAST) $($(1)_SDC) \
    $(RELEASE_ROOT)/$(1)/7_final.odb $($(1)_NETLIST)
$($(1)_DIR)/$(ECO_STAGE).sums: | $(RELEASE_ROOT)/$(1)/7_final.odb $($(1)_NETLIST) \
    $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS) $($(1)_MACRO_LIBS_FAST)

$($(1)_DIR)/$(ECO_STAGE).odb: $($(1)_DIR)/$(ECO_STAGE).sums
	@for file in $(ECO_START_FILES); do \
	     test -s $(RELEASE_ROOT)/$(1)/$$$$file || { echo "eco: $(RELEASE_ROOT)/$(1)/$$$$file is missing"; exit 1; }; \
	     ln -sfn $$$$(realpath --relative-to=$($(1)_DIR) $(RELEASE_ROOT)/$(1)/$$$$file) $($(1)_DIR)/$$$$file; \
	 done
	LAYOUT_DIR=$($(1)_DIR) LEVEL_DIR=flow/$(1) SDC=$($(1)_SDC) \
	MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" $(call FAST_VIEWS,$(1)) \
	START_DB=$(RELEASE_ROOT)/$(1)/7_final.odb ECO_NETLIST=$($(1)_NETLIST) \
	$(PNR) -log $($(1)_DIR)/$(ECO_STAGE).log flow/$(1)/functional_eco.tcl < /dev/null \
	    || { rm -f $$@; exit 1; }

$(1)-eco: $($(1)_DIR)/$(ECO_STAGE).odb
.PHONY: $(1)-eco
endef

ifeq ($(FINAL_STAGE),$(ECO_STAGE))
$(eval $(call eco_stage,ssc_chan,))
$(eval $(call eco_stage,lokrum_ssc,flow/lokrum_ssc/eco_cone.py $(EXTRACT_SCRIPTS)))
endif

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Release 1.2's layouts first, then the ECO's synthesis, partition and top.
.PHONY: eco-synth eco-layout
eco-synth: eco-source
	$(ECO_MAKE) $(ECO_ROOT)/synth/ssc_chan.v $(ECO_ROOT)/synth/lokrum_ssc.v

# The phony targets LEVEL-final name release 1.2's last stage, so the second
# make is given the files.
ECO_LAYOUT_GOALS := $(foreach level,ssc_chan lokrum_ssc,$(ECO_ROOT)/$(level)/final.def $(ECO_ROOT)/$(level)/final.gds) \
                    ssc_chan-views lokrum_ssc-views

eco-layout: ssc_chan-final ssc_chan-views lokrum_ssc-final eco-synth
	$(ECO_MAKE) $(ECO_LAYOUT_GOALS)

# Checks of the ECO's layouts that CI runs: the layout netlists proved
# against the patched RTL, scan shift and capture
.PHONY: eco-checks
eco-checks:
	$(ECO_MAKE) equiv-layout check-scan check-capture

# The top's frozen table lists the cells that the ECO removed, as the stage
# wrote them. It is committed with the layout, and remade only here.
ECO_FROZEN := signoff/lokrum_ssc_eco.frozen.toml

.PHONY: eco-frozen
eco-frozen:
	@test -s $(ECO_ROOT)/lokrum_ssc/$(ECO_STAGE).removed.txt \
	    || { echo "eco: $(ECO_ROOT)/lokrum_ssc/$(ECO_STAGE).removed.txt is missing"; exit 1; }
	@{ echo "# ============================================================================"; \
	   echo "# lokrum_ssc_eco.frozen.toml : release 1.2's top layout kept by the ECO"; \
	   echo "# ============================================================================"; \
	   echo "# Generated by make eco-frozen from the ECO stage's list of removed cells. Do not edit."; \
	   echo; \
	   echo "[frozen]"; \
	   echo 'start = "$(RELEASE_ROOT)/lokrum_ssc/final.def"'; \
	   echo 'keep = ["placement", "ports", "pins", "outline", "clock_tree"]'; \
	   echo "except = ["; \
	   sed 's/.*/    "&",/' $(ECO_ROOT)/lokrum_ssc/$(ECO_STAGE).removed.txt; \
	   echo "]"; \
	   echo 'reason = "cells of the old input cones of the read-data bits 0 and 1, which drive nothing once the new cones are in"'; \
	 } > $(ECO_FROZEN)
	@echo "eco: $(ECO_FROZEN) lists $$(wc -l < $(ECO_ROOT)/lokrum_ssc/$(ECO_STAGE).removed.txt) removed cells"

# Any other target on the ECO's layouts: make eco-run ECO_GOALS="check-flat-final"
ECO_GOALS ?=
.PHONY: eco-run
eco-run:
	$(ECO_MAKE) $(ECO_GOALS)

# Hand-off views of release 1.3, from the ECO's layouts, under build/eco/handoff
.PHONY: eco-handoff
eco-handoff:
	$(ECO_MAKE) handoff
