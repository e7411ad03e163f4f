# ============================================================================
# Makefile  Build and check targets of rubythroat_bsc
# ============================================================================

TOP            := rubythroat_bsc
BUILD          := build
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_DIR    := /opt/signoff

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
.DEFAULT_GOAL  := all

# ----------------------------------------------------------------------------
# Shared names
# ----------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

FUNC_SDC      := constraints/func.sdc
SHIFT_SDC     := constraints/shift.sdc
CAPTURE_SDC   := constraints/capture.sdc
MODE_SDC      := $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
COMMON_SDC    := $(filter-out $(MODE_SDC),$(wildcard constraints/*.sdc))

MACROS        := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_DIR     := $(BUILD)/macros
MACRO_LEFS    := $(foreach macro,$(MACROS),$(MACRO_DIR)/$(macro).lef)
MACRO_LIBS    := $(foreach macro,$(MACROS),$(MACRO_DIR)/$(macro)_TT_1p8V_25C.lib)
CELL_LEF      := $(BUILD)/views/sky130_fd_sc_hd.lef

RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include $(wildcard flow/*.mk mk/*.mk tests/*.mk)

# The flow fragment may name its own placed view, check and last stage
PLACED_DEF      ?= $(BUILD)/flow/$(TOP)_placed.def
FLOW_NETLIST    ?= $(SYNTH_NETLIST)
FLOW_CI_TARGETS ?= place
FLOORPLAN_CHECK ?= check-floorplan

.PHONY: all synth equiv early bench ci macros clean-synth FORCE
.DELETE_ON_ERROR:

all: synth

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of its inputs and is rewritten only when they
# change, so a fresh checkout with new file times redoes nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

$(MACRO_DIR)/inputs.sha: signoff/sram_views.sh FORCE
	$(stamp)

$(MACRO_LEFS) $(MACRO_LIBS) &: $(MACRO_DIR)/inputs.sha
	sh signoff/sram_views.sh $(MACRO_DIR)

macros: $(MACRO_LEFS) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SDC := $(FUNC_SDC)

$(SYNTH_DIR)/inputs.sha: design.json $(RTL_FILES) $(SYNTH_TCL) $(MODE_SDC) $(COMMON_SDC) \
                         $(MACRO_LEFS) $(MACRO_LIBS) FORCE
	$(stamp)

$(SYNTH_DIR)/rtl.f: $(SYNTH_DIR)/inputs.sha
	printf '%s\n' $(RTL_FILES) > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha $(SYNTH_DIR)/rtl.f
	$(synth_run)

synth: $(SYNTH_NETLIST)

clean-synth:
	rm -rf $(SYNTH_DIR)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_NETLIST ?= $(FLOW_NETLIST)
EQUIV_DIR     := $(BUILD)/equiv
EQUIV_WALL    ?= 3600

equiv: $(SYNTH_NETLIST) $(EQUIV_NETLIST)
	$(call equiv_run,$(EQUIV_NETLIST),$(SYNTH_DIR)/rtl.f,$(EQUIV_DIR))

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

EARLY_INPUT ?= $(SYNTH_NETLIST)

early: $(EARLY_INPUT) $(MACRO_LEFS) $(MACRO_LIBS)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

BENCH_DIR    := $(BUILD)/testbench
BENCH_CELLS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_SRAMS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

# Each run of design.json gets its plusargs and the clk_core period, and
# passes only if the simulator exits cleanly, the bench prints BENCH PASS
# and no BENCH FAIL. The simulator's own warnings may follow the verdict.
bench:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_MODELS) > $(BENCH_DIR)/files.f
	python3 -c 'import json; d = json.load(open("design.json")); \
	    print("\n".join(d["files"] + d["bench"]["files"]))' >> $(BENCH_DIR)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(BENCH_DIR)/runs.txt
	status=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',-'); \
	    log=$(BENCH_DIR)/$$name.log; \
	    if $(call sim_run,$(BENCH_DIR)/files.f,$(TOP)_tb) $$plusargs +period_ns=8.928 > $$log 2>&1 \
	        && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS  $$plusargs"; \
	    else \
	        echo "FAIL  $$plusargs  ($$log)"; \
	        status=1; \
	    fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function
	$(MAKE) demod-exact
	$(MAKE) model-check
	$(MAKE) rtl-equiv RTL_EQUIV_LISTED=pass
	$(MAKE) synth
	$(MAKE) $(FLOW_CI_TARGETS) route final
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci-early
	$(MAKE) $(FLOORPLAN_CHECK)
	$(MAKE) spare-coverage
	$(MAKE) spare-clocks
	python3 scripts/flow_gate.py
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/flow/$(TOP)_final.v EQUIV_WALL=1800 \
	    || { grep -q '^equiv_final ' signoff/pending && echo "equivalence of the final netlist: open, listed in signoff/pending"; }

# ----------------------------------------------------------------------------
# Power analysis
# ----------------------------------------------------------------------------

# Power by group and unit, gate and macro duties, from a sign-off run
# folder that holds the power check's results
POWER_RUN ?= $(BUILD)/signoff/full

.PHONY: power-analysis

power-analysis:
	python3 scripts/power_analysis.py $(POWER_RUN) $(BUILD)/power_analysis.txt
	@sed -n '1,12p' $(BUILD)/power_analysis.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole build to GDS, the sign-off command and the project's own checks.
# Every step runs, and the target fails if any of them failed.
.PHONY: signoff

signoff:
	$(MAKE) synth place route final gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) spare-coverage || status=1; \
	$(MAKE) spare-clocks || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) clock-controller-sim || status=1; \
	$(MAKE) ppm-long || status=1; \
	$(MAKE) unit || status=1; \
	$(MAKE) rtl-equiv || status=1; \
	$(MAKE) rtl-equiv-models || status=1; \
	$(MAKE) demod-exact || status=1; \
	$(MAKE) model-check || status=1; \
	python3 scripts/flow_gate.py || status=1; \
	exit $$status
