# ============================================================================
# cases.mk  Testbench cases from the reference model
# ============================================================================

CASES_DIR      := tests/cases
CASES_LONG_DIR := $(BUILD)/bench/long
CASES_SYMBOLS  := 100000
CASES_SOURCES  := tests/make_cases.py model/rubythroat_model.py

.PHONY: cases cases-long

cases: $(CASES_DIR)/workload_cfg.hex

$(CASES_DIR)/workload_cfg.hex: $(CASES_SOURCES)
	python3 tests/make_cases.py --out $(CASES_DIR)

# The ppm runs at full length, outside sign-off: +cases=$(CASES_LONG_DIR) +symbols=$(CASES_SYMBOLS)
cases-long: $(CASES_SOURCES)
	python3 tests/make_cases.py --out $(CASES_LONG_DIR) --long $(CASES_SYMBOLS)

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

.PHONY: model-check

model-check:
	python3 tests/model_check.py

# ----------------------------------------------------------------------------
# Clock offset runs at full length
# ----------------------------------------------------------------------------

PPM_LONG_DIR := $(BUILD)/ppm_long

.PHONY: ppm-long

# R1 asks for at least 100,000 symbols at clk_pb +50 and -50 ppm, which is
# longer than the sign-off bench allows, so these runs stand outside it
ppm-long: cases-long
	mkdir -p $(PPM_LONG_DIR)
	printf '%s\n' $(BENCH_MODELS) > $(PPM_LONG_DIR)/files.f
	python3 -c 'import json; d = json.load(open("design.json")); \
	    print("\n".join(d["files"] + d["bench"]["files"]))' >> $(PPM_LONG_DIR)/files.f
	status=0; \
	for run in ppm_plus ppm_minus; do \
	    log=$(PPM_LONG_DIR)/$$run.log; \
	    if $(call sim_run,$(PPM_LONG_DIR)/files.f,$(TOP)_tb) +test=$$run +cases=$(CASES_LONG_DIR) \
	        +symbols=$(CASES_SYMBOLS) +period_ns=8.928 > $$log 2>&1 \
	        && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS  $$run, $(CASES_SYMBOLS) symbols"; \
	    else \
	        echo "FAIL  $$run  ($$log)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Protection demodulator against the model
# ----------------------------------------------------------------------------

DEMOD_EXACT_DIR := $(BUILD)/demod_exact
DEMOD_EXACT_RTL := clock_gate protection_demod seed_loader front_end farrow_evaluator \
                   elastic_buffer equalizer carrier_recovery sine_table

.PHONY: demod-exact

# The demodulator alone, traced in every cycle and compared with the model's
# soft symbols, metric, lock flag and loop state
demod-exact:
	mkdir -p $(DEMOD_EXACT_DIR)
	printf '%s\n' $(BENCH_MODELS) $(DEMOD_EXACT_RTL:%=rtl/%.sv) tests/demod_exact_tb.sv \
	    > $(DEMOD_EXACT_DIR)/files.f
	python3 tests/demod_exact.py --out $(DEMOD_EXACT_DIR) \
	    --sim "$(call sim_run,$(DEMOD_EXACT_DIR)/files.f,demod_exact_tb)"
