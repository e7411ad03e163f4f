# ============================================================================
# flow.mk  Floorplan, power grid, scan and placement stages
# ============================================================================

FLOW_DIR      := $(BUILD)/flow
FLOW_LOGS     := $(FLOW_DIR)/logs
FLOW_SETTINGS := flow/settings.tcl
KLAYOUT       ?= klayout
PLACED_PICTURE := doc/placed.png
PICTURE_WIDTH  := 1200

PLACED_DEF      := $(FLOW_DIR)/3_place.def
FLOW_NETLIST    ?= $(FLOW_DIR)/3_place.v
FLOW_CI_TARGETS += place place-timing trunk
FLOORPLAN_CHECK := check-floorplan

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_NETLIST) THREADS=$(LAYOUT_THREADS) CELL_LEF=$(CELL_LEF) \
           MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" FUNC_SDC=$(FUNC_SDC)

# Runs one stage script in the router, with its log in the build folder
define flow_run
	$(if $(ROUTER),,$(error ROUTER is not set: tools/tools.mk names the router))
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(ROUTER) $(1) > $(FLOW_LOGS)/$(2).log 2>&1 \
	    || { tail -30 $(FLOW_LOGS)/$(2).log; exit 1; }
endef

.PHONY: floorplan pdn gp spares scan place place-timing trunk check-floorplan placed-picture

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/views/inputs.sha: flow/cell_views.sh FORCE
	$(stamp)

$(CELL_LEF): $(BUILD)/views/inputs.sha
	sh flow/cell_views.sh $@

$(FLOW_DIR)/1_floorplan.sha: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS) \
                             $(CELL_LEF) $(MACRO_LEFS) $(MACRO_LIBS) FORCE
	$(stamp)

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sha
	$(call flow_run,flow/floorplan.tcl,1_floorplan)
	grep -E '^(Outline|Row|Taps)' $(FLOW_LOGS)/1_floorplan.log

$(FLOW_DIR)/2_pdn.sha: $(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_pdn.sha
	$(call flow_run,flow/pdn.tcl,2_pdn)

$(FLOW_DIR)/3_scan.sha: $(FLOW_DIR)/2_pdn.odb flow/scan_replace.tcl flow/scan_domains.tcl \
                        $(FLOW_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.sha
	$(call flow_run,flow/scan_replace.tcl,3_scan)
	grep -E '^(Scan flops|Left unscanned)' $(FLOW_LOGS)/3_scan.log

$(FLOW_DIR)/3_gp.sha: $(FLOW_DIR)/3_scan.odb flow/global_place.tcl flow/fanout_tree.tcl $(FLOW_SETTINGS) \
                      $(ESTIMATE_HOOK) $(FUNC_SDC) $(COMMON_SDC) FORCE
	$(stamp)

$(FLOW_DIR)/3_gp.odb: $(FLOW_DIR)/3_gp.sha
	$(call flow_run,flow/global_place.tcl,3_gp)
	grep -E '^(Port buffers|SRAM drivers|Control region|Handshake region|Reset trees)' $(FLOW_LOGS)/3_gp.log

$(FLOW_DIR)/3_spares.sha: $(FLOW_DIR)/3_gp.odb flow/spares.tcl flow/spare_table.tcl flow/scan_domains.tcl \
                          flow/clock_tree.tcl scripts/spares.py $(FLOW_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/3_spares.odb: $(FLOW_DIR)/3_spares.sha
	$(call flow_run,flow/spares.tcl,3_spares)
	grep -E '^(spare|spares)' $(FLOW_LOGS)/3_spares.log

$(FLOW_DIR)/3_stitch.sha: $(FLOW_DIR)/3_spares.odb flow/scan_stitch.tcl flow/scan_domains.tcl \
                          $(FLOW_SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/3_stitch.odb $(FLOW_DIR)/scan_chains.txt &: $(FLOW_DIR)/3_stitch.sha
	$(call flow_run,flow/scan_stitch.tcl,3_stitch)
	grep '^Chain' $(FLOW_LOGS)/3_stitch.log

$(FLOW_DIR)/3_place.sha: $(FLOW_DIR)/3_stitch.odb flow/place.tcl flow/fanout_tree.tcl $(FLOW_SETTINGS) \
                         $(ESTIMATE_HOOK) $(FUNC_SDC) $(COMMON_SDC) FORCE
	$(stamp)

$(FLOW_DIR)/3_place.odb $(PLACED_DEF) $(FLOW_DIR)/3_place.v &: $(FLOW_DIR)/3_place.sha
	$(call flow_run,flow/place.tcl,3_place)

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn:       $(FLOW_DIR)/2_pdn.odb
gp:        $(FLOW_DIR)/3_gp.odb
spares:    $(FLOW_DIR)/3_spares.odb
scan:      $(FLOW_DIR)/3_stitch.odb
place:     $(FLOW_DIR)/3_place.odb

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

# Slow-corner timing of each mode at placement, ideal clocks
place-timing: $(FLOW_DIR)/3_place.odb
	@for mode in func capture shift; do \
	    $(FLOW_ENV) MODE=$$mode MODE_SDC=constraints/$$mode.sdc $(ROUTER) flow/place_timing.tcl \
	        > $(FLOW_LOGS)/place_timing_$$mode.log 2>&1 \
	        || { tail -30 $(FLOW_LOGS)/place_timing_$$mode.log; exit 1; }; \
	    tail -n 1 $(FLOW_LOGS)/place_timing_$$mode.log; \
	done

trunk: $(FLOW_DIR)/1_floorplan.odb
	$(call flow_run,flow/trunk.tcl,trunk)
	cat $(FLOW_DIR)/reports/trunk.txt

check-floorplan: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/scan_chains.txt
	$(call flow_run,flow/check_floorplan.tcl,check_floorplan)
	grep -E '^(FAIL|FLOORPLAN)' $(FLOW_LOGS)/check_floorplan.log

placed-picture: $(PLACED_DEF)
	FLOW_DIR=$(FLOW_DIR) MACRO_LEFS="$(MACRO_LEFS)" PICTURE=$(PLACED_PICTURE) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/placed_picture.py
