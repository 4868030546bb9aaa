# ============================================================================
# Makefile : kit copy, synthesis, simulation and early sign-off
# ============================================================================

SHELL  := /bin/bash
PYTHON ?= python3

BUILD       := build
KIT_DIR     := $(BUILD)/kit
SYNTH_DIR   ?= $(BUILD)/synth
SIM_DIR     ?= $(BUILD)/sim
EQUIV_DIR   ?= $(BUILD)/equiv
SIGNOFF_DIR ?= $(BUILD)/signoff

.DEFAULT_GOAL := all
.SECONDARY:
.PHONY: all kit synth synth-chan synth-top sim sim-chan sim-top equiv equiv-chan equiv-top \
        check-withdrawn early early-chan early-top FORCE

comma := ,
space := $(eval) $(eval)

include tools/tools.mk

# Content stamps: $(call stamp,FILES,WORDS) rewrites $@ only when the content
# of the files or the words change, and a stage depends on its stamp alone.
stamp = @$(PYTHON) flow/stamp.py $@ $(foreach word,$(2),--words '$(word)') $(1)

# A list of design.json, with its patterns expanded; a name that matches
# nothing stays, so that its stage fails.
json_list = $(foreach name,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(1) $(2)),$(or $(wildcard $(name)),$(name)))

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# Run-time copy of the kit and the layout platform without the withdrawn
# two-port SRAM. Synthesis, layout and sign-off read this copy.
KIT_STAMP    := $(KIT_DIR)/kit.sha256
KIT_REFS     := $(KIT_DIR)/ihp-sg13g2/libs.ref
KIT_PLATFORM := $(KIT_DIR)/platform
KIT_CELLS    := $(KIT_REFS)/sg13g2_stdcell
KIT_SRAMS    := $(KIT_REFS)/sg13g2_sram

KIT_TECH_LEF      := $(KIT_CELLS)/lef/sg13g2_tech.lef
KIT_CELL_LEF      := $(KIT_CELLS)/lef/sg13g2_stdcell.lef
KIT_CELL_GDS      := $(KIT_CELLS)/gds/sg13g2_stdcell.gds
KIT_CELL_CDL      := $(KIT_CELLS)/cdl/sg13g2_stdcell.cdl
KIT_CELL_LIB_SLOW := $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CELL_LIB_TYP  := $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_CELL_LIB_FAST := $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

SRAM          := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LEF      := $(KIT_SRAMS)/lef/$(SRAM).lef
SRAM_GDS      := $(KIT_SRAMS)/gds/$(SRAM).gds
SRAM_LIB_SLOW := $(KIT_SRAMS)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_TYP  := $(KIT_SRAMS)/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_FAST := $(KIT_SRAMS)/lib/$(SRAM)_fast_1p32V_m55C.lib

kit: $(KIT_STAMP)

$(KIT_STAMP): FORCE
	@$(PYTHON) flow/make_kit.py $(KIT_DIR)

check-withdrawn: $(KIT_STAMP)
	@$(PYTHON) flow/check_withdrawn.py $(KIT_DIR) \
	    $(wildcard $(SYNTH_DIR)/*.v $(BUILD)/*/final.def $(BUILD)/*/final.gds)
	@$(PYTHON) tests/check_withdrawn_test.py

# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

DESIGN_ssc_chan     ?= designs/ssc_chan.json
RTL_ssc_chan        := $(call json_list,$(DESIGN_ssc_chan),files)
BLACKBOXES_ssc_chan :=
RESETS_ssc_chan     := rst_n
SDC_ssc_chan        := constraints/ssc_chan_func.sdc
LIBS_ssc_chan       := $(KIT_CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
LEFS_ssc_chan       := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF)
CLOCKS_ssc_chan     := clk

# The partition stays a black box at the top, with its ports from its RTL.
DESIGN_lokrum_ssc     ?= designs/lokrum_ssc.json
RTL_lokrum_ssc        := $(call json_list,$(DESIGN_lokrum_ssc),files)
BLACKBOXES_lokrum_ssc := ssc_chan
RESETS_lokrum_ssc     := rst_n presetn
SDC_lokrum_ssc        := constraints/lokrum_ssc_func.sdc
LIBS_lokrum_ssc       := $(KIT_CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
LEFS_lokrum_ssc       := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF)
CLOCKS_lokrum_ssc     := clk pclk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: synth-chan synth-top
synth-chan: $(SYNTH_DIR)/ssc_chan.v
synth-top: $(SYNTH_DIR)/lokrum_ssc.v

$(SYNTH_DIR)/%.stamp: $(KIT_STAMP) FORCE
	$(call stamp,$(KIT_STAMP) $(SYNTH_SCRIPTS) $(RTL_$*) $(SDC_$*),\
	    $(subst $(space),_,$(SYNTH_VERSION)) top=$* boxes=$(subst $(space),$(comma),$(BLACKBOXES_$*)) resets=$(subst $(space),$(comma),$(RESETS_$*)) \
	    $(LIBS_$*) $(LEFS_$*))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

sim: sim-chan sim-top
sim-chan: $(SIM_DIR)/ssc_chan.log
sim-top: $(SIM_DIR)/lokrum_ssc.log

BENCH_LIST_ssc_chan   := tb/ssc_chan.f
BENCH_TOP_ssc_chan    := ssc_chan_tb
BENCH_LIST_lokrum_ssc := tb/lokrum_ssc.f
BENCH_TOP_lokrum_ssc  := lokrum_ssc_tb

$(SIM_DIR)/%.stamp: $(KIT_STAMP) FORCE
	$(call stamp,--list $(BENCH_LIST_$*) $(filter-out %/__pycache__,$(wildcard tests/cases/* model/*.py)),\
	    $(subst $(space),_,$(SIM_VERSION)) top=$(BENCH_TOP_$*) $(SIM_PLUSARGS) seed=$(SIM_SEED))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

equiv: equiv-chan equiv-top
equiv-chan: $(EQUIV_DIR)/ssc_chan.pass
equiv-top: $(EQUIV_DIR)/lokrum_ssc.pass

$(EQUIV_DIR)/%.stamp: $(SYNTH_DIR)/%.v FORCE
	$(call stamp,$(SYNTH_DIR)/$*.v $(RTL_$*) tools/tools.mk,$(subst $(space),_,$(EQUIV_VERSION)))

# The last netlists of the layout: the partition's routed view, and the top's
# netlist written from the DEF of the last stage that its flow reached
.PHONY: equiv-release equiv-release-chan equiv-release-top
equiv-release: equiv-release-chan equiv-release-top
equiv-release-chan: $(EQUIV_RELEASE_DIR)/ssc_chan.pass
equiv-release-top: $(EQUIV_RELEASE_DIR)/lokrum_ssc.pass

.PHONY: equiv-layout equiv-layout-chan equiv-layout-top
equiv-layout: equiv-layout-chan equiv-layout-top
equiv-layout-chan: $(EQUIV_LAYOUT_DIR)/ssc_chan.pass
equiv-layout-top: $(EQUIV_LAYOUT_DIR)/lokrum_ssc.pass

LAYOUT_NETLIST_ssc_chan = $(ssc_chan_VIEWS)/ssc_chan.v
LAYOUT_DEF_lokrum_ssc   = $(lastword $(sort $(wildcard $(lokrum_ssc_DIR)/[1-9]_*.def)))

$(EQUIV_LAYOUT_DIR)/%.stamp: FORCE
	$(call need,$(or $(LAYOUT_DEF_$*),$(LAYOUT_NETLIST_$*)) $(SYNTH_DIR)/$*/stages)
	$(call stamp,$(LAYOUT_DEF_$*) $(LAYOUT_NETLIST_$*) $($*_MACRO_LEFS) $(RTL_$*) tools/tools.mk,\
	    $(subst $(space),_,$(EQUIV_VERSION)))

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

# Constraints and exceptions judged on the synthesized netlists
early: early-chan early-top
early-chan: $(SIGNOFF_DIR)/ssc_chan.early.done
early-top: $(SIGNOFF_DIR)/lokrum_ssc.early.done

# The top's run reads the partition's views once the layout has written them.
EARLY_INPUTS_lokrum_ssc = $(wildcard $(BUILD)/ssc_chan/views/*)
SIGNOFF_VERSION := $(shell signoff --version 2>&1 | head -1)

$(SIGNOFF_DIR)/%.early.stamp: $(SYNTH_DIR)/%.v FORCE
	$(call stamp,$(SYNTH_DIR)/$*.v signoff/$*.toml signoff/$*.limits.toml designs/$*.json \
	    $(wildcard constraints/$*_*.sdc signoff/pending) $(EARLY_INPUTS_$*),$(subst $(space),_,$(SIGNOFF_VERSION)))

$(SIGNOFF_DIR)/%.early.done: $(SIGNOFF_DIR)/%.early.stamp
	@signoff run signoff/$*.toml --early $(SYNTH_DIR)/$*.v --out $(SIGNOFF_DIR)/$*.early -j $(THREADS)
	@touch $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout starts from the synthesized netlists.
ssc_chan_NETLIST   := $(SYNTH_DIR)/ssc_chan.v
lokrum_ssc_NETLIST := $(SYNTH_DIR)/lokrum_ssc.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every bench run that design.json lists, in the simulator, with the models'
# unit tests and the withdrawn-macro check: the project's test command.
bench_runs = $(patsubst +test=%,%,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1)))
RUNS_ssc_chan   := $(call bench_runs,designs/ssc_chan.json)
RUNS_lokrum_ssc := $(call bench_runs,designs/lokrum_ssc.json)

.PHONY: check unit-tests bench-runs
check: unit-tests bench-runs check-withdrawn

unit-tests:
	@$(PYTHON) -m unittest tests.test_chan_model tests.test_top_model

bench-runs: $(foreach run,$(RUNS_ssc_chan),$(SIM_DIR)/ssc_chan/$(run).log) \
            $(foreach run,$(RUNS_lokrum_ssc),$(SIM_DIR)/lokrum_ssc/$(run).log)

# Whole sign-off: both levels' layouts to GDS, the sign-off command on each
# level, the partition first since the top's run reads its verdict, then the
# own checks on the final layouts. Every part runs, and the target fails if
# any part failed. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: kit synth
	@status=0; \
	 $(MAKE) --no-print-directory ssc_chan-final ssc_chan-views lokrum_ssc-final || status=1; \
	 signoff run signoff/ssc_chan.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	 signoff run signoff/lokrum_ssc.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	 $(MAKE) --no-print-directory check-xprop check-scan check-capture check-tm2 check-tm2-gds check-gating check-spares || status=1; \
	 $(MAKE) --no-print-directory check-capture-fault || status=1; \
	 $(MAKE) --no-print-directory -k check-flat-final check-floorplan-final check-ir-sum || status=1; \
	 $(MAKE) --no-print-directory handoff-sdc check-handoff-sdc || status=1; \
	 exit $$status

-include flow/flow.mk
include checks/checks.mk

all: kit synth sim equiv check-withdrawn early $(LAYOUT_GOALS)

# Hand-off views of both levels under build/handoff/LEVEL
HANDOFF ?= $(BUILD)/handoff
.PHONY: handoff handoff-chan handoff-top handoff-sdc
handoff: handoff-chan handoff-top

handoff-chan: ssc_chan-views $(HANDOFF)/ssc_chan/ssc_chan_func.sdc $(HANDOFF)/ssc_chan/ssc_chan_shift.sdc
	@mkdir -p $(HANDOFF)/ssc_chan
	cp $(ssc_chan_VIEWS)/ssc_chan.gds $(ssc_chan_VIEWS)/ssc_chan.lef $(ssc_chan_VIEWS)/ssc_chan.v \
	   $(ssc_chan_VIEWS)/ssc_chan_*.lib $(ssc_chan_VIEWS)/ssc_chan_*.spef $(HANDOFF)/ssc_chan/

handoff-top: $(lokrum_ssc_DIR)/final.def $(lokrum_ssc_DIR)/final.gds lokrum_ssc-views $(HANDOFF)/lokrum_ssc/lokrum_ssc_func.sdc \
             $(HANDOFF)/lokrum_ssc/lokrum_ssc_shift.sdc
	@mkdir -p $(HANDOFF)/lokrum_ssc
	cp $(LOKRUM_SSC_VIEWS) $(HANDOFF)/lokrum_ssc/
	cp $(lokrum_ssc_DIR)/final.def $(HANDOFF)/lokrum_ssc/lokrum_ssc.def

# Hand-off constraints: each mode's file from constraints/, read on the final
# layout with its parasitics at both corners and written out whole, so that
# it needs none of the sign-off installation.
HANDOFF_MODES      := func shift
HANDOFF_SDC_SCRIPT := flow/handoff_sdc.tcl

FINAL_SPEF_ssc_chan_slow   = $(ssc_chan_DIR)/$(FINAL_STAGE_ssc_chan).spef
FINAL_SPEF_ssc_chan_fast   = $(ssc_chan_DIR)/$(FINAL_STAGE_ssc_chan).spef
FINAL_SPEF_lokrum_ssc_slow = $(lokrum_ssc_DIR)/$(FINAL_STAGE_lokrum_ssc).slow.spef
FINAL_SPEF_lokrum_ssc_fast = $(lokrum_ssc_DIR)/$(FINAL_STAGE_lokrum_ssc).fast.spef

define handoff_sdc
$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc $($(1)_DIR)/$(FINAL_STAGE_$(1)).odb $(FINAL_SPEF_$(1)_slow) \
                            $(FINAL_SPEF_$(1)_fast) $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS) \
                            $($(1)_MACRO_LIBS_FAST) $(HANDOFF_SDC_SCRIPT)
	@mkdir -p $$(@D)
	LAYOUT_DIR=$($(1)_DIR) FROM_STAGE=$(FINAL_STAGE_$(1)) SDC=$$< HANDOFF_SDC=$$@ \
	MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" $(call FAST_VIEWS,$(1)) \
	SPEF_SLOW=$(FINAL_SPEF_$(1)_slow) SPEF_FAST=$(FINAL_SPEF_$(1)_fast) \
	$(PNR) -log $($(1)_DIR)/handoff_$$*.log $(HANDOFF_SDC_SCRIPT) < /dev/null
endef

$(foreach level,ssc_chan lokrum_ssc,$(eval $(call handoff_sdc,$(level))))

handoff-sdc: $(foreach level,ssc_chan lokrum_ssc,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc))

# Committed pictures: the flow's pictures of a stage, scaled down
doc/pictures/ssc_chan_%.png: $(LAYOUT_ROOT)/ssc_chan/%.png
	@mkdir -p $(@D)
	convert $< -resize 800x -colors 64 $@

doc/pictures/lokrum_ssc_%.png: $(LAYOUT_ROOT)/lokrum_ssc/%.png
	@mkdir -p $(@D)
	convert $< -resize 1600x -colors 64 $@

# The layout of both levels as far as the flow goes, with its checks
.PHONY: layout
layout: $(LAYOUT_GOALS)

FORCE:
