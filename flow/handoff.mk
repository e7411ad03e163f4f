# ============================================================================
# handoff.mk  Hand-off views of the final layout and their check
# ============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_STAGE   := 6_final
HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_FINAL   := $(BUILD)/flow/$(HANDOFF_STAGE).odb
HANDOFF_GDS     := $(BUILD)/flow/$(TOP).gds
HANDOFF_NETLIST := $(BUILD)/flow/$(TOP)_final.v
STA             ?= sta

HANDOFF_ENV = FLOW_DIR=$(BUILD)/flow THREADS=$(LAYOUT_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) \
              HANDOFF_STAGE=$(HANDOFF_STAGE) MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)"

# One router session: script, log name, more settings
define handoff_run
	@test -n "$(ROUTER)" || { echo "handoff.mk: ROUTER is not set in tools/tools.mk"; exit 1; }
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(3) $(ROUTER) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	    || { tail -30 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

.PHONY: handoff check-handoff

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	cp $(HANDOFF_NETLIST) $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).pins $(HANDOFF_DIR)/$(TOP)_pg.v &: \
        $(HANDOFF_FINAL) flow/handoff_abstract.tcl flow/handoff_lef.py flow/settings.tcl
	$(call handoff_run,flow/handoff_abstract.tcl,abstract)
	python3 flow/handoff_lef.py --lef $(HANDOFF_DIR)/work/$(TOP).full.lef --out $(HANDOFF_DIR)/$(TOP).lef

# The flow extracts the slow and fast corners with the final database
$(HANDOFF_DIR)/$(TOP)_ss_100C_1v60.spef: $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	cp $(BUILD)/flow/$(HANDOFF_STAGE)_slow.spef $@

$(HANDOFF_DIR)/$(TOP)_ff_n40C_1v95.spef: $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	cp $(BUILD)/flow/$(HANDOFF_STAGE)_fast.spef $@

$(HANDOFF_DIR)/$(TOP)_tt_025C_1v80.spef: $(HANDOFF_FINAL) flow/handoff_extract.tcl flow/settings.tcl
	$(call handoff_run,flow/handoff_extract.tcl,extract_tt)

# The spare map is written from the table of the final layout
$(HANDOFF_DIR)/$(TOP)_spares.txt: $(BUILD)/flow/spares/$(HANDOFF_STAGE).txt flow/spare_map.py
	@mkdir -p $(@D)
	python3 flow/spare_map.py write --table $< --out $@

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

HANDOFF_VIEW_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/view_sdc/$(mode).sdc)

$(HANDOFF_VIEW_SDC) &: $(MODE_SDC) $(COMMON_SDC) flow/handoff_sdc.py
	python3 flow/handoff_sdc.py views --constraints constraints --out $(HANDOFF_DIR)/view_sdc

# One session for each mode and corner
define handoff_view
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib $(HANDOFF_DIR)/work/arrival_$(1)_$(2).txt &: \
        $(HANDOFF_FINAL) $(HANDOFF_DIR)/$(TOP)_$(2).spef $(HANDOFF_VIEW_SDC) $(MACRO_LIBS) \
        flow/handoff_views.tcl flow/settings.tcl
	$$(call handoff_run,flow/handoff_views.tcl,views_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(2).spef HANDOFF_SDC_DIR=$(HANDOFF_DIR)/view_sdc)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(mode),$(corner)))))

HANDOFF_LIBS     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_ARRIVALS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/arrival_$(mode)_$(corner).txt))

# ----------------------------------------------------------------------------
# Chip-top constraints
# ----------------------------------------------------------------------------

HANDOFF_TEMPLATES := $(wildcard handoff/*.sdc)
HANDOFF_CHIP_SDC  := $(patsubst handoff/%,$(HANDOFF_DIR)/sdc/%,$(HANDOFF_TEMPLATES)) \
                     $(HANDOFF_DIR)/sdc/crossings.sdc $(HANDOFF_DIR)/sdc/arrival.sdc

$(HANDOFF_CHIP_SDC) &: $(HANDOFF_TEMPLATES) constraints/crossings.sdc $(HANDOFF_ARRIVALS) flow/handoff_sdc.py
	python3 flow/handoff_sdc.py chip --templates handoff --constraints constraints \
	    --arrivals $(HANDOFF_DIR)/work --out $(HANDOFF_DIR)/sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_VIEWS_BUILT := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).pins \
                       $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_pg.v $(HANDOFF_SPEFS) $(HANDOFF_LIBS) \
                       $(HANDOFF_CHIP_SDC) $(HANDOFF_DIR)/$(TOP)_spares.txt

handoff: $(HANDOFF_VIEWS_BUILT)
	@echo "handoff: $(words $^) files in $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The check reads the views in HANDOFF_VIEWS, so a damaged copy can be
# checked in place of the built ones: make check-handoff HANDOFF_VIEWS=DIR
HANDOFF_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_CHECK := $(HANDOFF_VIEWS)/check
HANDOFF_TOLERANCE ?= 0.03

HANDOFF_CHECKED := $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_VIEWS)/%,$(HANDOFF_VIEWS_BUILT))

# Flat timing of the routed block reads the flow's own parasitics, and the
# typical corner's from the built views
HANDOFF_FLAT_SPEF_ss_100C_1v60 := $(BUILD)/flow/$(HANDOFF_STAGE)_slow.spef
HANDOFF_FLAT_SPEF_tt_025C_1v80 := $(HANDOFF_DIR)/$(TOP)_tt_025C_1v80.spef
HANDOFF_FLAT_SPEF_ff_n40C_1v95 := $(BUILD)/flow/$(HANDOFF_STAGE)_fast.spef

check-handoff: $(HANDOFF_CHECKED) $(HANDOFF_VIEW_SDC) $(HANDOFF_DIR)/$(TOP)_tt_025C_1v80.spef \
               flow/handoff_check.py flow/handoff_top.py flow/handoff_timing.tcl flow/spare_map.py
	@test -n "$(ROUTER)" || { echo "handoff.mk: ROUTER is not set in tools/tools.mk"; exit 1; }
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	python3 flow/handoff_check.py layout --lef $(HANDOFF_VIEWS)/$(TOP).lef \
	    --def $(BUILD)/flow/$(HANDOFF_STAGE).def --pins $(HANDOFF_VIEWS)/$(TOP).pins || status=1; \
	python3 flow/handoff_check.py files --netlist $(HANDOFF_VIEWS)/$(TOP).v --pg $(HANDOFF_VIEWS)/$(TOP)_pg.v \
	    --reference-netlist $(HANDOFF_NETLIST) --def $(BUILD)/flow/$(HANDOFF_STAGE).def \
	    --gds $(HANDOFF_VIEWS)/$(TOP).gds --reference-gds $(HANDOFF_GDS) \
	    --spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(TOP)_$(corner).spef) \
	    --reference-spef $(HANDOFF_FLAT_SPEF_ss_100C_1v60) - $(HANDOFF_FLAT_SPEF_ff_n40C_1v95) || status=1; \
	python3 flow/spare_map.py check --map $(HANDOFF_VIEWS)/$(TOP)_spares.txt \
	    --def $(BUILD)/flow/$(HANDOFF_STAGE).def || status=1; \
	python3 flow/handoff_top.py --lef $(HANDOFF_VIEWS)/$(TOP).lef --out $(HANDOFF_CHECK)/rubythroat_chip_test.v || status=1; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        case $$corner in \
	            ss_*) spef=$(HANDOFF_FLAT_SPEF_ss_100C_1v60) ;; \
	            tt_*) spef=$(HANDOFF_FLAT_SPEF_tt_025C_1v80) ;; \
	            *)    spef=$(HANDOFF_FLAT_SPEF_ff_n40C_1v95) ;; \
	        esac; \
	        $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_VIEW=flat \
	            HANDOFF_SPEF=$$spef HANDOFF_SDC_DIR=$(HANDOFF_DIR)/view_sdc \
	            HANDOFF_FIGURES=$(HANDOFF_CHECK)/flat_$${mode}_$$corner.txt \
	            $(ROUTER) flow/handoff_timing.tcl > $(HANDOFF_CHECK)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	        for tool in router sta; do \
	            [ $$tool = router ] && run="$(ROUTER)" || run="$(STA) -no_splash -exit"; \
	            $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_VIEW=liberty \
	                HANDOFF_LIB=$(HANDOFF_VIEWS)/$(TOP)_$${mode}_$$corner.lib HANDOFF_LEF=$(HANDOFF_VIEWS)/$(TOP).lef \
	                HANDOFF_TOP_V=$(HANDOFF_CHECK)/rubythroat_chip_test.v HANDOFF_SDC_DIR=$(HANDOFF_VIEWS)/sdc \
	                HANDOFF_FIGURES=$(HANDOFF_CHECK)/top_$${tool}_$${mode}_$$corner.txt \
	                $$run flow/handoff_timing.tcl > $(HANDOFF_CHECK)/top_$${tool}_$${mode}_$$corner.log 2>&1 || status=1; \
	        done; \
	        $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_VIEW=chip \
	            HANDOFF_NETLIST=$(HANDOFF_VIEWS)/$(TOP).v HANDOFF_SPEF=$(HANDOFF_VIEWS)/$(TOP)_$$corner.spef \
	            HANDOFF_TOP_V=$(HANDOFF_CHECK)/rubythroat_chip_test.v HANDOFF_SDC_DIR=$(HANDOFF_VIEWS)/sdc \
	            HANDOFF_FIGURES=$(HANDOFF_CHECK)/top_chip_$${mode}_$$corner.txt \
	            $(ROUTER) flow/handoff_timing.tcl > $(HANDOFF_CHECK)/top_chip_$${mode}_$$corner.log 2>&1 || status=1; \
	    done; \
	done; \
	python3 flow/handoff_check.py timing --dir $(HANDOFF_CHECK) --arrivals $(HANDOFF_VIEWS)/sdc/arrival.sdc \
	    --tolerance $(HANDOFF_TOLERANCE) || status=1; \
	echo "check-handoff: $$([ $$status = 0 ] && echo PASS || echo FAIL), logs in $(HANDOFF_CHECK)"; \
	exit $$status
