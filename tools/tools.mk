# ============================================================================
# tools.mk : tool commands, options and recipes
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTH     = gatesyn tools/synth.tcl
SYNTH_REF = gatesyn ref
PNR       = laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM       = poppy sim --threads $(THREADS)
EQUIV     = eqcheck

# The tree builder spends skew on timing unless a bound is given.
CTS_OPTIONS = -max_skew 0.15

# Version lines go into the content stamps, so a new tool redoes its stages.
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -1)
SIM_VERSION   := $(shell poppy --version 2>&1 | head -1)
EQUIV_VERSION := $(shell eqcheck --version 2>&1 | head -1)

# Helper Tcl that the constraints source
SDC_HELPER_DIR = /opt/signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Per design NAME the including makefile sets RTL_NAME, BLACKBOXES_NAME,
# RESETS_NAME, SDC_NAME, LIBS_NAME and LEFS_NAME.
SYNTH_SCRIPTS = tools/synth.tcl $(SDC_HELPER_DIR)/sdc.tcl

$(SYNTH_DIR)/%.v: $(SYNTH_DIR)/%.stamp
	@rm -rf $(SYNTH_DIR)/$*
	@mkdir -p $(SYNTH_DIR)/$*
	@echo "synthesis: $* ($(SYNTH_DIR)/$*/synth.log)"
	@SYNTH_TOP='$*' SYNTH_FILES='$(RTL_$*)' SYNTH_BLACKBOXES='$(BLACKBOXES_$*)' SYNTH_RESETS='$(RESETS_$*)' \
	 SYNTH_LIBS='$(LIBS_$*)' SYNTH_LEFS='$(LEFS_$*)' \
	 SYNTH_SDC='$(SDC_$*)' SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' \
	 SYNTH_NETLIST='$(SYNTH_DIR)/$*/netlist.v' SYNTH_REPORTS='$(SYNTH_DIR)/$*' \
	 SYNTH_THREADS=$(THREADS) \
	 $(SYNTH) > $(SYNTH_DIR)/$*/synth.log 2>&1 \
	 || { tail -n 40 $(SYNTH_DIR)/$*/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(SYNTH_DIR)/$*/synth.log | tail -n 1
	@cat $(SYNTH_DIR)/$*/summary.txt
	@cp $(SYNTH_DIR)/$*/netlist.v $@

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Per design NAME the including makefile sets BENCH_LIST_NAME (a file list)
# and BENCH_TOP_NAME. A run passes when the simulator exits 0 and the bench
# prints BENCH PASS and no BENCH FAIL.
SIM_SEED     ?= 1
SIM_PLUSARGS ?= +test=workload

$(SIM_DIR)/%.log: $(SIM_DIR)/%.stamp
	@mkdir -p $(SIM_DIR)
	@echo "simulation: $* ($@)"
	@$(SIM) -f $(BENCH_LIST_$*) --top $(BENCH_TOP_$*) --seed $(SIM_SEED) $(SIM_PLUSARGS) > $@.run 2>&1; \
	 status=$$?; grep -h "BENCH" $@.run | tail -n 1; \
	 if [ $$status -ne 0 ] || ! grep -q "BENCH PASS" $@.run || grep -q "BENCH FAIL" $@.run; then \
	     echo "simulation: $* failed (exit $$status), see $@.run"; exit 1; \
	 fi
	@mv $@.run $@

# Checks: $(call SIM_CHECK,FILE_LIST,TOP) from the project root, and the
# option that turns timing off in gate-level runs
SIM_CHECK      = $(SIM) --timescale 1ns/1ps -f $(1) --top $(2)
SIM_GATE_LEVEL = -nospecify

# Every run of a bench, one log a run: $(SIM_DIR)/LEVEL/RUN.log for the
# plusarg +test=RUN.
define bench_run
$(SIM_DIR)/$(1)/%.log: $(SIM_DIR)/$(1).stamp
	@mkdir -p $$(@D)
	@$$(SIM) -f $$(BENCH_LIST_$(1)) --top $$(BENCH_TOP_$(1)) --timescale 1ns/1ps --seed $$(SIM_SEED) +test=$$* > $$@.run 2>&1; \
	 status=$$$$?; echo "simulation: $(1) test=$$* $$$$(grep -h 'BENCH' $$@.run | tail -n 1)"; \
	 if [ $$$$status -ne 0 ] || ! grep -q "BENCH PASS" $$@.run || grep -q "BENCH FAIL" $$@.run; then \
	     echo "simulation: $(1) test=$$* failed (exit $$$$status), see $$@.run"; exit 1; \
	 fi
	@mv $$@.run $$@
endef

$(foreach level,ssc_chan lokrum_ssc,$(eval $(call bench_run,$(level))))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The synthesized netlist of NAME against the RTL. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# with copies of its inputs one level below. Some RTL reads can pass the end
# of an array, so an x of the reference may take any value (golden_x).
EQUIV_WALL ?= 1800

$(EQUIV_DIR)/%.pass: $(EQUIV_DIR)/%.stamp
	@rm -rf $(EQUIV_DIR)/$*
	@mkdir -p $(EQUIV_DIR)/$*/inputs
	@cp $(SYNTH_DIR)/$*/netlist.v $(EQUIV_DIR)/$*/inputs/netlist.v
	@cp -r $(SYNTH_DIR)/$*/stages $(EQUIV_DIR)/$*/inputs/stages
	@for lib in $(LIBS_$*); do cp $$lib $(EQUIV_DIR)/$*/inputs/; done
	@$(SYNTH_REF) --top $* $(foreach lib,$(LIBS_$*),--lib $(lib)) \
	 $(foreach box,$(BLACKBOXES_$*),--blackbox $(box)) \
	 -o $(EQUIV_DIR)/$*/inputs/reference.v --findings $(EQUIV_DIR)/$*/findings.txt $(RTL_$*) \
	 > $(EQUIV_DIR)/$*/reference.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/$*/reference.log; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	   echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$*'"; \
	   echo "verilog_design2_top: '$*'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBS_$*),'inputs/$(notdir $(lib))'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma)$(space),$(CLOCKS_$*))]"; \
	   $(if $(word 2,$(CLOCKS_$*)),echo "control_rule: off";) \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "hints: ['inputs/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: equiv.log"; } > $(EQUIV_DIR)/$*/job.yaml
	@echo "equivalence: $* ($(EQUIV_DIR)/$*/equiv.log)"
	@folder=$$(realpath $(EQUIV_DIR)/$*); cd $$folder && $(EQUIV) --config job.yaml > run.log 2>&1; \
	 status=$$?; tail -n 3 $$folder/run.log; \
	 if [ $$status -ne 0 ]; then echo "equivalence: $* failed (exit $$status)"; exit 1; fi
	@touch $@

