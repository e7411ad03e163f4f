# ============================================================================
# tests.mk  Clock controller, four-state and scan shift simulations
# ============================================================================

# SIM is the four-state simulator command from tools/tools.mk. It compiles
# and runs in one call, reads option files (-f) and exits non-zero on $error.

TESTS_BUILD ?= $(BUILD)/tests
TEST_SEED   ?= 1

TEST_CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TEST_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

TEST_CELLS := +define+FUNCTIONAL \
              +define+UNIT_DELAY= \
              -v $(TEST_CELL_DIR)/primitives.v \
              -v $(TEST_CELL_DIR)/sky130_fd_sc_hd.v

TEST_SRAMS := -v $(TEST_SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
              -v $(TEST_SRAM_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.v

require_simulator = $(if $(strip $(SIM)),,$(error SIM is not set, tools/tools.mk must define the simulator command))

# Run the simulator on list $(1) with log $(2) and plusargs $(4), and pass
# only when the log holds the line "$(3): PASS"
define test_run
	if $(SIM) -f $(1) +seed=$(TEST_SEED) $(4) > $(2) 2>&1 && grep -q '$(3): PASS' $(2); then \
	    status=0; \
	else \
	    status=1; \
	fi; \
	grep -h -m 10 'ERROR' $(2) || true; \
	grep -h '$(3):' $(2) || echo "$(3): no result in $(2)"; \
	exit $$status
endef

.PHONY: clock-controller-sim four-state scan-shift

# ----------------------------------------------------------------------------
# Clock controller
# ----------------------------------------------------------------------------

# clk_core at its period, clk_pb at 50 ppm slow and 50 ppm fast. The
# controller's own modules are found in rtl/ by name.
CLOCK_CONTROLLER_RTL  ?= rtl/clock_controller.sv
CLOCK_CONTROLLER_DIR  := $(TESTS_BUILD)/clock_controller
CLOCK_CONTROLLER_RUNS := core pb_slow pb_fast

clock_period_core    := 8.928
clock_period_pb_slow := 8.928446
clock_period_pb_fast := 8.927554

clock-controller-sim: $(addprefix clock-controller-sim-,$(CLOCK_CONTROLLER_RUNS))

clock-controller-sim-%:
	$(require_simulator)
	@mkdir -p $(CLOCK_CONTROLLER_DIR)
	@printf '%s\n' $(TEST_CELLS) -y rtl +libext+.sv $(CLOCK_CONTROLLER_RTL) \
	    tests/clock_controller_tb.sv > $(CLOCK_CONTROLLER_DIR)/$*.f
	@$(call test_run,$(CLOCK_CONTROLLER_DIR)/$*.f,$(CLOCK_CONTROLLER_DIR)/$*.log,clock controller,+period_ns=$(clock_period_$*))

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

FOUR_STATE_RTL ?= $(or $(RTL_FILES),$(wildcard rtl/*.sv))
FOUR_STATE_DIR := $(TESTS_BUILD)/four_state

four-state:
	$(require_simulator)
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(TEST_CELLS) $(TEST_SRAMS) $(FOUR_STATE_RTL) tests/four_state_tb.sv \
	    > $(FOUR_STATE_DIR)/files.f
	@$(call test_run,$(FOUR_STATE_DIR)/files.f,$(FOUR_STATE_DIR)/four_state.log,four state)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_NETLIST ?= $(BUILD)/flow/$(TOP)_final.v
SCAN_CHAINS  ?= $(BUILD)/flow/scan_chains.txt
SCAN_DIR     := $(TESTS_BUILD)/scan_shift

scan-shift:
	$(require_simulator)
	@mkdir -p $(SCAN_DIR)
	tclsh tests/scan_shift.tcl rubythroat_bsc $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)
	@printf '%s\n' $(TEST_CELLS) $(TEST_SRAMS) $(SCAN_NETLIST) +incdir+$(SCAN_DIR) \
	    tests/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@$(call test_run,$(SCAN_DIR)/files.f,$(SCAN_DIR)/scan_shift.log,scan shift)
