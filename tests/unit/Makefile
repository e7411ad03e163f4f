# ============================================================================
# Makefile  Unit testbenches of the control and crossing modules
# ============================================================================

ROOT      := $(abspath ../..)
BUILD     ?= $(ROOT)/build/unit
RTL       := $(ROOT)/rtl
KIT       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
VERILATOR ?= verilator
SEED      ?= 1

KIT_FILES := -DFUNCTIONAL -DUNIT_DELAY= $(KIT)/primitives.v $(KIT)/sky130_fd_sc_hd.v
FLAGS     := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

# ----------------------------------------------------------------------------
# Benches and their sources
# ----------------------------------------------------------------------------

async_fifo_FILES        := clock_gate sync_bit clock_mux reset_sync async_fifo
handshake_FILES         := clock_gate sync_bit clock_mux reset_sync handshake
axi_regs_FILES          := clock_gate axi_regs
axi_core_transfer_FILES := clock_gate sync_bit clock_mux reset_sync axi_core_transfer
reset_sync_FILES        := sync_bit clock_mux reset_sync
clock_controller_FILES  := clock_gate clock_or sync_bit_preset clock_controller

BENCHES := async_fifo handshake axi_regs axi_core_transfer reset_sync clock_controller

# One run per line: bench, then its arguments
RUNS := async_fifo_28x16 async_fifo_34x8 handshake_axi_to_pb handshake_pb_to_axi \
        axi_regs axi_core_transfer reset_sync clock_controller

async_fifo_28x16_BENCH    := async_fifo
async_fifo_28x16_BUILD    := -GWIDTH=28 -GDEPTH=16
async_fifo_34x8_BENCH     := async_fifo
async_fifo_34x8_BUILD     := -GWIDTH=34 -GDEPTH=8
handshake_axi_to_pb_BENCH := handshake
handshake_axi_to_pb_ARGS  := +send_half=8.928 +receive_half=4.4642
handshake_pb_to_axi_BENCH := handshake
handshake_pb_to_axi_ARGS  := +send_half=4.4642 +receive_half=8.928

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

.PHONY: all clean $(RUNS)

all: $(RUNS)

bench_of = $(or $($(1)_BENCH),$(1))

$(RUNS):
	@mkdir -p $(BUILD)/$@
	$(VERILATOR) $(FLAGS) $($@_BUILD) --Mdir $(BUILD)/$@ --top-module $(call bench_of,$@)_tb \
	  $(KIT_FILES) $(patsubst %,$(RTL)/%.sv,$($(call bench_of,$@)_FILES)) \
	  $(call bench_of,$@)_tb.sv > $(BUILD)/$@/build.log 2>&1 || (tail -20 $(BUILD)/$@/build.log; false)
	$(BUILD)/$@/V$(call bench_of,$@)_tb +seed=$(SEED) $($@_ARGS) > $(BUILD)/$@/run.log 2>&1; \
	  status=$$?; grep -e PASS -e FAIL -e ERROR $(BUILD)/$@/run.log | head -20; \
	  grep -q ': PASS' $(BUILD)/$@/run.log && [ $$status -eq 0 ] || { echo "$@: FAIL"; exit 1; }

clean:
	rm -rf $(BUILD)
