# ============================================================================
# unit.mk  Unit testbenches of every unit, on the simulator of tools/tools.mk
# ============================================================================

# One runner for every unit bench. Each run compiles its bench with the RTL
# modules that it needs and the kit's cell and SRAM models, and runs it on
# the four-state simulator (SIM, sim_run). A run passes only when the
# simulator exits 0 and the log holds the bench's PASS line; a bench ends
# with $fatal on a failed check, which makes the simulator exit non-zero.
#
#   make unit                every run below, all of them, then the verdict
#   make unit-NAME           one run
#   make unit UNIT_RTL=DIR   the same runs against another copy of the RTL

UNIT_DIR ?= $(BUILD)/unit
UNIT_RTL ?= rtl

# ----------------------------------------------------------------------------
# Benches and the RTL modules that each compiles
# ----------------------------------------------------------------------------

unit_demod_modules := clock_gate protection_demod seed_loader front_end farrow_evaluator \
                      elastic_buffer equalizer carrier_recovery sine_table

unit_modules_async_fifo        := clock_gate sync_bit clock_mux reset_sync async_fifo
unit_modules_handshake         := clock_gate sync_bit clock_mux reset_sync handshake
unit_modules_axi_regs          := clock_gate axi_regs
unit_modules_axi_core_transfer := clock_gate sync_bit clock_mux reset_sync axi_core_transfer
unit_modules_reset_sync        := sync_bit clock_mux reset_sync
unit_modules_clock_controller  := clock_gate clock_or sync_bit_preset clock_controller
unit_modules_uw_correlator     := clock_gate uw_correlator
unit_modules_shadow_manager    := clock_gate shadow_manager snapshot_skid event_counter sram_256x32
unit_modules_frame_selector    := clock_gate frame_selector symbol_slicer output_fifo event_counter \
                                  align_buffer sram_512x32
unit_modules_core_domain       := clock_gate core_domain shadow_manager snapshot_skid uw_correlator \
                                  align_buffer frame_selector symbol_slicer output_fifo event_counter \
                                  sram_512x32 sram_256x32
unit_modules_alignment         := $(unit_modules_core_domain)
unit_modules_slip              := $(unit_modules_core_domain)
unit_modules_miss              := $(unit_modules_core_domain)
unit_modules_protection_demod  := $(unit_demod_modules)
unit_modules_carrier_recovery  := clock_gate carrier_recovery sine_table
unit_modules_sram              := clock_gate sram_512x32 sram_256x32
unit_modules_align_buffer      := clock_gate align_buffer sram_512x32
unit_modules_seed_loader       := clock_gate seed_loader
unit_modules_equalizer         := clock_gate equalizer
unit_modules_seed_status       := $(basename $(notdir $(RTL_FILES)))

# ----------------------------------------------------------------------------
# Runs: each names its bench, and may add parameters and plusargs
# ----------------------------------------------------------------------------

# Control and crossing units
UNIT_RUNS := async_fifo_28x16 async_fifo_34x8 handshake_axi_to_pb handshake_pb_to_axi \
             axi_regs axi_core_transfer reset_sync clock_controller

unit_bench_async_fifo_28x16     := async_fifo
unit_params_async_fifo_28x16    := -GWIDTH=28 -GDEPTH=16
unit_bench_async_fifo_34x8      := async_fifo
unit_params_async_fifo_34x8     := -GWIDTH=34 -GDEPTH=8
unit_bench_handshake_axi_to_pb  := handshake
unit_args_handshake_axi_to_pb   := +send_half=8.928 +receive_half=4.4642
unit_bench_handshake_pb_to_axi  := handshake
unit_args_handshake_pb_to_axi   := +send_half=4.4642 +receive_half=8.928

# clk_core units
UNIT_RUNS += uw_correlator shadow_manager frame_selector core_domain

# Pairing after a gap in either branch, a slip of the working count and a
# missed unique word in each branch
UNIT_RUNS += slip_gap_pb slip_gap_wk slip_drop slip_miss
$(foreach test,gap_pb gap_wk drop miss, \
    $(eval unit_bench_slip_$(test) := slip) \
    $(eval unit_args_slip_$(test)  := +test=$(test)))

# A missed unique word of the working branch alone, of the protection branch
# carrying alone, of the carrying branch before pairing with the protection
# branch behind and ahead, and of either paired branch
miss_tests := alone_wk alone_pb before_pair_lag before_pair_lead paired_pb paired_wk
UNIT_RUNS += $(addprefix miss_,$(miss_tests))
$(foreach test,$(miss_tests), \
    $(eval unit_bench_miss_$(test) := miss) \
    $(eval unit_args_miss_$(test)  := +test=$(test)))

# SRAM wrappers, alignment buffer and seed loader
# A _scan run holds scan_en high, which opens every clock gate of the unit.
# The wrappers' read data then follows the macro at every edge, and the
# buffer must still return every word that it is asked for.
UNIT_RUNS += sram_512x32 sram_512x32_scan sram_256x32 sram_256x32_scan \
             align_buffer align_buffer_scan seed_loader

$(foreach depth,512 256, \
    $(eval unit_bench_sram_$(depth)x32       := sram) \
    $(eval unit_params_sram_$(depth)x32      := -GDEPTH=$(depth)) \
    $(eval unit_bench_sram_$(depth)x32_scan  := sram) \
    $(eval unit_params_sram_$(depth)x32_scan := -GDEPTH=$(depth)) \
    $(eval unit_args_sram_$(depth)x32_scan   := +scan_en))
unit_bench_align_buffer_scan := align_buffer
unit_args_align_buffer_scan  := +scan_en

# Demodulator: the tests of the default EQ_TAPS build
unit_demod_tests := exact exact256 carrier slow fast hold seed channel
UNIT_RUNS += $(addprefix demod_,$(unit_demod_tests)) demod_qam64 demod_qam64_phase0 demod_qam256 \
             demod_qam_seed_error_2 demod_qam_seed_error_3 \
             demod_unlocked_1 demod_unlocked_2 demod_unlocked_3

$(foreach test,$(unit_demod_tests),$(eval unit_bench_demod_$(test) := protection_demod))
$(foreach test,$(unit_demod_tests),$(eval unit_args_demod_$(test) := +test=$(test)))

unit_bench_demod_qam64              := protection_demod
unit_args_demod_qam64               := +test=qam +order=2
unit_bench_demod_qam64_phase0       := protection_demod
unit_args_demod_qam64_phase0        := +test=qam +order=2 +phase=0
unit_bench_demod_qam256             := protection_demod
unit_args_demod_qam256              := +test=qam +order=3
unit_bench_demod_qam_seed_error_2   := protection_demod
unit_args_demod_qam_seed_error_2    := +test=qam +order=2 +error=1.5e-4
unit_bench_demod_qam_seed_error_3   := protection_demod
unit_args_demod_qam_seed_error_3    := +test=qam +order=3 +error=1.5e-4
$(foreach order,1 2 3,$(eval unit_bench_demod_unlocked_$(order) := protection_demod))
$(foreach order,1 2 3,$(eval unit_args_demod_unlocked_$(order) := +test=unlocked +order=$(order)))

# Demodulator: the ends of the accepted EQ_TAPS range
UNIT_RUNS += demod_exact_8 demod_channel_8 demod_exact_20 demod_channel_20
$(foreach taps,8 20,$(foreach test,exact channel, \
    $(eval unit_bench_demod_$(test)_$(taps) := protection_demod) \
    $(eval unit_params_demod_$(test)_$(taps) := -GEQ_TAPS=$(taps)) \
    $(eval unit_args_demod_$(test)_$(taps) := +test=$(test))))

# Alignment in the clk_core datapath, with pair reads under decoder stalls
# and the largest offset in every branch role beside a control one below
UNIT_RUNS += alignment_pacing alignment_offset_2047 alignment_offset_2046

unit_bench_alignment_pacing := alignment
unit_args_alignment_pacing  := +test=pacing
$(foreach offset,2047 2046, \
    $(eval unit_bench_alignment_offset_$(offset) := alignment) \
    $(eval unit_args_alignment_offset_$(offset)  := +test=offset +offset=$(offset)))

# Carrier loop timing: derotator input to phase, filter and NCO update
UNIT_RUNS += carrier_loop
unit_bench_carrier_loop := carrier_recovery

# Equalizer arithmetic at the ends of the tap, input and LMS_MU ranges
UNIT_RUNS += equalizer

# Seed report of a switch after a clk_core reset, and of one without it
UNIT_RUNS += seed_status seed_status_control
unit_bench_seed_status_control := seed_status
unit_args_seed_status_control  := +control

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

unit_bench_of = $(or $(unit_bench_$(1)),$(1))

.PHONY: unit unit-list $(addprefix unit-,$(UNIT_RUNS))

unit-list:
	@printf '%s\n' $(UNIT_RUNS)

# Each run writes its file list and log under UNIT_DIR/NAME
$(addprefix unit-,$(UNIT_RUNS)): unit-%:
	$(require_simulator)
	@mkdir -p $(UNIT_DIR)/$*
	@printf '%s\n' $(BENCH_MODELS) $(unit_params_$*) \
	    $(patsubst %,$(UNIT_RTL)/%.sv,$(unit_modules_$(call unit_bench_of,$*))) \
	    tests/unit/$(call unit_bench_of,$*)_tb.sv > $(UNIT_DIR)/$*/files.f
	@if $(call sim_run,$(UNIT_DIR)/$*/files.f,$(call unit_bench_of,$*)_tb) \
	        +seed=$(TEST_SEED) $(unit_args_$*) > $(UNIT_DIR)/$*/run.log 2>&1 \
	        && grep -q -E '^PASS |: PASS' $(UNIT_DIR)/$*/run.log; then \
	    echo "PASS  unit $*"; \
	else \
	    grep -h -m 5 -E 'FAIL|ERROR|[Ee]rror' $(UNIT_DIR)/$*/run.log || true; \
	    echo "FAIL  unit $*  ($(UNIT_DIR)/$*/run.log)"; \
	    exit 1; \
	fi

# Every run goes, and the target fails if any run failed. A known miss is
# listed in signoff/pending as "unit_NAME reason" (a project's own key,
# without a colon) and printed as MISS with
# the others, so that it is seen as known; it still fails the target. A
# listed run that passes also fails the target, since its row must go.
UNIT_PENDING ?= signoff/pending

unit:
	@failed=""; stale=""; listed=""; \
	for run in $(UNIT_RUNS); do \
	    if $(MAKE) --no-print-directory unit-$$run; then \
	        if grep -q -E "^unit_$$run([[:space:]]|$$)" $(UNIT_PENDING) 2> /dev/null; then \
	            stale="$$stale $$run"; \
	        fi; \
	    elif grep -q -E "^unit_$$run[[:space:]]" $(UNIT_PENDING) 2> /dev/null; then \
	        listed="$$listed $$run"; \
	    else \
	        failed="$$failed $$run"; \
	    fi; \
	done; \
	for run in $$listed; do echo "MISS  unit $$run, listed in $(UNIT_PENDING)"; done; \
	for run in $$stale; do echo "FAIL  unit $$run passes but is listed in $(UNIT_PENDING): remove its row"; done; \
	if [ -n "$$failed$$stale$$listed" ]; then \
	    echo "unit: FAIL, $(words $(UNIT_RUNS)) runs, unlisted misses:$${failed:- none},"\
	         "listed misses:$${listed:- none}, listed but passing:$${stale:- none}"; \
	    exit 1; \
	else \
	    echo "unit: PASS, $(words $(UNIT_RUNS)) runs"; \
	fi
