# ============================================================================
# flow.mk : layout stages of the partition and the top
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

KIT_DIR         ?= build/kit
KIT_REFS        ?= $(KIT_DIR)/ihp-sg13g2/libs.ref
TECH_LEF        ?= $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF        ?= $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB        ?= $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST   ?= $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LEF        ?= $(KIT_REFS)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
SRAM_LIB        ?= $(KIT_REFS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_LIB_FAST   ?= $(KIT_REFS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
RC_SETTINGS     ?= $(KIT_DIR)/platform/setRC.tcl
export TECH_LEF CELL_LEF CELL_LIB RC_SETTINGS

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

LAYOUT_ROOT         ?= build
PICTURE_TOOL        ?= openroad

ssc_chan_NETLIST    ?= build/synth/ssc_chan.v
ssc_chan_SDC        ?= constraints/ssc_chan_func.sdc
ssc_chan_DIR        := $(LAYOUT_ROOT)/ssc_chan
ssc_chan_MACRO_LEFS := $(SRAM_LEF)
ssc_chan_MACRO_LIBS := $(SRAM_LIB)

lokrum_ssc_NETLIST  ?= build/synth/lokrum_ssc.v
lokrum_ssc_SDC      ?= constraints/lokrum_ssc_func.sdc
lokrum_ssc_DIR      := $(LAYOUT_ROOT)/lokrum_ssc
lokrum_ssc_MACRO_LEFS := $(SRAM_LEF) $(ssc_chan_DIR)/ssc_chan.lef
lokrum_ssc_MACRO_LIBS := $(SRAM_LIB) $(ssc_chan_DIR)/ssc_chan_slow.lib

COMMON_SCRIPTS  := $(wildcard flow/common/*.tcl)
KIT_VIEWS        = $(TECH_LEF) $(CELL_LEF) $(CELL_LIB) $(RC_SETTINGS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the sums of its inputs change, not their times: each
# stamp is rewritten only when the sums differ, and the stage depends on its
# stamp alone, its inputs being only ordered before it.
.PHONY: FORCE
FORCE:

%.sums: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(STAMP_INPUTS) && echo '$(PNR_VERSION) $(STAMP_WORDS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Stages from the clock tree on also load the fast corner, for hold.
FAST_VIEWS = CELL_LIB_FAST=$(CELL_LIB_FAST) MACRO_LIBS_FAST="$(SRAM_LIB_FAST)"

# Options that only the layout tool knows, such as a bound on the skew of
# the clock tree, come with the tool settings.
CTS_OPTIONS ?=
export CTS_OPTIONS

# $(call stage,LEVEL,NUMBER_NAME,SCRIPT,PREVIOUS,EXTRA_INPUTS,CORNERS)
define stage
$($(1)_DIR)/$(2).sums: STAMP_INPUTS = flow/$(1)/$(3).tcl flow/$(1)/settings.tcl \
    $(wildcard flow/$(1)/scan.tcl) $(COMMON_SCRIPTS) $(KIT_VIEWS) \
    $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS) $($(1)_SDC) $(4:%=$($(1)_DIR)/%.odb) $(5) \
    $(if $(6),$(CELL_LIB_FAST) $(SRAM_LIB_FAST))
$($(1)_DIR)/$(2).sums: STAMP_WORDS = $(if $(filter cts,$(3)),$(CTS_OPTIONS))
$($(1)_DIR)/$(2).sums: | $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS) $(4:%=$($(1)_DIR)/%.odb) $(5)

$($(1)_DIR)/$(2).odb: $($(1)_DIR)/$(2).sums
	LAYOUT_DIR=$($(1)_DIR) NETLIST=$($(1)_NETLIST) SDC=$($(1)_SDC) \
	MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" \
	$(if $(4),FROM_STAGE=$(4)) $(if $(6),$(FAST_VIEWS)) \
	$(PNR) -log $($(1)_DIR)/$(2).log flow/$(1)/$(3).tcl < /dev/null

$($(1)_DIR)/$(2).def: $($(1)_DIR)/$(2).odb

$(1)-$(3): $($(1)_DIR)/$(2).odb
.PHONY: $(1)-$(3)
endef

$(eval $(call stage,ssc_chan,1_floorplan,floorplan,,$(ssc_chan_NETLIST)))
$(eval $(call stage,ssc_chan,2_pdn,pdn,1_floorplan))
$(eval $(call stage,ssc_chan,3_place,place,2_pdn))
$(eval $(call stage,ssc_chan,4_cts,cts,3_place,,fast))
$(eval $(call stage,ssc_chan,5_route,route,4_cts,,fast))

$(eval $(call stage,lokrum_ssc,1_floorplan,floorplan,,$(lokrum_ssc_NETLIST)))
$(eval $(call stage,lokrum_ssc,2_pdn,pdn,1_floorplan))
$(eval $(call stage,lokrum_ssc,3_place,place,2_pdn))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The top reads the partition as a block, from views of its placed layout
# until the routed one exists.
$(ssc_chan_DIR)/views.sums: STAMP_INPUTS = flow/ssc_chan/views.tcl $(COMMON_SCRIPTS) \
    $(KIT_VIEWS) $(ssc_chan_MACRO_LEFS) $(ssc_chan_MACRO_LIBS) $(ssc_chan_SDC) \
    $(ssc_chan_DIR)/3_place.odb
$(ssc_chan_DIR)/views.sums: | $(ssc_chan_DIR)/3_place.odb

$(ssc_chan_DIR)/ssc_chan.lef: $(ssc_chan_DIR)/views.sums
	LAYOUT_DIR=$(ssc_chan_DIR) SDC=$(ssc_chan_SDC) FROM_STAGE=3_place \
	MACRO_LEFS="$(ssc_chan_MACRO_LEFS)" MACRO_LIBS="$(ssc_chan_MACRO_LIBS)" \
	$(PNR) -log $(ssc_chan_DIR)/views.log flow/ssc_chan/views.tcl < /dev/null

$(ssc_chan_DIR)/ssc_chan_slow.lib: $(ssc_chan_DIR)/ssc_chan.lef

ssc_chan-views: $(ssc_chan_DIR)/ssc_chan.lef
.PHONY: ssc_chan-views

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------

# build/LEVEL/STAGE.png from build/LEVEL/N_STAGE.def
.SECONDEXPANSION:
$(LAYOUT_ROOT)/%.png: $$(wildcard $$(dir $$@)[0-9]_$$(notdir $$*).def) flow/picture.tcl
	@test -n "$<" || { echo "no DEF for $@"; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ \
	LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(if $(findstring lokrum_ssc,$@),$(ssc_chan_DIR)/ssc_chan.lef)" \
	$(PICTURE_TOOL) -exit -no_init flow/picture.tcl

FLOORPLAN_FAULTS := orientation pin-side keep-out chain layer utilization
CHECK_LEFS        = $(CELL_LEF) $(SRAM_LEF) $(ssc_chan_DIR)/ssc_chan.lef

check-floorplan-%: $$($$*_DIR)/3_place.def $(ssc_chan_DIR)/ssc_chan.lef
	python3 flow/check_floorplan.py --level $* --def $< --settings flow/$*/settings.tcl \
	    --lef $(CHECK_LEFS)

# Each fault spoils a copy of the placed DEF, and the check must fail on it.
check-floorplan-faults-%: $$($$*_DIR)/3_place.def $(ssc_chan_DIR)/ssc_chan.lef
	mkdir -p $($*_DIR)/faults
	for fault in $(FLOORPLAN_FAULTS); do \
	    python3 flow/check_floorplan.py --level $* --def $< --settings flow/$*/settings.tcl \
	        --lef $(CHECK_LEFS) --fault $$fault --work $($*_DIR)/faults || exit 1; \
	done

LAYOUT_GOALS ?= check-floorplan-ssc_chan check-floorplan-faults-ssc_chan \
                check-floorplan-lokrum_ssc check-floorplan-faults-lokrum_ssc
