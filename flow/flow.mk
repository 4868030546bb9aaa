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
CELL_GDS        ?= $(KIT_REFS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
CELL_CDL        ?= $(KIT_REFS)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
CELL_LIB        ?= $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP    ?= $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST   ?= $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LEF        ?= $(KIT_REFS)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
SRAM_GDS        ?= $(KIT_REFS)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
SRAM_LIB        ?= $(KIT_REFS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_LIB_TYP    ?= $(KIT_REFS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SRAM_LIB_FAST   ?= $(KIT_REFS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
RC_SETTINGS     ?= $(KIT_DIR)/platform/setRC.tcl
RC_RULES        ?= $(KIT_DIR)/platform/rcx_patterns.rules
LAYER_MAP       ?= $(KIT_DIR)/platform/sg13g2.map
export TECH_LEF CELL_LEF CELL_LIB RC_SETTINGS RC_RULES

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

LAYOUT_ROOT         ?= build
CHAN_LAYOUT_ROOT    ?= $(LAYOUT_ROOT)
PICTURE_TOOL        ?= openroad
KLAYOUT             ?= klayout

ssc_chan_NETLIST    ?= build/synth/ssc_chan.v
ssc_chan_SDC        ?= constraints/ssc_chan_func.sdc
ssc_chan_DIR        := $(CHAN_LAYOUT_ROOT)/ssc_chan
ssc_chan_VIEWS      := $(ssc_chan_DIR)/views
ssc_chan_MACRO_LEFS := $(SRAM_LEF)
ssc_chan_MACRO_LIBS := $(SRAM_LIB)
ssc_chan_MACRO_LIBS_FAST := $(SRAM_LIB_FAST)
ssc_chan_MACRO_GDS  := $(SRAM_GDS)

# The top places the partition from the views of its routed layout.
lokrum_ssc_NETLIST  ?= build/synth/lokrum_ssc.v
lokrum_ssc_SDC      ?= constraints/lokrum_ssc_func.sdc
lokrum_ssc_DIR      := $(LAYOUT_ROOT)/lokrum_ssc
lokrum_ssc_MACRO_LEFS := $(SRAM_LEF) $(ssc_chan_VIEWS)/ssc_chan.lef
lokrum_ssc_MACRO_LIBS := $(SRAM_LIB) $(ssc_chan_VIEWS)/ssc_chan_slow.lib
lokrum_ssc_MACRO_LIBS_FAST := $(SRAM_LIB_FAST) $(ssc_chan_VIEWS)/ssc_chan_fast.lib
lokrum_ssc_MACRO_GDS  := $(SRAM_GDS) $(ssc_chan_VIEWS)/ssc_chan.gds

COMMON_SCRIPTS  := $(wildcard flow/common/*.tcl)
KIT_VIEWS        = $(TECH_LEF) $(CELL_LEF) $(CELL_LIB) $(RC_SETTINGS) $(RC_RULES)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Prerequisites may name a level's own variables ($$*).
.SECONDEXPANSION:

# A stage is redone when the sums of its inputs change, not their times: each
# stamp is rewritten only when the sums differ, and the stage depends on its
# stamp alone, its inputs being only ordered before it. A stage that fails
# loses its database, so that it runs again, and keeps its DEF and reports.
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
FAST_VIEWS = CELL_LIB_FAST=$(CELL_LIB_FAST) MACRO_LIBS_FAST="$($(1)_MACRO_LIBS_FAST)"

# The top's routed stages time their wires on the open extractor's
# parasitics, which sign-off also uses.
EXTRACTOR       ?= openroad
EXTRACT_SCRIPTS := flow/lokrum_ssc/parasitics.tcl flow/lokrum_ssc/extract.tcl
export EXTRACTOR

# Options that only the layout tool knows, such as the bound on the skew of
# the clock tree, come with the tool settings.
export CTS_OPTIONS

# $(call stage,LEVEL,NUMBER_NAME,SCRIPT,PREVIOUS,EXTRA_INPUTS,CORNERS)
# SCRIPT is flow/LEVEL/SCRIPT.tcl, or flow/common/SCRIPT.tcl where the level
# has none of its own.
stage_script = $(or $(wildcard flow/$(1)/$(2).tcl),flow/common/$(2).tcl)

define stage
$($(1)_DIR)/$(2).sums: STAMP_INPUTS = $(call stage_script,$(1),$(3)) flow/$(1)/settings.tcl \
    $(wildcard flow/$(1)/scan.tcl) $(COMMON_SCRIPTS) $(KIT_VIEWS) \
    $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS) $($(1)_SDC) $(4:%=$($(1)_DIR)/%.odb) $(5) \
    $(if $(6),$(CELL_LIB_FAST) $($(1)_MACRO_LIBS_FAST))
$($(1)_DIR)/$(2).sums: STAMP_WORDS = $(if $(filter cts,$(3)),$(CTS_OPTIONS))
$($(1)_DIR)/$(2).sums: | $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS) $(4:%=$($(1)_DIR)/%.odb) $(5) \
    $(if $(6),$($(1)_MACRO_LIBS_FAST))

$($(1)_DIR)/$(2).odb: $($(1)_DIR)/$(2).sums
	LAYOUT_DIR=$($(1)_DIR) LEVEL_DIR=flow/$(1) NETLIST=$($(1)_NETLIST) SDC=$($(1)_SDC) \
	MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" \
	$(if $(4),FROM_STAGE=$(4)) $(if $(6),$(call FAST_VIEWS,$(1))) \
	$(PNR) -log $($(1)_DIR)/$(2).log $(call stage_script,$(1),$(3)) < /dev/null \
	    || { rm -f $$@; exit 1; }

$($(1)_DIR)/$(2).def: $($(1)_DIR)/$(2).odb

$(1)-$(3): $($(1)_DIR)/$(2).odb
.PHONY: $(1)-$(3)
endef

$(eval $(call stage,ssc_chan,1_floorplan,floorplan,,$(ssc_chan_NETLIST)))
$(eval $(call stage,ssc_chan,2_pdn,pdn,1_floorplan))
$(eval $(call stage,ssc_chan,3_place,place,2_pdn))
$(eval $(call stage,ssc_chan,4_cts,cts,3_place,,fast))
$(eval $(call stage,ssc_chan,5_route,route,4_cts,,fast))
$(eval $(call stage,ssc_chan,6_detail,detail,5_route,,fast))
$(eval $(call stage,ssc_chan,7_final,final,6_detail,,fast))

$(eval $(call stage,lokrum_ssc,1_floorplan,floorplan,,$(lokrum_ssc_NETLIST) flow/lokrum_ssc/channel_logic.py))
$(eval $(call stage,lokrum_ssc,2_pdn,pdn,1_floorplan))
$(eval $(call stage,lokrum_ssc,3_place,place,2_pdn))
$(eval $(call stage,lokrum_ssc,4_cts,cts,3_place,,fast))
$(eval $(call stage,lokrum_ssc,5_route,route,4_cts,,fast))
$(eval $(call stage,lokrum_ssc,6_detail,detail,5_route,,fast))
$(eval $(call stage,lokrum_ssc,6_1_eco,eco,6_detail,$(EXTRACT_SCRIPTS),fast))
$(eval $(call stage,lokrum_ssc,7_final,final,6_1_eco,$(EXTRACT_SCRIPTS),fast))

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

# The last stage writes final.odb and final.def beside its own database. An
# ECO names its own stage as the last of its level.
FINAL_STAGE_ssc_chan   ?= 7_final
FINAL_STAGE_lokrum_ssc ?= 7_final

$(LAYOUT_ROOT)/%/final.def: $(LAYOUT_ROOT)/%/$$(FINAL_STAGE_$$*).odb
	@test -f $@

# The GDS merges the cells' and macros' layouts into the routed DEF.
$(LAYOUT_ROOT)/%/final.gds: $(LAYOUT_ROOT)/%/final.def flow/merge_gds.py $(CELL_GDS) $(SRAM_GDS) \
                            $$($$*_MACRO_GDS)
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def=$< -rd out=$@ -rd map=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $($*_MACRO_LEFS)" \
	    -rd gds="$(CELL_GDS) $($*_MACRO_GDS)" -rd prefix=$* > $(@D)/final_gds.log 2>&1 \
	    || { tail -n 20 $(@D)/final_gds.log; exit 1; }

$(foreach level,ssc_chan lokrum_ssc,$(eval $(level)-final: $(LAYOUT_ROOT)/$(level)/final.def $(LAYOUT_ROOT)/$(level)/final.gds))
.PHONY: ssc_chan-final lokrum_ssc-final

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# Abstract, netlist and layout once; each corner's timing model and
# parasitics in a session of its own, with that corner's views alone loaded.
VIEW_CORNERS := slow typ fast
VIEW_LIBS_slow := $(CELL_LIB) $(SRAM_LIB)
VIEW_LIBS_typ  := $(CELL_LIB_TYP) $(SRAM_LIB_TYP)
VIEW_LIBS_fast := $(CELL_LIB_FAST) $(SRAM_LIB_FAST)

$(ssc_chan_VIEWS)/ssc_chan.lef: $(ssc_chan_DIR)/$(FINAL_STAGE_ssc_chan).odb flow/ssc_chan/abstract.tcl $(COMMON_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ssc_chan_DIR) VIEWS_DIR=$(@D) FROM_STAGE=$(FINAL_STAGE_ssc_chan) \
	MACRO_LEFS="$(ssc_chan_MACRO_LEFS)" MACRO_LIBS="$(ssc_chan_MACRO_LIBS)" \
	$(PNR) -log $(@D)/abstract.log flow/ssc_chan/abstract.tcl < /dev/null

$(ssc_chan_VIEWS)/ssc_chan.v: $(ssc_chan_VIEWS)/ssc_chan.lef
	@test -f $@

$(ssc_chan_VIEWS)/ssc_chan_%.lib: $(ssc_chan_DIR)/$(FINAL_STAGE_ssc_chan).odb flow/ssc_chan/timing_view.tcl \
                                  $(COMMON_SCRIPTS) $(ssc_chan_SDC)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ssc_chan_DIR) VIEWS_DIR=$(@D) FROM_STAGE=$(FINAL_STAGE_ssc_chan) SDC=$(ssc_chan_SDC) \
	MACRO_LEFS="$(ssc_chan_MACRO_LEFS)" \
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	$(PNR) -log $(@D)/timing_$*.log flow/ssc_chan/timing_view.tcl < /dev/null

$(ssc_chan_VIEWS)/ssc_chan_%.spef: $(ssc_chan_VIEWS)/ssc_chan_%.lib
	@test -f $@

$(ssc_chan_VIEWS)/ssc_chan.gds: $(ssc_chan_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

SSC_CHAN_VIEWS := $(addprefix $(ssc_chan_VIEWS)/,ssc_chan.lef ssc_chan.v ssc_chan.gds \
                  $(foreach corner,$(VIEW_CORNERS),ssc_chan_$(corner).lib ssc_chan_$(corner).spef))
ssc_chan-views: $(SSC_CHAN_VIEWS)
.PHONY: ssc_chan-views

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------

# build/LEVEL/STAGE.png from build/LEVEL/N_STAGE.def
$(LAYOUT_ROOT)/%.png: $$(wildcard $$(dir $$@)[0-9]_$$(notdir $$*).def) flow/picture.tcl
	@test -n "$<" || { echo "no DEF for $@"; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ \
	LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(if $(findstring lokrum_ssc,$@),$(ssc_chan_VIEWS)/ssc_chan.lef)" \
	$(PICTURE_TOOL) -exit -no_init flow/picture.tcl

# build/LEVEL/eco_cells.png: the macros, spare modules (red), revision
# cells (yellow) and decoupling cells (blue) of the final layout alone
$(LAYOUT_ROOT)/%/eco_cells.png: $(LAYOUT_ROOT)/%/final.def flow/eco_picture.py
	python3 flow/eco_picture.py --def $< --lef $(CELL_LEF) $(SRAM_LEF) \
	    $(if $(findstring lokrum_ssc,$@),$(ssc_chan_VIEWS)/ssc_chan.lef) \
	    --blocks $(notdir $(basename $(SRAM_LEF))) ssc_chan --width 1600 --out $@

# Utilization is judged on the DEF that placement starts from, the rest on
# the placed one. The aspect and the plain channels are judged at the top.
FLOORPLAN_FAULTS            := orientation pin-side keep-out chain layer utilization grid
FLOORPLAN_FAULTS_lokrum_ssc := aspect channel
CHECK_LEFS                   = $(CELL_LEF) $(SRAM_LEF) $(ssc_chan_VIEWS)/ssc_chan.lef

check-floorplan-%: $$($$*_DIR)/3_place.def $$($$*_DIR)/2_pdn.def $(ssc_chan_VIEWS)/ssc_chan.lef
	python3 flow/check_floorplan.py --level $* --def $< --start-def $(word 2,$^) \
	    --settings flow/$*/settings.tcl --lef $(CHECK_LEFS) --pending signoff/pending

# Each fault spoils a copy of a DEF, and its rule must fail on it.
check-floorplan-faults-%: $$($$*_DIR)/3_place.def $$($$*_DIR)/2_pdn.def $(ssc_chan_VIEWS)/ssc_chan.lef
	mkdir -p $($*_DIR)/faults
	python3 flow/check_floorplan.py --level $* --def $< --start-def $(word 2,$^) \
	    --settings flow/$*/settings.tcl --lef $(CHECK_LEFS) \
	    --fault $(FLOORPLAN_FAULTS) $(FLOORPLAN_FAULTS_$*) --work $($*_DIR)/faults

# The same rules on the final layouts. These judge what is built and start
# no layout stage, so a missing DEF fails.
floorplan_final_need = @for file in $($*_DIR)/final.def $($*_DIR)/2_pdn.def $(ssc_chan_VIEWS)/ssc_chan.lef; do \
                           test -s $$file || { echo "check-floorplan: $$file is missing"; exit 1; }; done

check-floorplan-final-%:
	$(floorplan_final_need)
	python3 flow/check_floorplan.py --level $* --def $($*_DIR)/final.def --start-def $($*_DIR)/2_pdn.def \
	    --settings flow/$*/settings.tcl --lef $(CHECK_LEFS) --pending signoff/pending

check-floorplan-final-faults-%:
	$(floorplan_final_need)
	mkdir -p $($*_DIR)/faults/final
	python3 flow/check_floorplan.py --level $* --def $($*_DIR)/final.def --start-def $($*_DIR)/2_pdn.def \
	    --settings flow/$*/settings.tcl --lef $(CHECK_LEFS) \
	    --fault $(FLOORPLAN_FAULTS) $(FLOORPLAN_FAULTS_$*) --work $($*_DIR)/faults/final

.PHONY: check-floorplan-final check-floorplan-final-faults
check-floorplan-final: check-floorplan-final-ssc_chan check-floorplan-final-lokrum_ssc
check-floorplan-final-faults: check-floorplan-final-faults-ssc_chan check-floorplan-final-faults-lokrum_ssc

LAYOUT_GOALS ?= ssc_chan-final ssc_chan-views lokrum_ssc-final \
                check-floorplan-ssc_chan check-floorplan-faults-ssc_chan \
                check-floorplan-lokrum_ssc check-floorplan-faults-lokrum_ssc

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# As for the partition, with each partition instance timed on its own view
# of the same corner.
lokrum_ssc_VIEWS := $(lokrum_ssc_DIR)/views
TOP_VIEW_SCRIPTS := flow/lokrum_ssc/settings.tcl $(EXTRACT_SCRIPTS) $(COMMON_SCRIPTS)

$(lokrum_ssc_VIEWS)/lokrum_ssc.lef: $(lokrum_ssc_DIR)/$(FINAL_STAGE_lokrum_ssc).odb flow/lokrum_ssc/abstract.tcl \
                                    $(COMMON_SCRIPTS) $(lokrum_ssc_MACRO_LEFS)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(lokrum_ssc_DIR) VIEWS_DIR=$(@D) FROM_STAGE=$(FINAL_STAGE_lokrum_ssc) \
	MACRO_LEFS="$(lokrum_ssc_MACRO_LEFS)" MACRO_LIBS="$(lokrum_ssc_MACRO_LIBS)" \
	$(PNR) -log $(@D)/abstract.log flow/lokrum_ssc/abstract.tcl < /dev/null

$(lokrum_ssc_VIEWS)/lokrum_ssc.v: $(lokrum_ssc_VIEWS)/lokrum_ssc.lef
	@test -f $@

$(lokrum_ssc_VIEWS)/lokrum_ssc_%.lib: $(lokrum_ssc_DIR)/$(FINAL_STAGE_lokrum_ssc).odb $(lokrum_ssc_DIR)/final.def \
                                      flow/lokrum_ssc/timing_view.tcl $(TOP_VIEW_SCRIPTS) \
                                      $(lokrum_ssc_SDC) $(lokrum_ssc_MACRO_LEFS) \
                                      $(ssc_chan_VIEWS)/ssc_chan_%.lib
	@mkdir -p $(@D)
	LAYOUT_DIR=$(lokrum_ssc_DIR) VIEWS_DIR=$(@D) FROM_STAGE=$(FINAL_STAGE_lokrum_ssc) SDC=$(lokrum_ssc_SDC) \
	MACRO_LEFS="$(lokrum_ssc_MACRO_LEFS)" \
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*) $(ssc_chan_VIEWS)/ssc_chan_$*.lib" \
	$(PNR) -log $(@D)/timing_$*.log flow/lokrum_ssc/timing_view.tcl < /dev/null

$(lokrum_ssc_VIEWS)/lokrum_ssc_%.spef: $(lokrum_ssc_VIEWS)/lokrum_ssc_%.lib
	@test -f $@

$(lokrum_ssc_VIEWS)/lokrum_ssc.gds: $(lokrum_ssc_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

LOKRUM_SSC_VIEWS := $(addprefix $(lokrum_ssc_VIEWS)/,lokrum_ssc.lef lokrum_ssc.v lokrum_ssc.gds \
                    $(foreach corner,$(VIEW_CORNERS),lokrum_ssc_$(corner).lib lokrum_ssc_$(corner).spef))
lokrum_ssc-views: $(LOKRUM_SSC_VIEWS)
.PHONY: lokrum_ssc-views

# The layout tables of the integration datasheet, read from the final
# layouts and views of both levels. INTEGRATION_RUN names the run in each
# table and must be set to the run that made the layouts. The datasheet
# holds release 1.7's, which make check-integration-tables compares.
INTEGRATION_RUN    ?= the final layouts and views of commit 7d4fe3a (run record R21)
INTEGRATION_INPUTS := $(ssc_chan_DIR)/final.def $(lokrum_ssc_DIR)/final.def \
                      $(ssc_chan_VIEWS)/ssc_chan.lef $(lokrum_ssc_VIEWS)/lokrum_ssc.lef \
                      $(foreach corner,$(VIEW_CORNERS),$(ssc_chan_VIEWS)/ssc_chan_$(corner).lib \
                                                     $(lokrum_ssc_VIEWS)/lokrum_ssc_$(corner).lib)
INTEGRATION_TABLES  = python3 flow/integration_tables.py --root $(LAYOUT_ROOT) --run "$(INTEGRATION_RUN)"

$(LAYOUT_ROOT)/integration_tables.rst: $(INTEGRATION_INPUTS) flow/integration_tables.py
	$(INTEGRATION_TABLES) --out $@

integration-tables: $(LAYOUT_ROOT)/integration_tables.rst

check-integration-tables: $(INTEGRATION_INPUTS) flow/integration_tables.py
	$(INTEGRATION_TABLES) --check doc/integration.rst
	$(INTEGRATION_TABLES) --check doc/integration.rst --plant $(LAYOUT_ROOT)/faults

.PHONY: integration-tables check-integration-tables

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# Sign-off of each level includes its sources file, which is committed with
# the layout. The files are remade only here, from the final DEFs as built,
# and no layout stage is started, so a missing DEF fails.
FEED_POINT_DEFS := $(ssc_chan_DIR)/final.def $(lokrum_ssc_DIR)/final.def

.PHONY: feed-points
feed-points:
	@for file in $(FEED_POINT_DEFS); do \
	     test -s $$file || { echo "feed-points: $$file is missing"; exit 1; }; done
	python3 flow/feed_points.py --block-def $(ssc_chan_DIR)/final.def --top-def $(lokrum_ssc_DIR)/final.def \
	    --block-out signoff/ssc_chan.sources.toml --top-out signoff/lokrum_ssc.sources.toml

# ----------------------------------------------------------------------------
# Top pin places
# ----------------------------------------------------------------------------

# flow/lokrum_ssc/pins.tcl holds the top's pin places of release 1.4, written
# from that release's final DEF, which commit 4874ad9 builds. Run with
# PIN_SOURCE_DEF set to that DEF.
.PHONY: pin-positions
pin-positions:
	@test -n "$(PIN_SOURCE_DEF)" && test -s "$(PIN_SOURCE_DEF)" || { echo "pin-positions: set PIN_SOURCE_DEF"; exit 1; }
	python3 flow/pin_positions.py --def $(PIN_SOURCE_DEF) --out flow/lokrum_ssc/pins.tcl \
	    --source "release 1.4's final DEF of the top (commit 4874ad9, run record R18)"

# ----------------------------------------------------------------------------
# Decoupling capacitance
# ----------------------------------------------------------------------------

# Supply capacitance of the decap and fill cells at the three corners, from
# the cells' CDL and the kit's own models in $(PDK_ROOT), which the simulator
# loads through the kit's .spiceinit.
DECAP_DIR ?= build/decap

$(DECAP_DIR)/capacitance.txt: flow/decap_capacitance.py $(CELL_CDL) $(CELL_LEF)
	python3 flow/decap_capacitance.py --cdl $(CELL_CDL) --lef $(CELL_LEF) \
	    --work $(@D)/decks --out $@

.PHONY: decap-capacitance
decap-capacitance: $(DECAP_DIR)/capacitance.txt

# The decoupling budget reads a sign-off run's power per instance and typical
# parasitics, with the final layouts' input capacitance and decap cells.
DECAP_SIGNOFF ?= build/signoff
SRAM_ACCESS_NS ?= 3.83

$(DECAP_DIR)/budget.txt: flow/decap_budget.py $(CELL_LIB_TYP) \
                         $(foreach level,ssc_chan lokrum_ssc,$(LAYOUT_ROOT)/$(level)/final.def \
                             $(DECAP_SIGNOFF)/$(level)/power/instances.tsv \
                             $(DECAP_SIGNOFF)/$(level)/parasitics/typ_1p20V_25C.spef)
	@mkdir -p $(@D)
	python3 flow/decap_budget.py --macro-access-ns $(SRAM_ACCESS_NS) \
	    $(foreach level,ssc_chan:4 lokrum_ssc:1,--level $(word 1,$(subst :, ,$(level))) $(word 2,$(subst :, ,$(level))) \
	        $(DECAP_SIGNOFF)/$(word 1,$(subst :, ,$(level)))/power/instances.tsv \
	        $(DECAP_SIGNOFF)/$(word 1,$(subst :, ,$(level)))/parasitics/typ_1p20V_25C.spef \
	        $(LAYOUT_ROOT)/$(word 1,$(subst :, ,$(level)))/final.def $(CELL_LIB_TYP)) > $@.new
	mv $@.new $@
	cat $@

.PHONY: decap-budget
decap-budget: $(DECAP_DIR)/budget.txt
