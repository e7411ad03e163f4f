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
