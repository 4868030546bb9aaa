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

# One recipe proves a netlist of NAME against a reference written from the
# RTL. The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with copies of its inputs one level below.
# Some RTL reads can pass the end of an array, so an x of the reference may
# take any value (golden_x). With several clocks the control rule is off.
EQUIV_WALL ?= 1800

# Inputs held in the functional comparison. test_mode stays free, so that a
# clock gate whose test enable still takes it differs from the RTL.
EQUIV_CONSTANTS ?= {scan_en: 0}

# $(call equiv_job,FOLDER,LABEL,NETLIST_STEP,REFERENCE_OPTIONS) in the recipe
# of FOLDER/NAME.pass, where NETLIST_STEP leaves FOLDER/NAME/inputs/netlist.v
define equiv_job
@rm -rf $(1)/$*
@mkdir -p $(1)/$*/inputs
$(3)
@cp -r $(SYNTH_DIR)/$*/stages $(1)/$*/inputs/stages
@for lib in $(LIBS_$*); do cp $$lib $(1)/$*/inputs/; done
@$(SYNTH_REF) --top $* $(foreach lib,$(LIBS_$*),--lib $(lib)) \
 $(foreach box,$(BLACKBOXES_$*),--blackbox $(box)) $(4) \
 -o $(1)/$*/inputs/reference.v --findings $(1)/$*/findings.txt $(RTL_$*) \
 > $(1)/$*/reference.log 2>&1 || { tail -n 20 $(1)/$*/reference.log; exit 1; }
$(call equiv_job_file,$(1),$(EQUIV_WALL),)
$(call equiv_run,$(1),$(2))
endef

# $(call equiv_job_file,FOLDER,WALL,EXTRA_KEYS) writes FOLDER/NAME/job.yaml,
# where EXTRA_KEYS are echo commands for keys after the mode
define equiv_job_file
@{ echo "input_paths:"; \
   echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
   echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
   echo "verilog_design1_top: '$*'"; \
   echo "verilog_design2_top: '$*'"; \
   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBS_$*),'inputs/$(notdir $(lib))'))]"; \
   echo "mode: replace"; \
   $(3) \
   echo "golden_x: dont_care"; \
   echo "coarse_cells: true"; \
   echo "clock: [$(subst $(space),$(comma)$(space),$(CLOCKS_$*))]"; \
   $(if $(word 2,$(CLOCKS_$*)),echo "control_rule: off";) \
   echo "constants: $(EQUIV_CONSTANTS)"; \
   echo "hints: ['inputs/stages']"; \
   echo "threads: $(THREADS)"; \
   echo "budget_wall_s: $(2)"; \
   echo "report_json: report.json"; \
   echo "log_file: equiv.log"; } > $(1)/$*/job.yaml
endef

# $(call equiv_run,FOLDER,LABEL) runs the checker on FOLDER/NAME/job.yaml
define equiv_run
@echo "equivalence: $*$(2) ($(1)/$*/equiv.log)"
@folder=$$(realpath $(1)/$*); start=$$(date +%s); \
 cd $$folder && $(EQUIV) --config job.yaml > run.log 2>&1; \
 status=$$?; tail -n 3 $$folder/run.log; echo "equivalence: $*$(2) exit $$status in $$(( $$(date +%s) - start )) s"; \
 if [ $$status -ne 0 ]; then echo "equivalence: $*$(2) failed (exit $$status)"; exit 1; fi
@touch $@
endef

# Synthesized netlist
$(EQUIV_DIR)/%.pass: $(EQUIV_DIR)/%.stamp
	$(call equiv_job,$(EQUIV_DIR),,@cp $(SYNTH_DIR)/$*/netlist.v $(EQUIV_DIR)/$*/inputs/netlist.v)

# Layout netlist. A level names its routed netlist (LAYOUT_NETLIST_NAME) or
# the DEF of its last stage (LAYOUT_DEF_NAME), from which the netlist is
# written. Fill cells and antenna diodes drive nothing and are removed, while
# clock-tree buffers and clock gates stay as the checker reads them. Scan is
# stitched in the layout, so the scan outputs are taken off both sides, and
# scan_en is held at 0.
EQUIV_LAYOUT_DIR   ?= $(EQUIV_DIR)/layout
EQUIV_PHYSICAL     := sg13g2_fill_ sg13g2_decap_ sg13g2_antennanp
EQUIV_SCAN_OUTPUTS := scan_out

define equiv_layout_netlist
@work=$(EQUIV_LAYOUT_DIR)/$*; \
 $(if $(LAYOUT_DEF_$*),\
     TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$($*_MACRO_LEFS)" \
     DEF=$(LAYOUT_DEF_$*) NETLIST=$$work/layout.v \
     $(PNR) -log $$work/write.log checks/scan/write_netlist.tcl < /dev/null > /dev/null 2>&1 \
     || { tail -n 20 $$work/write.log; exit 1; },\
     cp $(LAYOUT_NETLIST_$*) $$work/layout.v); \
 test -s $$work/layout.v || { echo "equivalence: no layout netlist of $*"; exit 1; }
@work=$(EQUIV_LAYOUT_DIR)/$*; \
 awk '/^ ($(subst $(space),|,$(EQUIV_PHYSICAL)))/ { skip = 1 } !skip { print } skip && /;[ \t]*$$/ { skip = 0 }' \
     $$work/layout.v \
 | sed -e '/^    \($(subst $(space),\|,$(EQUIV_SCAN_OUTPUTS))\),$$/d' \
       -e 's/^ output \(\[[0-9]*:[0-9]*\] \)\{0,1\}\($(subst $(space),\|,$(EQUIV_SCAN_OUTPUTS))\);/ wire \1\2;/' \
 > $$work/inputs/netlist.v; \
 if grep -Eq '^ output .*($(subst $(space),|,$(EQUIV_SCAN_OUTPUTS)));' $$work/inputs/netlist.v; then \
     echo "equivalence: the scan outputs of $* were not taken off its netlist"; exit 1; fi; \
 echo "equivalence: $* layout netlist from $(or $(LAYOUT_DEF_$*),$(LAYOUT_NETLIST_$*)),\
 $$(grep -Ec '^ ($(subst $(space),|,$(EQUIV_PHYSICAL)))' $$work/layout.v) fill cells and diodes removed"
endef

$(EQUIV_LAYOUT_DIR)/%.pass: $(EQUIV_LAYOUT_DIR)/%.stamp
	$(call equiv_job,$(EQUIV_LAYOUT_DIR), layout,$(equiv_layout_netlist),\
	    $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)))

# ----------------------------------------------------------------------------
# Equivalence of surviving mutants
# ----------------------------------------------------------------------------

# A mutant judged to have no effect is proved against the RTL. Its file is
# sign-off's mutated design of NAME with the mutant select fixed to its
# number, synthesized as the level is, and compared after both resets are
# held for the specified two cycles. The reference is the same file with no
# mutant on, so that registers keep their names on both sides.
# Target: EQUIV_MUTANT_DIR/NAME-NUMBER.pass
MUTANT_SOURCE      ?= $(SIGNOFF_DIR)/$(1)/mutants/mutated.v
EQUIV_MUTANT_DIR   ?= $(EQUIV_DIR)/mutants
MUTANT_RESET_TICKS ?= 2
mutant_level        = $(firstword $(subst -, ,$*))
mutant_number       = $(lastword $(subst -, ,$*))

$(EQUIV_MUTANT_DIR)/%.pass: FORCE
	@work=$(EQUIV_MUTANT_DIR)/$*; source=$(call MUTANT_SOURCE,$(mutant_level)); \
	 test -s $$source || { echo "equivalence: no mutated design $$source"; exit 1; }; \
	 rm -rf $$work; mkdir -p $$work/inputs; \
	 width=$$(sed -n 's/^module signoff_select(output \[\([0-9]*\):0\] on);/\1/p' $$source); \
	 test -n "$$width" || { echo "equivalence: no mutant select in $$source"; exit 1; }; \
	 for number in $(mutant_number) none; do \
	     select=$$([ $$number = none ] && echo "$$((width + 1))'d0" || echo "$$((width + 1))'d1 << $$number"); \
	     sed "/^module signoff_select/,/^endmodule/c\\module signoff_select(output [$$width:0] on);\n  assign on = $$select;\nendmodule" \
	         $$source > $$work/mutant_$$number.v; \
	 done
	@echo "synthesis: mutant $* ($(EQUIV_MUTANT_DIR)/$*/synth.log)"
	@work=$(EQUIV_MUTANT_DIR)/$*; \
	 SYNTH_TOP=$(mutant_level) SYNTH_FILES=$$work/mutant_$(mutant_number).v SYNTH_BLACKBOXES= SYNTH_RESETS='$(RESETS_$(mutant_level))' \
	 SYNTH_LIBS='$(LIBS_$(mutant_level))' SYNTH_LEFS='$(LEFS_$(mutant_level))' \
	 SYNTH_SDC='$(SDC_$(mutant_level))' SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' \
	 SYNTH_NETLIST=$$work/inputs/netlist.v SYNTH_REPORTS=$$work/synth SYNTH_THREADS=$(THREADS) \
	 $(SYNTH) > $$work/synth.log 2>&1 || { tail -n 20 $$work/synth.log; exit 1; }; \
	 cp -r $$work/synth/stages $$work/inputs/stages
	@work=$(EQUIV_MUTANT_DIR)/$*; \
	 for lib in $(LIBS_$(mutant_level)); do cp $$lib $$work/inputs/; done; \
	 $(SYNTH_REF) --top $(mutant_level) $(foreach lib,$(LIBS_$(mutant_level)),--lib $(lib)) \
	     -o $$work/inputs/reference.v --findings $$work/findings.txt $$work/mutant_none.v \
	     > $$work/reference.log 2>&1 || { tail -n 20 $$work/reference.log; exit 1; }; \
	 { echo "input_paths:"; \
	   echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	   echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(mutant_level)'"; \
	   echo "verilog_design2_top: '$(mutant_level)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBS_$(mutant_level)),'inputs/$(notdir $(lib))'))]"; \
	   echo "mode: reset"; \
	   echo "reset: {$(subst @, ,$(subst $(space),$(comma)$(space),$(foreach port,$(RESETS_$(mutant_level)),$(port):@0)))}"; \
	   echo "reset_cycles: $(MUTANT_RESET_TICKS)"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma)$(space),$(CLOCKS_$(mutant_level)))]"; \
	   $(if $(word 2,$(CLOCKS_$(mutant_level))),echo "control_rule: off";) \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "hints: ['inputs/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "trace_vcd: difference.vcd"; \
	   echo "report_json: report.json"; \
	   echo "log_file: equiv.log"; } > $$work/job.yaml
	@echo "equivalence: mutant $* ($(EQUIV_MUTANT_DIR)/$*/equiv.log)"
	@folder=$$(realpath $(EQUIV_MUTANT_DIR)/$*); start=$$(date +%s); \
	 cd $$folder && $(EQUIV) --config job.yaml > run.log 2>&1; \
	 status=$$?; tail -n 1 $$folder/run.log; echo "equivalence: mutant $* exit $$status in $$(( $$(date +%s) - start )) s"; \
	 if [ $$status -ne 0 ]; then echo "equivalence: mutant $* failed (exit $$status)"; exit 1; fi
	@touch $@

# ----------------------------------------------------------------------------
# Equivalence with release 1.1
# ----------------------------------------------------------------------------

# Clock gating must keep every register's content, so this RTL, synthesized,
# is proved against release 1.1's RTL from both resets, with each gate read
# as its registers' enable. The dump receivers hold what they held only on
# the partition's idle-zero promise, which the checker cannot assume, so
# they are boxes on both sides here and are proved by check-gating. The
# mode trackers (release 1.6's mode rule), the report arbiter and the
# register file with its count copies (release 1.7's repairs) changed
# function since release 1.1, so they are boxes on both sides too; the
# checker takes no box with parameters, which rules out the count copies
# alone. The copy of release 1.1 takes the ID of this RTL, the one register
# value that changed since. Its file list leaves out the files that release 1.1 did not
# have, such as the wrapper of the revision cells, which this RTL builds
# from the same ID.
# Target: EQUIV_RELEASE_DIR/NAME.pass
EQUIV_RELEASE            ?= 7794196
EQUIV_RELEASE_DIR        ?= $(EQUIV_DIR)/release
EQUIV_RELEASE_WALL       ?= 2400
RELEASE_BOXES_ssc_chan   :=
RELEASE_BOXES_lokrum_ssc := dump_receiver mode_tracker report_tx apb_registers
RELEASE_NEW_FILES        := rtl/lib/revision_bit.sv
RELEASE_KEYS              = echo "reset: {$$(printf '%s: 0$(comma) ' $(RESETS_$*) | sed 's/$(comma) $$//')}"; \
                            echo "reset_cycles: 2"; echo "clock_gates: as_enables";

# Release 1.1's clock gates took test_mode as well, so here it is held at 0.
$(EQUIV_RELEASE_DIR)/%.pass: EQUIV_CONSTANTS = {scan_en: 0, test_mode: 0}
$(EQUIV_RELEASE_DIR)/%.pass: $(KIT_STAMP) FORCE
	@rm -rf $(EQUIV_RELEASE_DIR)/$* $(EQUIV_RELEASE_DIR)/synth
	@mkdir -p $(EQUIV_RELEASE_DIR)/$*/inputs $(EQUIV_RELEASE_DIR)/$*/release
	@git archive $(EQUIV_RELEASE) rtl | tar -x -C $(EQUIV_RELEASE_DIR)/$*/release
	@id=$$(grep -o "ID_VALUE = 32'h[0-9A-F]*;" rtl/top/apb_registers.sv); \
	 file=$(EQUIV_RELEASE_DIR)/$*/release/rtl/top/apb_registers.sv; \
	 test -n "$$id" || { echo "equivalence: no ID in rtl/top/apb_registers.sv"; exit 1; }; \
	 grep -q "ID_VALUE = 32'h[0-9A-F]*;" $$file || { echo "equivalence: no ID to change in $$file"; exit 1; }; \
	 sed -i "s/ID_VALUE = 32'h[0-9A-F]*;/$$id/" $$file
	@$(MAKE) --no-print-directory SYNTH_DIR=$(EQUIV_RELEASE_DIR)/synth \
	    BLACKBOXES_$*='$(BLACKBOXES_$*) $(RELEASE_BOXES_$*)' $(EQUIV_RELEASE_DIR)/synth/$*.v
	@cp $(EQUIV_RELEASE_DIR)/synth/$*/netlist.v $(EQUIV_RELEASE_DIR)/$*/inputs/netlist.v
	@cp -r $(EQUIV_RELEASE_DIR)/synth/$*/stages $(EQUIV_RELEASE_DIR)/$*/inputs/stages
	@for lib in $(LIBS_$*); do cp $$lib $(EQUIV_RELEASE_DIR)/$*/inputs/; done
	@$(SYNTH_REF) --top $* $(foreach lib,$(LIBS_$*),--lib $(lib)) \
	 $(foreach box,$(BLACKBOXES_$*) $(RELEASE_BOXES_$*),--blackbox $(box)) \
	 -o $(EQUIV_RELEASE_DIR)/$*/inputs/reference.v --findings $(EQUIV_RELEASE_DIR)/$*/findings.txt \
	 $(patsubst rtl/%,$(EQUIV_RELEASE_DIR)/$*/release/rtl/%,$(filter-out $(RELEASE_NEW_FILES),$(RTL_$*))) \
	 > $(EQUIV_RELEASE_DIR)/$*/reference.log 2>&1 || { tail -n 20 $(EQUIV_RELEASE_DIR)/$*/reference.log; exit 1; }
	$(call equiv_job_file,$(EQUIV_RELEASE_DIR),$(EQUIV_RELEASE_WALL),$(RELEASE_KEYS))
	$(call equiv_run,$(EQUIV_RELEASE_DIR), against release $(EQUIV_RELEASE))
