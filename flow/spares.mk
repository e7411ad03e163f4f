# ============================================================================
# spares.mk  Spare group coverage and map of the final layout
# ============================================================================

SPARE_DIR      := $(FLOW_DIR)/spares
SPARE_FINAL    := $(SPARE_DIR)/6_final.txt
SPARE_COVERAGE := $(FLOW_DIR)/reports/spare_coverage.txt

# A damaged measure leaves out the groups centred in a box, to see the
# check fail: make spare-coverage SPARE_DROP_BOX=x1,y1,x2,y2
SPARE_DROP_BOX ?=

.PHONY: spare-coverage spare-clocks

$(SPARE_FINAL): $(FLOW_DIR)/6_final.odb flow/spare_dump.tcl flow/spare_table.tcl flow/scan_domains.tcl $(FLOW_SETTINGS)
	$(call back_stage,flow/spare_dump.tcl,spare_table,SPARE_STAGE=6_final SPARE_TABLE=$@)

spare-coverage: $(SPARE_FINAL) scripts/spares.py
	@mkdir -p $(dir $(SPARE_COVERAGE))
	python3 scripts/spares.py coverage --table $(SPARE_FINAL) --stage final --sites $(SPARE_DIR)/sites.txt \
	    $(if $(SPARE_DROP_BOX),--drop-box $(SPARE_DROP_BOX) --report $(SPARE_DIR)/coverage_damaged.txt,--report $(SPARE_COVERAGE)) \
	    | grep -E '^(groups|spare flops|control|  all|  worst|  held|  clk_|  domain|sites|FAIL|damage|spare coverage)'

# Every spare flop has a clock arrival in each mode
spare-clocks: $(FLOW_DIR)/6_final.odb
	@test -n "$(ROUTER)" || { echo "spares.mk: ROUTER is not set in tools/tools.mk"; exit 1; }
	@mkdir -p $(BACK_LOGS)
	@status=0; \
	for mode in func shift capture; do \
	    $(BACK_ENV) SDC_FILE=constraints/$$mode.sdc MODE=$$mode CLOCK_STAGE=6_final \
	        $(ROUTER) scripts/spare_clocks.tcl > $(BACK_LOGS)/spare_clocks_$$mode.log 2>&1 || status=1; \
	    grep '^spare clocks' $(BACK_LOGS)/spare_clocks_$$mode.log || status=1; \
	done; \
	exit $$status
