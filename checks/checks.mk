# ============================================================================
# checks.mk : design checks that sign-off does not make
# ============================================================================

CHECKS_DIR    := $(BUILD)/checks
CHECK_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON))
MODEL_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS   := $(MODEL_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(MODEL_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS   := $(MODEL_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(MODEL_DIR)/sg13g2_sram/verilog/$(SRAM).v
GATE_MODEL    := tb/models/sg13g2_slgcp_1.sv
# Cells that the RTL places, but the clock gate, as a library for RTL runs
CELL_LIBRARY  := -v $(MODEL_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: check-xprop check-xprop-fault check-scan check-scan-fault \
        check-tm2 check-tm2-gds check-tm2-fault

# The checks judge the netlists and layouts already built, and fail where
# one is missing, so that no check starts synthesis or a layout stage.
need = @for file in $(1); do test -s $$file || { echo "checks: $$file is missing"; exit 1; }; done

# $(call file_list,LIST,WORDS): a file list for the simulator
file_list = @mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

# The simulator's command line comes from tools/tools.mk.
sim_ready = @$(if $(value SIM_CHECK),true,echo "checks: SIM_CHECK is not defined in tools/tools.mk"; exit 1)

# $(call simulate,LIST,TOP,LOG,WORD[,OPTIONS]): a shell command that passes
# when the simulator exits 0 and the bench prints WORD PASS and no WORD FAIL
simulate = { $(call SIM_CHECK,$(1),$(2)) $(5) > $(3) 2>&1; status=$$?; \
             grep -h "^$(4) " $(3) | sed 's/^/  /'; \
             if [ $$status -ne 0 ] || ! grep -q "$(4) PASS" $(3) || grep -q "$(4) FAIL" $(3); then \
                 echo "checks: $(2) failed (exit $$status), see $(3)"; false; \
             fi; }

# $(call expect_failure,RECIPE_LINE,WHAT): the check must fail on a fault
expect_failure = @if $(1); then echo "checks: FAULT MISSED: $(2) passed"; exit 1; \
                  else echo "checks: fault caught: $(2) failed as it must"; fi

# ----------------------------------------------------------------------------
# Reset from an unknown state
# ----------------------------------------------------------------------------

XPROP_DIR := $(CHECKS_DIR)/xprop

XPROP_chan_rtl  = +define+FUNCTIONAL $(SRAM_MODELS) $(GATE_MODEL) $(RTL_ssc_chan) checks/xprop/chan_reset_tb.sv
XPROP_chan_gate = +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(SYNTH_DIR)/ssc_chan.v checks/xprop/chan_reset_tb.sv
XPROP_top_rtl   = +define+FUNCTIONAL $(SRAM_MODELS) $(GATE_MODEL) $(CELL_LIBRARY) $(RTL_lokrum_ssc) \
                  checks/xprop/top_reset_tb.sv
XPROP_top_gate  = +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(SYNTH_DIR)/ssc_chan.v \
                  $(SYNTH_DIR)/lokrum_ssc.v checks/xprop/top_reset_tb.sv

# The gate-level runs use the kit's own clock-gate model, which the
# simulator builds. The partition's netlist stands in for it at the top.
XPROP_RUNS := chan_rtl chan_gate top_rtl top_gate

# $(call xprop_run,RUN,FOLDER): one run from the file list FOLDER/RUN.f
xprop_run = $(call simulate,$(2)/$(1).f,$(if $(findstring top,$(1)),top,chan)_reset_tb,$(2)/$(1).log,XPROP,\
                $(if $(findstring gate,$(1)),$(SIM_GATE_LEVEL)))

check-xprop:
	$(sim_ready)
	$(call need,$(SYNTH_DIR)/ssc_chan.v $(SYNTH_DIR)/lokrum_ssc.v)
	@mkdir -p $(XPROP_DIR)
	@failed=0; \
	 $(foreach run,$(XPROP_RUNS),echo "checks: reset from unknown, $(run)"; \
	     printf '%s\n' $(XPROP_$(run)) > $(XPROP_DIR)/$(run).f; \
	     $(call xprop_run,$(run),$(XPROP_DIR)) || failed=$$((failed + 1));) \
	 if [ $$failed -ne 0 ]; then echo "checks: reset check failed in $$failed of $(words $(XPROP_RUNS)) runs"; exit 1; fi

# The register behind sts_running loses its reset, once in a copy of the
# partition's netlist and once in a copy of its RTL. Each run must fail on
# that output.
XPROP_FAULTS := $(XPROP_DIR)/faults

check-xprop-fault:
	$(sim_ready)
	$(call need,$(SYNTH_DIR)/ssc_chan.v)
	@rm -rf $(XPROP_FAULTS)
	@mkdir -p $(XPROP_FAULTS)
	@$(PYTHON) checks/plant.py reset-netlist --netlist $(SYNTH_DIR)/ssc_chan.v --top ssc_chan \
	    --port sts_running --out $(XPROP_FAULTS)/ssc_chan.v
	$(call file_list,$(XPROP_FAULTS)/chan_gate.f,$(subst $(SYNTH_DIR)/ssc_chan.v,$(XPROP_FAULTS)/ssc_chan.v,$(XPROP_chan_gate)))
	$(call expect_failure,$(call xprop_run,chan_gate,$(XPROP_FAULTS)),reset check of the netlist without the reset of sts_running)
	@grep -q "XPROP sts_running unknown" $(XPROP_FAULTS)/chan_gate.log
	@$(PYTHON) checks/plant.py reset-rtl --rtl rtl/chan/sweep_sequencer.sv --register sts_running \
	    --out $(XPROP_FAULTS)/sweep_sequencer.sv
	$(call file_list,$(XPROP_FAULTS)/chan_rtl.f,$(subst rtl/chan/sweep_sequencer.sv,$(XPROP_FAULTS)/sweep_sequencer.sv,$(XPROP_chan_rtl)))
	$(call expect_failure,$(call xprop_run,chan_rtl,$(XPROP_FAULTS)),reset check of the RTL without the reset of sts_running)
	@grep -q "XPROP sts_running unknown" $(XPROP_FAULTS)/chan_rtl.log

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_DIR := $(CHECKS_DIR)/scan

SCAN_LEFS_ssc_chan   = $(TECH_LEF) $(CELL_LEF) $(ssc_chan_MACRO_LEFS)
SCAN_LEFS_lokrum_ssc = $(TECH_LEF) $(CELL_LEF) $(lokrum_ssc_MACRO_LEFS)
SCAN_NETLISTS_ssc_chan   = $(SCAN_DIR)/ssc_chan.v
SCAN_NETLISTS_lokrum_ssc = $(SCAN_DIR)/ssc_chan.v $(SCAN_DIR)/lokrum_ssc.v
SCAN_BENCH_ssc_chan   = chan_shift_tb
SCAN_BENCH_lokrum_ssc = top_shift_tb

# Stitched netlist of a level, written from its placed DEF, or from the DEF
# of the stage that SCAN_STAGE names
SCAN_STAGE ?= 3_place

$(SCAN_DIR)/%.v: FORCE
	$(call need,$($*_DIR)/$(SCAN_STAGE).def $(SCAN_LEFS_$*))
	@mkdir -p $(SCAN_DIR)
	@TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(filter-out $(TECH_LEF) $(CELL_LEF),$(SCAN_LEFS_$*))" \
	 DEF=$($*_DIR)/$(SCAN_STAGE).def NETLIST=$@ \
	 $(PNR) -log $(SCAN_DIR)/$*.write.log checks/scan/write_netlist.tcl < /dev/null > /dev/null 2>&1 \
	 || { tail -n 20 $(SCAN_DIR)/$*.write.log; exit 1; }

# Chains traced through the netlist, against the flow's record in the log
$(SCAN_DIR)/%/chains.svh: $(SCAN_DIR)/%.v
	@mkdir -p $(@D)
	@echo "checks: scan chains of $*"
	@$(PYTHON) checks/scan/chains.py --netlist $(SCAN_NETLISTS_$*) --top $* \
	    --record $($*_DIR)/3_place.log --json $(@D)/chains.json --include $@

$(SCAN_DIR)/lokrum_ssc/chains.svh: $(SCAN_DIR)/ssc_chan.v

# A level's chains: traced, then shifted. The top's run holds the stitched
# partitions, so chains 8 to 23 are shifted through them.
scan-%: $(SCAN_DIR)/ssc_chan.v $(SCAN_DIR)/%.v $(SCAN_DIR)/%/chains.svh
	$(sim_ready)
	$(call file_list,$(SCAN_DIR)/$*/shift.f,+define+FUNCTIONAL +incdir+$(SCAN_DIR)/$* $(CELL_MODELS) $(SRAM_MODELS) \
	    $(SCAN_NETLISTS_$*) checks/scan/scan_shifter.sv checks/scan/$(SCAN_BENCH_$*).sv)
	@echo "checks: scan shift of $*"
	@$(call simulate,$(SCAN_DIR)/$*/shift.f,$(SCAN_BENCH_$*),$(SCAN_DIR)/$*/shift.log,SCAN,$(SIM_GATE_LEVEL))

check-scan: scan-ssc_chan scan-lokrum_ssc

# Chain 1 of a copy of the partition's netlist is cut at its middle flop,
# whose scan input is tied low. Tracing and shifting must both fail.
SCAN_FAULTS := $(SCAN_DIR)/faults

check-scan-fault: $(SCAN_DIR)/ssc_chan/chains.svh
	$(sim_ready)
	@mkdir -p $(SCAN_FAULTS)
	@$(PYTHON) checks/plant.py scan-cut --netlist $(SCAN_DIR)/ssc_chan.v \
	    --chains $(SCAN_DIR)/ssc_chan/chains.json --chain 1 --out $(SCAN_FAULTS)/ssc_chan.v
	$(call expect_failure,$(PYTHON) checks/scan/chains.py --netlist $(SCAN_FAULTS)/ssc_chan.v --top ssc_chan \
	    --record $(ssc_chan_DIR)/3_place.log --json $(SCAN_FAULTS)/chains.json \
	    --include $(SCAN_FAULTS)/chains.svh > $(SCAN_FAULTS)/trace.log,chain trace of the cut netlist)
	@grep "BROKEN" $(SCAN_FAULTS)/trace.log
	$(call file_list,$(SCAN_FAULTS)/shift.f,+define+FUNCTIONAL +incdir+$(SCAN_FAULTS) $(CELL_MODELS) $(SRAM_MODELS) \
	    $(SCAN_FAULTS)/ssc_chan.v checks/scan/scan_shifter.sv checks/scan/chan_shift_tb.sv)
	$(call expect_failure,$(call simulate,$(SCAN_FAULTS)/shift.f,chan_shift_tb,$(SCAN_FAULTS)/shift.log,SCAN,\
	    $(SIM_GATE_LEVEL)),scan shift of the cut netlist)
	@grep -q "SCAN chain 1: .* wrong" $(SCAN_FAULTS)/shift.log

# Scan capture. Each level's chains are loaded with a random pattern and
# one edge of one clock is given with scan_en low. Every flop behind a clock
# gate must hold when the gate's condition is 0 and take its D when it is 1,
# on the final netlists. The top is loaded and captured once per clock.
CAPTURE_DIR                ?= $(CHECKS_DIR)/capture
CAPTURE_DEF_ssc_chan       ?= $(ssc_chan_DIR)/final.def
CAPTURE_DEF_lokrum_ssc     ?= $(lokrum_ssc_DIR)/final.def
CAPTURE_NETLIST_ssc_chan   ?= $(CAPTURE_DIR)/ssc_chan.v
CAPTURE_NETLIST_lokrum_ssc ?= $(CAPTURE_DIR)/lokrum_ssc.v
CAPTURE_BLOCK_NETLIST      ?= $(CAPTURE_NETLIST_ssc_chan)
CAPTURE_SEED               ?= 1
CAPTURE_CLOCKS_ssc_chan    := clk
CAPTURE_CLOCKS_lokrum_ssc  := clk pclk
CAPTURE_BENCH_ssc_chan     := chan_capture_tb
CAPTURE_BENCH_lokrum_ssc   := top_capture_tb

.PHONY: check-capture check-capture-fault capture-ssc_chan capture-lokrum_ssc

# $(call capture_write,LEVEL,DEF,NETLIST): a level's netlist from a DEF
capture_write = mkdir -p $(dir $(3)) && \
    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(filter-out $(TECH_LEF) $(CELL_LEF),$(SCAN_LEFS_$(1)))" \
    DEF=$(2) NETLIST=$(3) $(PNR) -log $(3:.v=.write.log) checks/scan/write_netlist.tcl < /dev/null > /dev/null 2>&1 \
    || { tail -n 20 $(3:.v=.write.log); exit 1; }

# $(call capture,LEVEL,FOLDER,NETLISTS): chains, gates and the gates'
# conditions traced, then the capture simulated, in FOLDER/LEVEL. The old
# logs go first, so that the fault targets never grep a previous run's.
capture = { mkdir -p $(2)/$(1) && rm -f $(2)/$(1)/gates.log $(2)/$(1)/capture.log && \
    { $(PYTHON) checks/scan/chains.py --netlist $(3) --top $(1) --json $(2)/$(1)/chains.json \
          --include $(2)/$(1)/chains.svh > $(2)/$(1)/chains.log || { cat $(2)/$(1)/chains.log; false; }; } && \
    { $(PYTHON) checks/scan/clock_gates.py --netlist $(3) --top $(1) --clocks $(CAPTURE_CLOCKS_$(1)) \
          --scope $(CAPTURE_BENCH_$(1)).u_dut --json $(2)/$(1)/gates.json --include $(2)/$(1)/gates.svh \
          > $(2)/$(1)/gates.log; status=$$?; cat $(2)/$(1)/gates.log; test $$status -eq 0; } && \
    printf '%s\n' +define+FUNCTIONAL +incdir+$(2)/$(1) $(CELL_MODELS) $(SRAM_MODELS) $(3) \
        checks/scan/scan_capture.sv checks/scan/$(CAPTURE_BENCH_$(1)).sv > $(2)/$(1)/capture.f && \
    $(call simulate,$(2)/$(1)/capture.f,$(CAPTURE_BENCH_$(1)),$(2)/$(1)/capture.log,CAPTURE,\
        $(SIM_GATE_LEVEL) +capture_seed=$(CAPTURE_SEED)); }

$(CAPTURE_DIR)/%.v: FORCE
	$(call need,$(CAPTURE_DEF_$*) $(SCAN_LEFS_$*))
	@$(call capture_write,$*,$(CAPTURE_DEF_$*),$@)

capture-ssc_chan: $(CAPTURE_NETLIST_ssc_chan)
capture-lokrum_ssc: $(CAPTURE_BLOCK_NETLIST) $(CAPTURE_NETLIST_lokrum_ssc)

capture-ssc_chan capture-lokrum_ssc: capture-%:
	$(sim_ready)
	@echo "checks: scan capture of $* ($(filter %.v,$^))"
	@$(call capture,$*,$(CAPTURE_DIR),$(filter %.v,$^))

check-capture: capture-ssc_chan capture-lokrum_ssc

# Copies of the final netlists whose clock gates take their test enable
# from test_mode, as release 1.2 did, must fail at both levels and on both
# clocks of the top, since the capture holds test_mode high and every gate
# then stays open. A copy of the partition netlist whose first gate takes
# its condition from bit 0 of an SRAM output must then fail the trace,
# before any simulation.
CAPTURE_FAULTS          := $(CAPTURE_DIR)/test_mode
CAPTURE_CONDITION_FAULT := $(CAPTURE_DIR)/condition

check-capture-fault: $(CAPTURE_NETLIST_ssc_chan) $(CAPTURE_NETLIST_lokrum_ssc)
	$(sim_ready)
	@$(foreach level,ssc_chan lokrum_ssc,\
	    $(PYTHON) checks/plant.py gates-test-mode --netlist $(CAPTURE_NETLIST_$(level)) --top $(level) \
	        --out $(CAPTURE_FAULTS)/$(level).v &&) true
	$(call expect_failure,$(call capture,ssc_chan,$(CAPTURE_FAULTS),$(CAPTURE_FAULTS)/ssc_chan.v),scan capture of a partition whose gates take test_mode)
	@grep -q "^CAPTURE ssc_chan clk: FAIL: .* neither held" $(CAPTURE_FAULTS)/ssc_chan/capture.log
	$(call expect_failure,$(call capture,lokrum_ssc,$(CAPTURE_FAULTS),$(CAPTURE_FAULTS)/ssc_chan.v \
	    $(CAPTURE_FAULTS)/lokrum_ssc.v),scan capture of a top whose gates take test_mode)
	@grep -q "^CAPTURE lokrum_ssc clk: FAIL: .* neither held" $(CAPTURE_FAULTS)/lokrum_ssc/capture.log
	@grep -q "^CAPTURE lokrum_ssc pclk: FAIL: .* neither held" $(CAPTURE_FAULTS)/lokrum_ssc/capture.log
	@$(PYTHON) checks/plant.py condition-macro --netlist $(CAPTURE_NETLIST_ssc_chan) --top ssc_chan \
	    --out $(CAPTURE_CONDITION_FAULT)/ssc_chan.v
	$(call expect_failure,$(call capture,ssc_chan,$(CAPTURE_CONDITION_FAULT),\
	    $(CAPTURE_CONDITION_FAULT)/ssc_chan.v),condition trace of a partition with an SRAM output in a condition)
	@grep -q "^capture: FAIL: .*: condition reads macro output .*A_DOUT\[0\]" $(CAPTURE_CONDITION_FAULT)/ssc_chan/gates.log
	@test ! -e $(CAPTURE_CONDITION_FAULT)/ssc_chan/capture.log

# ----------------------------------------------------------------------------
# TopMetal2 space beside wide lines
# ----------------------------------------------------------------------------

TM2_DIR       := $(CHECKS_DIR)/tm2
TM2_LAYER_MAP ?= $(or $(LAYER_MAP),$(KIT_PLATFORM)/sg13g2.map)
TM2_DEF       ?= $(lastword $(sort $(wildcard $(lokrum_ssc_DIR)/[2-9]_*.def)))
TM2_GDS       ?= $(lokrum_ssc_DIR)/final.gds

# $(call tm2,--def FILE or --gds FILE,NAME): the reader's messages go to a
# log, whose end is shown when the check writes no report.
tm2 = { rm -f $(TM2_DIR)/$(2).txt; \
        $(CHECK_PYTHON) checks/tm2/tm2_spacing.py $(1) --lef $(TECH_LEF) --map $(TM2_LAYER_MAP) \
            --report $(TM2_DIR)/$(2).txt > $(TM2_DIR)/$(2).log 2>&1; status=$$?; \
        if [ -s $(TM2_DIR)/$(2).txt ]; then head -n 24 $(TM2_DIR)/$(2).txt; \
        else tail -n 3 $(TM2_DIR)/$(2).log; fi; test $$status -eq 0; }

# The top's latest DEF from the power grid on
check-tm2:
	@mkdir -p $(TM2_DIR)
	@test -n "$(TM2_DEF)" || { echo "checks: no DEF of lokrum_ssc from the power grid on"; exit 1; }
	@$(call tm2,--def $(TM2_DEF),def)

check-tm2-gds:
	@mkdir -p $(TM2_DIR)
	@$(call tm2,--gds $(TM2_GDS),gds)

# Two 8 um lines over 60 um: 4 um apart must fail, 6 um apart must pass.
check-tm2-fault:
	@mkdir -p $(TM2_DIR)/faults
	@for space in 4 6; do \
	    $(PYTHON) checks/plant.py tm2-pair --space $$space --out $(TM2_DIR)/faults/pair$$space.def || exit 1; \
	    $(CHECK_PYTHON) checks/plant.py tm2-pair --space $$space --gds --out $(TM2_DIR)/faults/pair$$space.gds || exit 1; \
	done
	$(call expect_failure,$(call tm2,--def $(TM2_DIR)/faults/pair4.def,faults/pair4_def),TopMetal2 check of a DEF pair 4 um apart)
	$(call expect_failure,$(call tm2,--gds $(TM2_DIR)/faults/pair4.gds,faults/pair4_gds),TopMetal2 check of a GDS pair 4 um apart)
	@grep -q "VIOLATION space 4.000" $(TM2_DIR)/faults/pair4_def.txt
	@grep -q "VIOLATION space 4.000" $(TM2_DIR)/faults/pair4_gds.txt
	@$(call tm2,--def $(TM2_DIR)/faults/pair6.def,faults/pair6_def)
	@$(call tm2,--gds $(TM2_DIR)/faults/pair6.gds,faults/pair6_gds)
	@echo "checks: pairs 6 um apart passed as they must"

# ----------------------------------------------------------------------------
# Flat timing of the top
# ----------------------------------------------------------------------------

# The top with each partition's own netlist and parasitics in place of its
# timing view. Setup is judged at the slow corner and hold at the fast one,
# in both modes, over all paths, the sample ports and the dump crossing.
FLAT_DIR       ?= $(BUILD)/flat
FLAT_MODES     := func shift
FLAT_SDC_func  ?= constraints/lokrum_ssc_func.sdc
FLAT_SDC_shift ?= constraints/lokrum_ssc_shift.sdc

flat_views   = --pnr '$(PNR)' --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
               --macro-lefs $(SRAM_LEF) --libs-slow $(CELL_LIB) $(SRAM_LIB) \
               --libs-fast $(CELL_LIB_FAST) $(SRAM_LIB_FAST)
flat_options = --out $(FLAT_DIR) $(flat_views)

.PHONY: check-flat
check-flat:
	@mkdir -p $(FLAT_DIR)
	@$(PYTHON) checks/flat/flat.py inputs $(flat_options) \
	    --top-dir $(lokrum_ssc_DIR) --block-dir $(ssc_chan_DIR) --block-views $(ssc_chan_VIEWS) \
	    --rc-settings $(RC_SETTINGS) --rc-rules $(RC_RULES) \
	    --top-sdc $(lokrum_ssc_SDC) --block-sdc $(ssc_chan_SDC)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,\
	    $(PYTHON) checks/flat/flat.py time $(flat_options) --mode $(mode) --corner $(corner) \
	        --sdc $(FLAT_SDC_$(mode)) || exit 1;))
	@$(PYTHON) checks/flat/flat.py judge --out $(FLAT_DIR) --modes $(FLAT_MODES)

# ----------------------------------------------------------------------------
# Flat timing of the final layouts
# ----------------------------------------------------------------------------

# The top's final database with the partition's final netlist and parasitics
# at each instance, and the top's own extraction of each corner. Setup and
# hold are judged at both corners in both modes.
FLAT_FINAL_DIR       ?= $(CHECKS_DIR)/flat_final
FLAT_TOP_SPEF_slow   ?= $(lokrum_ssc_DIR)/$(FINAL_STAGE_lokrum_ssc).slow.spef
FLAT_TOP_SPEF_fast   ?= $(lokrum_ssc_DIR)/$(FINAL_STAGE_lokrum_ssc).fast.spef
FLAT_FAULT_LESS_NS   := 0.5

flat_final_inputs = $(PYTHON) checks/flat/flat.py inputs --final --out $(1) $(flat_views) \
    --top-dir $(lokrum_ssc_DIR) --block-dir $(ssc_chan_DIR) --block-views $(ssc_chan_VIEWS) \
    --top-spef-slow $(FLAT_TOP_SPEF_slow) --top-spef-fast $(FLAT_TOP_SPEF_fast) \
    --rc-settings $(RC_SETTINGS) --rc-rules $(RC_RULES) \
    --top-sdc $(lokrum_ssc_SDC) --block-sdc $(ssc_chan_SDC)

# $(call flat_final_time,FOLDER,MODE,SDC): both corners of one mode
flat_final_time = $(foreach corner,slow fast,$(PYTHON) checks/flat/flat.py time --out $(1) $(flat_views) \
    --mode $(2) --corner $(corner) --sdc $(3) &&) true

# The scan enable's change between shift and capture reaches every scan flop
# and every clock gate's test enable, which neither sign-off mode times since
# both hold scan_en. The capture mode is the shift constraints with scan_en
# free and given the scan inputs' budget against both clocks. Each clock's
# registers are timed from scan_en against their own clock only, since the
# tester changes it in step with the clock that it pulses.
FLAT_FINAL_MODES  := $(FLAT_MODES) capture
FLAT_SDC_capture  ?= $(FLAT_FINAL_DIR)/lokrum_ssc_capture.sdc
SCAN_ENABLE_DELAY := 10.0

$(FLAT_SDC_capture): $(FLAT_SDC_shift)
	@mkdir -p $(@D)
	@grep -q '^set_case_analysis 1 \[get_ports scan_en\]$$' $< || { echo "checks: no scan_en case in $<"; exit 1; }
	@{ echo "# generated by checks/checks.mk from $<: scan_en free"; \
	   sed '/^set_case_analysis 1 \[get_ports scan_en\]$$/d' $<; \
	   echo 'set_input_delay {*}$$core -max $(SCAN_ENABLE_DELAY) [get_ports scan_en]'; \
	   echo 'set_input_delay {*}$$core -min 0.0 [get_ports scan_en]'; \
	   echo 'set_input_delay {*}$$apb -max $(SCAN_ENABLE_DELAY) -add_delay [get_ports scan_en]'; \
	   echo 'set_input_delay {*}$$apb -min 0.0 -add_delay [get_ports scan_en]'; \
	   echo 'set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]'; \
	   echo 'set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]'; } > $@

.PHONY: check-flat-final check-flat-final-fault
check-flat-final: $(FLAT_SDC_capture)
	@mkdir -p $(FLAT_FINAL_DIR)
	@$(call flat_final_inputs,$(FLAT_FINAL_DIR))
	@$(foreach mode,$(FLAT_FINAL_MODES),$(call flat_final_time,$(FLAT_FINAL_DIR),$(mode),$(FLAT_SDC_$(mode))) || exit 1;)
	@$(PYTHON) checks/flat/flat.py judge --final --out $(FLAT_FINAL_DIR) --modes $(FLAT_FINAL_MODES) \
	    --pending signoff/pending

# The functional constraints with clk 0.5 ns faster, on the inputs of the
# last run and with no pending list, must fail setup at the slow corner.
FLAT_FAULTS := $(FLAT_FINAL_DIR)/faults

check-flat-final-fault:
	@test -s $(FLAT_FINAL_DIR)/inputs/manifest.txt || { echo "checks: run check-flat-final first"; exit 1; }
	@rm -rf $(FLAT_FAULTS)
	@mkdir -p $(FLAT_FAULTS)
	@ln -s ../inputs $(FLAT_FAULTS)/inputs
	@$(PYTHON) checks/plant.py clock-period --sdc $(FLAT_SDC_func) --clock clk --less $(FLAT_FAULT_LESS_NS) \
	    --out $(FLAT_FAULTS)/lokrum_ssc_func.sdc
	@$(call flat_final_time,$(FLAT_FAULTS),func,$(FLAT_FAULTS)/lokrum_ssc_func.sdc)
	$(call expect_failure,$(PYTHON) checks/flat/flat.py judge --final --out $(FLAT_FAULTS) --modes func \
	    > $(FLAT_FAULTS)/judge.log,flat timing with clk $(FLAT_FAULT_LESS_NS) ns faster)
	@grep -E "^func +slow +setup +-[0-9.]+ +FAIL" $(FLAT_FAULTS)/judge.log

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

# Each hand-off SDC must read on its own and time the final layout as the
# mode's file in constraints/ does. Both are read in sessions of their own on
# the final database and parasitics at both corners, and the worst setup and
# hold slack, overall and at every port, must agree to 1 ps. The hand-off
# files are written by make handoff-sdc, which the check does not start.
HANDOFF_CHECK_DIR := $(CHECKS_DIR)/handoff
HANDOFF_LEVELS    := ssc_chan lokrum_ssc

# $(call handoff_check,LEVEL,MODE,HANDOFF_SDC,FOLDER): one level and mode
handoff_check = $(PYTHON) checks/handoff/handoff_sdc.py --level $(1) --mode $(2) \
    --source constraints/$(1)_$(2).sdc --handoff $(3) --out $(4) --pnr '$(PNR)' \
    --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --macro-lefs $($(1)_MACRO_LEFS) \
    --libs-slow $(CELL_LIB) $($(1)_MACRO_LIBS) --libs-fast $(CELL_LIB_FAST) $($(1)_MACRO_LIBS_FAST) \
    --database $($(1)_DIR)/$(FINAL_STAGE_$(1)).odb --spef-slow $(FINAL_SPEF_$(1)_slow) --spef-fast $(FINAL_SPEF_$(1)_fast)

.PHONY: check-handoff-sdc check-handoff-sdc-fault
check-handoff-sdc:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=0; \
	 $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	     $(call handoff_check,$(level),$(mode),$(HANDOFF)/$(level)/$(level)_$(mode).sdc,\
	         $(HANDOFF_CHECK_DIR)/$(level)) || failed=$$((failed + 1));)) \
	 runs=$(words $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MODES))); \
	 if [ $$failed -ne 0 ]; then echo "checks: hand-off constraints failed in $$failed of $$runs runs"; exit 1; fi

# Copies of the partition's functional hand-off file, one with the late
# input delay of smp_i[0] 0.5 ns longer and one with the source line of
# the sign-off arrival procs put back. Both must fail, the first on that port's setup slack.
HANDOFF_FAULTS     := $(HANDOFF_CHECK_DIR)/faults
HANDOFF_FAULT_PORT := smp_i[0]
HANDOFF_FAULT_NS   := 0.5

check-handoff-sdc-fault:
	$(call need,$(HANDOFF)/ssc_chan/ssc_chan_func.sdc)
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(HANDOFF_FAULTS)
	@$(PYTHON) checks/plant.py input-delay --sdc $(HANDOFF)/ssc_chan/ssc_chan_func.sdc \
	    --port '$(HANDOFF_FAULT_PORT)' --more $(HANDOFF_FAULT_NS) --out $(HANDOFF_FAULTS)/delay/ssc_chan_func.sdc
	$(call expect_failure,$(call handoff_check,ssc_chan,func,$(HANDOFF_FAULTS)/delay/ssc_chan_func.sdc,\
	    $(HANDOFF_FAULTS)/delay) > $(HANDOFF_FAULTS)/delay.log,hand-off SDC with smp_i[0] $(HANDOFF_FAULT_NS) ns later)
	@grep -E "slow +setup +port smp_i\[0\]: .* FAIL$$" $(HANDOFF_FAULTS)/delay.log
	@$(PYTHON) checks/plant.py source-line --sdc $(HANDOFF)/ssc_chan/ssc_chan_func.sdc \
	    --out $(HANDOFF_FAULTS)/source/ssc_chan_func.sdc
	$(call expect_failure,$(call handoff_check,ssc_chan,func,$(HANDOFF_FAULTS)/source/ssc_chan_func.sdc,\
	    $(HANDOFF_FAULTS)/source) > $(HANDOFF_FAULTS)/source.log,hand-off SDC that sources the sign-off arrival procs)
	@grep -E "sources a file" $(HANDOFF_FAULTS)/source.log

# ----------------------------------------------------------------------------
# Results of the last layout stage
# ----------------------------------------------------------------------------

STAGES_DIR            := $(CHECKS_DIR)/stages
STAGE_LEVELS          := ssc_chan lokrum_ssc
STAGE_LEFS_ssc_chan    = $(TECH_LEF) $(CELL_LEF) $(ssc_chan_MACRO_LEFS)
STAGE_LEFS_lokrum_ssc  = $(TECH_LEF) $(CELL_LEF) $(lokrum_ssc_MACRO_LEFS)

# $(call stage_options,LEVELS): views and the pending list for the check
stage_options = --pending signoff/pending --pnr '$(PNR)' \
                $(foreach level,$(1),$(foreach lef,$(STAGE_LEFS_$(level)),--lef $(level) $(lef)))

.PHONY: check-stages check-stages-fault

# Each level at the last stage that its flow reached
check-stages:
	@$(PYTHON) checks/flow_stages.py check $(foreach level,$(STAGE_LEVELS),--level $(level) $($(level)_DIR)) \
	    $(call stage_options,$(STAGE_LEVELS)) --work $(STAGES_DIR)

# A copy of the partition's stages with negative slack, global route
# overflow, a router DRC marker, an antenna violation, an unplaced cell, one
# SRAM moved onto the other, the SRAMs' array supply on no net and a net
# without its wires. Each must fail, and so must a pending row under which
# nothing fails.
STAGE_FAULTS := $(STAGES_DIR)/faults

check-stages-fault:
	@$(PYTHON) checks/flow_stages.py plant --source $(ssc_chan_DIR) --out $(STAGE_FAULTS)/ssc_chan
	$(call expect_failure,$(PYTHON) checks/flow_stages.py check --level ssc_chan $(STAGE_FAULTS)/ssc_chan \
	    $(call stage_options,ssc_chan) --work $(STAGE_FAULTS)/work > $(STAGE_FAULTS)/check.log,flow stage check of the planted copy)
	@missed=0; \
	 for item in $$(cat $(STAGE_FAULTS)/ssc_chan/planted.txt); do \
	     grep -E "^ssc_chan .* $$item +FAIL " $(STAGE_FAULTS)/check.log \
	     || { echo "checks: FAULT MISSED: $$item"; missed=1; }; \
	 done; exit $$missed
	@{ cat signoff/pending; echo "flow_ssc_chan_hold                planted row"; } > $(STAGE_FAULTS)/pending
	$(call expect_failure,$(PYTHON) checks/flow_stages.py check --level ssc_chan $(ssc_chan_DIR) \
	    $(call stage_options,ssc_chan) --pending $(STAGE_FAULTS)/pending --work $(STAGE_FAULTS)/work \
	    > $(STAGE_FAULTS)/pending.log,flow stage check with a pending row under which nothing fails)
	@grep "^pending flow_ssc_chan_hold: FAIL" $(STAGE_FAULTS)/pending.log

# ----------------------------------------------------------------------------
# Static IR drop of both levels added
# ----------------------------------------------------------------------------

# The top's drop at each partition's supply pins and the partition's own
# worst drop add up at the partition's cells. Both come from the last
# sign-off run of each level, and their sum per rail is held to 3 % of the
# supply.
IR_SUM_DIR        := $(CHECKS_DIR)/ir_sum
IR_SUM_LIMIT_PCT  := 3
IR_SUM_TOP_RUN    ?= $(SIGNOFF_DIR)/lokrum_ssc
IR_SUM_BLOCK_RUN  ?= $(SIGNOFF_DIR)/ssc_chan
IR_SUM_INSTANCES  := u_chan0 u_chan1 u_chan2 u_chan3

# $(call ir_sum,TOP_RUN,LOG[,OPTIONS]): the sum from a top's run, printed and logged
ir_sum = { $(PYTHON) checks/ir/ir_sum.py --top-run $(1) --block-run $(IR_SUM_BLOCK_RUN) \
               --instances $(IR_SUM_INSTANCES) --limit-pct $(IR_SUM_LIMIT_PCT) $(3) > $(2) 2>&1; \
           status=$$?; cat $(2); test $$status -eq 0; }

.PHONY: check-ir-sum check-ir-sum-fault
check-ir-sum:
	@mkdir -p $(IR_SUM_DIR)
	@$(call ir_sum,$(IR_SUM_TOP_RUN),$(IR_SUM_DIR)/sum.log,--pending signoff/pending)

# A copy of the top's results with VDD 40 mV lower at u_chan1 must fail
# there, with no pending list, and so must a top's run that is missing.
IR_SUM_FAULTS := $(IR_SUM_DIR)/faults

check-ir-sum-fault:
	@rm -rf $(IR_SUM_FAULTS)
	@mkdir -p $(IR_SUM_FAULTS)
	@$(PYTHON) checks/plant.py ir-drop --source $(IR_SUM_TOP_RUN) --rail VDD --instance u_chan1 --millivolts 40 \
	    --out $(IR_SUM_FAULTS)/lokrum_ssc
	$(call expect_failure,$(call ir_sum,$(IR_SUM_FAULTS)/lokrum_ssc,$(IR_SUM_FAULTS)/drop.log),IR sum with VDD 40 mV lower at u_chan1)
	@grep -E "^VDD +u_chan1 .* FAIL$$" $(IR_SUM_FAULTS)/drop.log
	$(call expect_failure,$(call ir_sum,$(IR_SUM_FAULTS)/missing,$(IR_SUM_FAULTS)/missing.log),IR sum without the top's run)

# ----------------------------------------------------------------------------
# Clock gates of the dump receiver
# ----------------------------------------------------------------------------

# The gated dump receiver is proved against release 1.1's by k-induction, on
# the partition's promise that the dump data are zero while dump_valid is
# low. The release copy is taken from git with its module renamed.
GATING_DIR     ?= $(CHECKS_DIR)/gating
GATING_RELEASE := 7794196
GATING_FILES   := checks/gating/dump_receiver.sby checks/gating/dump_receiver_miter.sv \
                  $(GATE_MODEL) rtl/lib/clock_gate.sv
GATING_ENABLE  := dump_valid || arrive_valid || settle
SBY            ?= sby

# $(call gating_inputs,FOLDER): the proof's files and the release copy
gating_inputs = rm -rf $(1) && mkdir -p $(1) && cp $(GATING_FILES) rtl/top/dump_receiver.sv $(1)/ && \
    git show $(GATING_RELEASE):rtl/top/dump_receiver.sv \
    | sed 's/^module dump_receiver (/module dump_receiver_release (/' > $(1)/dump_receiver_release.sv && \
    grep -q '^module dump_receiver_release (' $(1)/dump_receiver_release.sv \
    || { echo "checks: no release copy of dump_receiver"; exit 1; }

# $(call gating_run,FOLDER,TASK): passes when the task ends in PASS
gating_run = ( cd $(1) && $(SBY) -f dump_receiver.sby $(2) > $(2).log 2>&1; status=$$?; \
               grep -E "summary: +(failed|successful|reached)|DONE" $(2).log | sed 's/^SBY .*\] /  /'; \
               test $$status -eq 0 )

.PHONY: check-gating check-gating-fault
check-gating:
	@$(call gating_inputs,$(GATING_DIR))
	@echo "checks: dump receiver against release 1.1, prove"
	@$(call gating_run,$(GATING_DIR),prove) || { echo "checks: see $(GATING_DIR)/prove.log"; exit 1; }
	@echo "checks: dump receiver against release 1.1, cover"
	@$(call gating_run,$(GATING_DIR),cover) || { echo "checks: see $(GATING_DIR)/cover.log"; exit 1; }

# A copy whose capture gate lacks arrive_valid keeps the last beat where
# release 1.1 took the idle zero, and the proof without the premise cannot
# hold the capture registers equal. Both must fail on arrive_i or arrive_q.
GATING_FAULTS := $(GATING_DIR)/faults

check-gating-fault:
	@$(call gating_inputs,$(GATING_FAULTS)/enable)
	@sed -i 's/($(GATING_ENABLE))/(dump_valid || settle)/' $(GATING_FAULTS)/enable/dump_receiver.sv
	@grep -q '(dump_valid || settle)' $(GATING_FAULTS)/enable/dump_receiver.sv \
	 || { echo "checks: enable '$(GATING_ENABLE)' not found in rtl/top/dump_receiver.sv"; exit 1; }
	$(call expect_failure,$(call gating_run,$(GATING_FAULTS)/enable,prove),proof with arrive_valid off the capture gate)
	@grep -Eq "DONE \(FAIL" $(GATING_FAULTS)/enable/prove.log
	@grep -Eq "failed assertion dump_receiver_miter.a_arrive_[iq]" $(GATING_FAULTS)/enable/prove.log
	@$(call gating_inputs,$(GATING_FAULTS)/premise)
	$(call expect_failure,$(call gating_run,$(GATING_FAULTS)/premise,no_premise),proof without the idle-zero premise)
	@grep -Eq "DONE \(FAIL" $(GATING_FAULTS)/premise/no_premise.log
	@grep -Eq "failed assertion dump_receiver_miter.a_arrive_[iq]" $(GATING_FAULTS)/premise/no_premise.log

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each level's final DEF against the spare plan in its layout settings. The
# report lists the modules of every region and the reach of the spare flops.
SPARES_DIR                  := $(CHECKS_DIR)/spares
SPARES_LEVELS               := ssc_chan lokrum_ssc
SPARES_DEF_ssc_chan         ?= $(ssc_chan_DIR)/final.def
SPARES_DEF_lokrum_ssc       ?= $(lokrum_ssc_DIR)/final.def
SPARES_SETTINGS_ssc_chan    ?= flow/ssc_chan/settings.tcl
SPARES_SETTINGS_lokrum_ssc  ?= flow/lokrum_ssc/settings.tcl
SPARES_ID_SOURCE            ?= rtl/top/apb_registers.sv
SPARES_USED_lokrum_ssc      ?=
SPARES_PLANTED_ssc_chan     := region output input
SPARES_PLANTED_lokrum_ssc   := region output input revision

# $(call spares,LEVEL,DEF,REPORT): the check of one DEF
spares = $(PYTHON) checks/spares/spares.py --def $(2) --lef $(CELL_LEF) \
    --settings $(SPARES_SETTINGS_$(1)) --id-source $(SPARES_ID_SOURCE) --report $(3) \
    $(if $(SPARES_USED_$(1)),--used $(SPARES_USED_$(1)))

.PHONY: check-spares check-spares-fault
check-spares:
	$(call need,$(foreach level,$(SPARES_LEVELS),$(SPARES_DEF_$(level)) $(SPARES_SETTINGS_$(level))) \
	    $(CELL_LEF) $(SPARES_ID_SOURCE))
	@mkdir -p $(SPARES_DIR)
	@failed=0; \
	 $(foreach level,$(SPARES_LEVELS),echo "checks: spare cells of $(level)"; \
	     $(call spares,$(level),$(SPARES_DEF_$(level)),$(SPARES_DIR)/$(level).rpt) || failed=$$((failed + 1));) \
	 if [ $$failed -ne 0 ]; then echo "checks: spare check failed at $$failed of $(words $(SPARES_LEVELS)) levels"; exit 1; fi

# Copies of each final DEF with the spares of one region removed, with one
# spare output joined to a signal net and with one spare input moved from
# its tie net to that signal net, and at the top one revision bit moved to
# its other tie. The check must fail on each, with the fault line that
# faults.py expects in its report.
SPARES_FAULTS := $(SPARES_DIR)/faults

check-spares-fault:
	$(call need,$(foreach level,$(SPARES_LEVELS),$(SPARES_DEF_$(level)) $(SPARES_SETTINGS_$(level))) \
	    $(CELL_LEF) $(SPARES_ID_SOURCE))
	@rm -rf $(SPARES_FAULTS)
	@missed=0; \
	 $(foreach level,$(SPARES_LEVELS),\
	     $(PYTHON) checks/spares/faults.py --def $(SPARES_DEF_$(level)) --lef $(CELL_LEF) \
	         --settings $(SPARES_SETTINGS_$(level)) --id-source $(SPARES_ID_SOURCE) \
	         --out $(SPARES_FAULTS)/$(level) || exit 1; \
	     for fault in $(SPARES_PLANTED_$(level)); do \
	         copy=$(SPARES_FAULTS)/$(level)/$$fault; \
	         if $(call spares,$(level),$$copy.def,$$copy.rpt) > $$copy.log; then \
	             echo "checks: FAULT MISSED: spare check of $(level), $$fault fault, passed"; missed=1; \
	         elif grep -F -f $$copy.expect $$copy.rpt; then \
	             echo "checks: fault caught: spare check of $(level), $$fault fault, failed as it must"; \
	         else \
	             echo "checks: FAULT MISSED: spare check of $(level), $$fault fault, failed without: $$(cat $$copy.expect)"; \
	             missed=1; \
	         fi; \
	     done;) \
	 exit $$missed

# ----------------------------------------------------------------------------
# Mask layers of the metal-only ECO
# ----------------------------------------------------------------------------

# Release 1.5's top GDS against the ECO's, compared through the hierarchy.
# It runs at release 1.6's commit d37f585, whose make builds both GDS and
# sets ECO_MASK_LAYERS; from release 1.7 on nothing here builds the ECO's.
# Only the metal and via layers that ECO_MASK_LAYERS names may change. The
# report lists every GDS layer, and masks.txt holds the changed layers, which
# are the masks to be made.
MASKS_DIR              := $(CHECKS_DIR)/masks
MASKS_RELEASE_GDS      ?= $(BUILD)/lokrum_ssc/final.gds
MASKS_ECO_GDS          ?= $(BUILD)/eco/lokrum_ssc/final.gds
MASKS_LAYER_PROPERTIES ?= $(KIT_PLATFORM)/sg13g2.lyp
MASKS_FAULT_LAYER      ?= TopMetal1
ECO_MASK_LAYERS        ?=

# $(call masks,ECO_GDS,NAME): the check of one GDS against the release,
# written to NAME.rpt and NAME.txt
masks = { rm -f $(MASKS_DIR)/$(2).rpt $(MASKS_DIR)/$(2).txt; \
          $(CHECK_PYTHON) checks/masks/masks.py --release $(MASKS_RELEASE_GDS) --eco $(1) \
              --layers $(MASKS_LAYER_PROPERTIES) --plan $(ECO_MASK_LAYERS) \
              --report $(MASKS_DIR)/$(2).rpt --list $(MASKS_DIR)/$(2).txt; }

masks_plan = @test -n "$(strip $(ECO_MASK_LAYERS))" || { echo "checks: ECO_MASK_LAYERS names no layer"; exit 1; }

.PHONY: check-masks check-masks-fault
check-masks:
	$(masks_plan)
	@mkdir -p $(MASKS_DIR)
	@$(call masks,$(MASKS_ECO_GDS),masks)

# Copies of the ECO's GDS, one with a logic cell moved by a site and one with
# a square on MASKS_FAULT_LAYER, which the plan must not name. The first must
# fail on front-end layers and the second on a layer outside the plan.
MASKS_FAULTS := $(MASKS_DIR)/faults

check-masks-fault:
	$(masks_plan)
	@rm -rf $(MASKS_FAULTS)
	@mkdir -p $(MASKS_FAULTS)
	@$(CHECK_PYTHON) checks/masks/faults.py move --gds $(MASKS_ECO_GDS) --layers $(MASKS_LAYER_PROPERTIES) \
	    --lef $(CELL_LEF) --out $(MASKS_FAULTS)/moved.gds
	$(call expect_failure,$(call masks,$(MASKS_FAULTS)/moved.gds,faults/moved) \
	    > $(MASKS_FAULTS)/moved.log,mask check of the ECO with a logic cell moved by a site)
	@grep "^masks: FAIL: front-end layers changed: Activ" $(MASKS_FAULTS)/moved.log
	@$(CHECK_PYTHON) checks/masks/faults.py shape --gds $(MASKS_ECO_GDS) --layers $(MASKS_LAYER_PROPERTIES) \
	    --layer $(MASKS_FAULT_LAYER) --out $(MASKS_FAULTS)/shape.gds
	$(call expect_failure,$(call masks,$(MASKS_FAULTS)/shape.gds,faults/shape) \
	    > $(MASKS_FAULTS)/shape.log,mask check of the ECO with a square on $(MASKS_FAULT_LAYER))
	@grep "^masks: FAIL: layers outside the plan changed: $(MASKS_FAULT_LAYER)\." $(MASKS_FAULTS)/shape.log
