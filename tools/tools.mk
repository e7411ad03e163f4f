# ============================================================================
# tools.mk  Commands of the synthesis, layout, simulation and equivalence tools
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The constraints source the sign-off helper for port budgets, so the
# synthesis reader must be allowed into its folder.
SYNTH_TCL := tools/synth.tcl

define synth_run
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) RTL_LIST=$(SYNTH_DIR)/rtl.f \
	SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) \
	MACRO_LIBS="$(MACRO_LIBS)" MACRO_LEFS="$(MACRO_LEFS)" \
	    gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_TCL) \
	    > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|FLOW-042' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/results.txt
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The router takes OpenROAD's commands; each stage script is run to its end
# Layout stages run at a fixed thread count, so that runs repeat exactly;
# release 2.0 was laid out at four
LAYOUT_THREADS := 4

# Stage scripts source this for the router's own wire estimate setting
export ESTIMATE_HOOK := tools/estimate_hook.tcl
ROUTER := laypnr -no_splash -threads $(LAYOUT_THREADS) -exit

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Four-state simulator: compiles and runs in one call, exits 1 on $error
SIM := poppy sim --threads $(THREADS) --seed 1

# File list entries for the kit's cell and SRAM models
BENCH_MODELS = +define+FUNCTIONAL +define+UNIT_DELAY= \
               -v $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
               $(foreach macro,$(MACROS),-v $(BENCH_SRAMS)/$(macro).v)

# Compile and run one top from a file list
sim_run = $(SIM) -f $(1) --top $(2)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_SH := tools/equiv.sh

define equiv_run
	THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) MACRO_LIBS="$(MACRO_LIBS)" \
	    sh $(EQUIV_SH) $(TOP) $(1) $(2) $(3) $(SYNTH_DIR)/stages
endef

# One module's RTL against its release form: top, work folder, modules kept
# as boxes, the modules that it reads, and macro models read into both forms
RTL_EQUIV_SH := tools/rtl_equiv.sh

define rtl_equiv_run
	THREADS=$(THREADS) EQUIV_WALL=$(RTL_EQUIV_WALL) MACRO_LIBS="$(MACRO_LIBS)" MODELS="$(5)" HELD="$(6)" EDITS="$(7)" \
	    sh $(RTL_EQUIV_SH) $(1) $(2) $(RTL_EQUIV_RELEASE) $(RTL_EQUIV_RTL) "$(3)" $(4)
endef
