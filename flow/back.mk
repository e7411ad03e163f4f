# ============================================================================
# back.mk  Clock tree, routing, GDS, ECO and clock figures
# ============================================================================

FLOW_DIR    ?= $(BUILD)/flow
BACK_LOGS   := $(FLOW_DIR)/logs
KIT_REF     := $(PDK_ROOT)/sky130A/libs.ref
CELL_REF    := $(KIT_REF)/sky130_fd_sc_hd
PYTHON_EXE  ?= python3

BACK_COMMON := flow/settings.tcl flow/session.tcl $(MODE_SDC) $(COMMON_SDC) $(MACRO_LIBS)

# The layout scripts read their settings from these
BACK_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=$(LAYOUT_THREADS) SDC_FILE=$(FUNC_SDC) CELL_LEF=$(CELL_LEF) \
           MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)"

# One stage of the router: script, log name, more settings
define back_stage
	@test -n "$(ROUTER)" || { echo "back.mk: ROUTER is not set in tools/tools.mk"; exit 1; }
	@mkdir -p $(BACK_LOGS)
	@echo "$(2): $(1), log in $(BACK_LOGS)/$(2).log"
	@start=$$(date +%s); \
	$(BACK_ENV) $(3) $(ROUTER) $(1) > $(BACK_LOGS)/$(2).log 2>&1 \
	    || { tail -30 $(BACK_LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

.PHONY: cts hold route final gds eco clock-report picture spare-picture

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(FLOW_DIR)/4_cts.sha: $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/clock_tree.tcl $(BACK_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.sha
	$(call back_stage,flow/cts.tcl,4_cts)

cts: $(FLOW_DIR)/4_cts.odb

# ----------------------------------------------------------------------------
# Hold in the test modes
# ----------------------------------------------------------------------------

$(FLOW_DIR)/4_hold.sha: $(FLOW_DIR)/4_cts.odb flow/mode_hold.tcl $(BACK_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/4_hold.odb: $(FLOW_DIR)/4_hold.sha
	$(call back_stage,flow/mode_hold.tcl,4_hold_shift,HOLD_INPUT=4_cts HOLD_OUTPUT=4_hold_shift SDC_FILE=$(SHIFT_SDC))
	$(call back_stage,flow/mode_hold.tcl,4_hold_capture,HOLD_INPUT=4_hold_shift HOLD_OUTPUT=4_hold SDC_FILE=$(CAPTURE_SDC) MODE_SETUP_MARGIN=0.3)

hold: $(FLOW_DIR)/4_hold.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(FLOW_DIR)/5_route.sha: $(FLOW_DIR)/4_hold.odb flow/route.tcl $(BACK_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.sha
	$(call back_stage,flow/route.tcl,5_route)

route: $(FLOW_DIR)/5_route.odb

# ----------------------------------------------------------------------------
# Views of the routed design, ECO and final views
# ----------------------------------------------------------------------------

# The ECO repairs what routing left, on the routed design's own extraction,
# or on sign-off's parasitics where ECO_SPEF_DIR names them.
ECO_SPEF_DIR    ?=
ECO_HOLD_PINS   ?=
ECO_ROUNDS      ?= 4
ECO_MODE_ROUNDS ?= capture shift
ECO_MODE_SETUP  ?= 0.12
ECO_MODE_HOLD   ?= 0.05

$(FLOW_DIR)/5_views.sha: $(FLOW_DIR)/5_route.odb flow/final.tcl $(BACK_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/5_views.odb: $(FLOW_DIR)/5_views.sha
	$(call back_stage,flow/final.tcl,5_views,FINAL_INPUT=5_route FINAL_OUTPUT=5_views)
	@cat $(FLOW_DIR)/reports/5_views_timing.txt

$(FLOW_DIR)/eco_settings.txt: FORCE
	@mkdir -p $(@D)
	@printf 'spef %s\nhold %s\nrounds %s\nmodes %s\nmargin %s\n' '$(ECO_SPEF_DIR)' '$(ECO_HOLD_PINS)' \
	    '$(ECO_ROUNDS)' '$(ECO_MODE_ROUNDS)' '$(ECO_MODE_SETUP) $(ECO_MODE_HOLD)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/5_eco.sha: $(FLOW_DIR)/5_views.odb $(FLOW_DIR)/eco_settings.txt flow/eco.tcl flow/clock_tree.tcl $(BACK_COMMON) \
                       $(wildcard $(ECO_SPEF_DIR)/*.spef) FORCE
	$(stamp)

# Later rounds start from the round before and its extraction, because
# the router's detours leave some pins of a round's new buffers over the
# slew limit. They repair slew and hold only, and follow while the flow's
# extraction shows any pin over the slew or capacitance limit, up to
# ECO_ROUNDS in all.
#
# The func rounds see neither the reset pins' paths of the test modes (the
# 8.928 ns bound from the pins, 0.2 ns short at sign-off in int21 after the
# capture stage's repair on estimates) nor the hold of the crossings, which
# run on scan_clk in shift (0.09 ns short at ff in int21, after the capture
# stage's setup repair resized them). A capture round then a shift round repair setup and
# hold on the routed extraction in their own mode, and further func rounds
# follow while any pin is over the limits. The last round's results become
# 5_eco. In int21 the flow's extraction read these reset-pin paths 0.04 ns
# better than sign-off's (-0.162 against -0.204 ns), so setup keeps 0.12 ns
# in hand; on hold the two agreed within 0.003 ns.

eco_clean = grep -q '^eco: pins over the limits: slew 0 capacitance 0$$' $(BACK_LOGS)/$(1).log

# One ECO round: input, output, more settings
define eco_round
	start=$$(date +%s); \
	echo "$(2): flow/eco.tcl, log in $(BACK_LOGS)/$(2).log"; \
	$(BACK_ENV) ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(3) \
	    $(ROUTER) flow/eco.tcl > $(BACK_LOGS)/$(2).log 2>&1 \
	    || { tail -30 $(BACK_LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_eco.sha
	$(call back_stage,flow/eco.tcl,5_eco_1,ECO_OUTPUT=5_eco_1 ECO_SPEF_DIR='$(ECO_SPEF_DIR)' ECO_HOLD_PINS='$(ECO_HOLD_PINS)')
	@last=5_eco_1; round=1; \
	slew_rounds() { \
	    while [ $$round -lt $(ECO_ROUNDS) ] && ! $(call eco_clean,$$last); do \
	        round=$$((round + 1)); \
	        $(call eco_round,$$last,5_eco_$$round,ECO_SPEF_DIR= ECO_HOLD_PINS=) || return 1; \
	        last=5_eco_$$round; \
	    done; \
	}; \
	slew_rounds || exit 1; \
	for mode in $(ECO_MODE_ROUNDS); do \
	    $(call eco_round,$$last,5_eco_$$mode,ECO_SPEF_DIR= ECO_HOLD_PINS= SDC_FILE=constraints/$$mode.sdc \
	        ECO_SETUP=1 ECO_SETUP_MARGIN=$(ECO_MODE_SETUP) ECO_HOLD_MARGIN=$(ECO_MODE_HOLD)) || exit 1; \
	    last=5_eco_$$mode; \
	done; \
	slew_rounds || exit 1; \
	grep '^eco: pins over the limits' $(BACK_LOGS)/$$last.log; \
	for suffix in .odb .def _slow.spef _fast.spef; do \
	    cp $(FLOW_DIR)/$$last$$suffix $(FLOW_DIR)/5_eco$$suffix || exit 1; \
	done; \
	cp $(BACK_LOGS)/$$last.log $(BACK_LOGS)/5_eco.log

eco: $(FLOW_DIR)/5_eco.odb

$(FLOW_DIR)/6_final.sha: $(FLOW_DIR)/5_eco.odb flow/final.tcl $(BACK_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sha
	$(call back_stage,flow/final.tcl,6_final,FINAL_INPUT=5_eco FINAL_OUTPUT=6_final)
	@cat $(FLOW_DIR)/reports/final_timing.txt

final: $(FLOW_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

GDS_LEFS  := $(CELL_REF)/techlef/sky130_fd_sc_hd__nom.tlef $(CELL_REF)/lef/sky130_fd_sc_hd.lef $(MACRO_LEFS)
GDS_CELLS := $(CELL_REF)/gds/sky130_fd_sc_hd.gds \
             $(foreach macro,$(MACROS),$(KIT_REF)/sky130_sram_macros/gds/$(macro).gds)

$(FLOW_DIR)/gds.sha: $(FLOW_DIR)/6_final.odb flow/gds.py $(GDS_LEFS) FORCE
	$(stamp)

$(FLOW_DIR)/$(TOP).gds: $(FLOW_DIR)/gds.sha
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/6_final.def --out $@ \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds))

gds: $(FLOW_DIR)/$(TOP).gds

# ----------------------------------------------------------------------------
# Slack between clk_axi and clk_core on sign-off's parasitics
# ----------------------------------------------------------------------------

PAIR_SPEF_DIR ?= $(BUILD)/signoff/full/parasitics
PAIR_REPORT   := $(FLOW_DIR)/reports/pair_slack.txt

.PHONY: pair-slack
pair-slack: $(FLOW_DIR)/6_final.odb
	@test -n "$(ROUTER)" || { echo "back.mk: ROUTER is not set in tools/tools.mk"; exit 1; }
	@mkdir -p $(BACK_LOGS) $(dir $(PAIR_REPORT))
	@: > $(PAIR_REPORT)
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    PAIR_CORNER=$$corner PAIR_DB=$(FLOW_DIR)/6_final.odb PAIR_SPEF_DIR=$(PAIR_SPEF_DIR) \
	        MACRO_LIBS="$(MACRO_LIBS)" $(ROUTER) scripts/pair_slack.tcl > $(BACK_LOGS)/pair_slack_$$corner.log 2>&1 \
	        || { tail -5 $(BACK_LOGS)/pair_slack_$$corner.log; exit 1; }; \
	    grep '^pair slack: ' $(BACK_LOGS)/pair_slack_$$corner.log >> $(PAIR_REPORT); \
	done
	@test $$(grep -c ' to ' $(PAIR_REPORT)) -eq 6 || { echo "pair-slack: 6 lines expected in $(PAIR_REPORT)"; exit 1; }
	@cat $(PAIR_REPORT)

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# Limits may be lowered on the command line, for example to see the script
# fail: make clock-report CLOCK_INSERTION_LIMIT=1.0
CLOCK_STAGE           ?= 6_final
CLOCK_SPEF_DIR        ?=
CLOCK_INSERTION_LIMIT ?= 4.5
CLOCK_SKEW_LIMIT      ?= 0.7
CLOCK_FAMILY_LIMIT    ?= 0.7
CLOCK_SDC_DIR         ?= constraints
CLOCK_REPORT          := $(FLOW_DIR)/reports/clock_report.txt

clock-report: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	@test -n "$(ROUTER)" || { echo "back.mk: ROUTER is not set in tools/tools.mk"; exit 1; }
	@mkdir -p $(BACK_LOGS) $(dir $(CLOCK_REPORT))
	@: > $(CLOCK_REPORT)
	@status=0; \
	for mode in func shift capture; do \
	    $(BACK_ENV) SDC_FILE=$(CLOCK_SDC_DIR)/$$mode.sdc MODE=$$mode CLOCK_STAGE=$(CLOCK_STAGE) \
	        CLOCK_SPEF_DIR='$(CLOCK_SPEF_DIR)' CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	        CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_FAMILY_LIMIT=$(CLOCK_FAMILY_LIMIT) \
	        $(ROUTER) scripts/clock_report.tcl > $(BACK_LOGS)/clock_report_$$mode.log 2>&1 || status=1; \
	    grep '^FIGURE' $(BACK_LOGS)/clock_report_$$mode.log >> $(CLOCK_REPORT) || status=1; \
	    grep -q '^clock_report: 0 failed' $(BACK_LOGS)/clock_report_$$mode.log || status=1; \
	done; \
	grep -v 'unclocked' $(CLOCK_REPORT); \
	echo "clock-report: $$(grep -c 'FAIL$$' $(CLOCK_REPORT)) of $$(wc -l < $(CLOCK_REPORT)) figures failed"; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

doc/layout.png: $(FLOW_DIR)/6_final.odb $(CELL_LEF) flow/final_picture.tcl
	@mkdir -p $(BACK_LOGS)
	$(BACK_ENV) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/final_picture.tcl \
	    > $(BACK_LOGS)/picture.log 2>&1 || { tail -20 $(BACK_LOGS)/picture.log; exit 1; }

picture: doc/layout.png

# The final stage writes the DEF after the database
$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.odb ;

doc/spares.png: $(FLOW_DIR)/6_final.def $(MACRO_LEFS) flow/spare_picture.py
	@mkdir -p $(BACK_LOGS)
	FLOW_DIR=$(FLOW_DIR) MACRO_LEFS="$(MACRO_LEFS)" SPARE_DEF=$< PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/spare_picture.py \
	    > $(BACK_LOGS)/spare_picture.log 2>&1 || { tail -20 $(BACK_LOGS)/spare_picture.log; exit 1; }
	@grep '^spare_picture:' $(BACK_LOGS)/spare_picture.log

spare-picture: doc/spares.png

# ----------------------------------------------------------------------------
# Coupling of the nets ahead of set and reset pins
# ----------------------------------------------------------------------------

# A report for the reset trees, which no check judges for crosstalk; see
# scripts/reset_coupling.py for what the share leaves out.
RESET_SPEF   ?= $(BUILD)/signoff/full/parasitics/ss_100C_1v60.spef
RESET_REPORT := $(FLOW_DIR)/reports/reset_coupling.txt

.PHONY: reset-coupling
reset-coupling: $(FLOW_DIR)/6_final.odb
	@test -n "$(ROUTER)" || { echo "back.mk: ROUTER is not set in tools/tools.mk"; exit 1; }
	@mkdir -p $(BACK_LOGS) $(dir $(RESET_REPORT))
	RESET_DB=$(FLOW_DIR)/6_final.odb RESET_NETS=$(FLOW_DIR)/reports/reset_nets.txt \
	    $(ROUTER) scripts/reset_nets.tcl > $(BACK_LOGS)/reset_nets.log 2>&1 \
	    || { tail -5 $(BACK_LOGS)/reset_nets.log; exit 1; }
	python3 scripts/reset_coupling.py $(FLOW_DIR)/reports/reset_nets.txt $(RESET_SPEF) --top 20 > $(RESET_REPORT)
	@cat $(RESET_REPORT)
