# ============================================================================
# eco1.mk  ECO 1, the selection margin of release 1.2
# ============================================================================

# Release 1.1's sources stay as they are. The patches in eco/ are applied to
# a copy of the checkout under build/eco1/src, where the patched RTL, model
# and benches are built and run with the copy's own make files.

ECO1_DIR     := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_TREE    := $(shell git ls-files 2> /dev/null | grep -v -E '^(doc|runs|handoff|eco)/')

.PHONY: eco1-src eco1-bench eco1-unit eco1-synth eco1-place eco1-place-timing eco1-check-floorplan

$(ECO1_DIR)/src.sha: $(ECO1_PATCHES) $(ECO1_TREE) FORCE
	$(stamp)

$(ECO1_SRC)/applied.txt: $(ECO1_DIR)/src.sha
	@test -n "$(ECO1_PATCHES)" || { echo "eco1: no patch in eco/"; exit 1; }
	@test -n "$(ECO1_TREE)" || { echo "eco1: no file list, this must be a git checkout"; exit 1; }
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	tar cf - $(ECO1_TREE) | tar xf - -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO1_PATCHES) > $@

eco1-src: $(ECO1_SRC)/applied.txt

# The copy builds into build/eco1/build, beside it, so that a new copy after
# a change of the patches keeps what its content stamps still hold
ECO1_BUILD := $(abspath $(ECO1_DIR))/build

eco1-bench eco1-unit eco1-synth eco1-place eco1-place-timing eco1-check-floorplan: eco1-%: $(ECO1_SRC)/applied.txt
	$(MAKE) -C $(ECO1_SRC) $* BUILD=$(ECO1_BUILD)

# The patch on the routed release: its logic, synthesized alone, is added
# to release 1.1's final database

ECO1_LOGIC   := $(ECO1_DIR)/synth/eco1_logic.v
ECO1_START   := $(FLOW_DIR)/6_final.odb
ECO1_CHAINS  := $(FLOW_DIR)/scan_chains.txt
ECO1_DB      := $(FLOW_DIR)/7_eco1.odb
ECO1_SCRIPTS := flow/eco1_critical.tcl flow/eco1.tcl flow/eco1_route.tcl flow/eco1_load.tcl flow/eco1_finish.tcl flow/def_nets.py \
                flow/eco1_report.tcl flow/eco1_clock_slew.tcl flow/clock_tree.tcl flow/scan_domains.tcl
ECO1_MODES   := func shift capture

# The ECO's records were made at four layout threads, and the router's
# results follow the thread count
ECO1_THREADS := 4

.PHONY: eco1-logic eco1 eco1-timing eco1-chains eco1-equiv

# ----------------------------------------------------------------------------
# Logic of the patch
# ----------------------------------------------------------------------------

$(ECO1_DIR)/synth/inputs.sha: eco/eco1_logic.sv eco/eco1_logic.sdc $(ECO_SYNTH_TCL) FORCE
	$(stamp)

$(ECO1_LOGIC): $(ECO1_DIR)/synth/inputs.sha
	$(call eco_synth_run,eco1_logic,eco/eco1_logic.sv,eco/eco1_logic.sdc,$(ECO1_DIR)/synth)

eco1-logic: $(ECO1_LOGIC)

# ----------------------------------------------------------------------------
# Patch on the routed design
# ----------------------------------------------------------------------------

$(FLOW_DIR)/7_eco1.sha: $(ECO1_START) $(ECO1_CHAINS) $(ECO1_LOGIC) $(ECO1_SCRIPTS) $(BACK_COMMON) FORCE
	$(stamp)

# The release's nets to hold, the patch and its repairs, then the route
# of the changed nets alone in a session that holds every other wire,
# spliced into the patched DEF and read back for extraction and the
# results, which stop make on any miss, and the clock pins' slew at the
# typical corner. The frozen check's count of rerouted nets comes from the
# two DEFs.
$(ECO1_DB): $(FLOW_DIR)/7_eco1.sha
	$(call back_stage,flow/eco1_critical.tcl,7_eco1_critical)
	$(call back_stage,flow/eco1.tcl,7_eco1,ECO1_NETLIST=$(ECO1_LOGIC) ECO1_CHAINS=$(ECO1_CHAINS))
	$(call back_stage,flow/eco1_route.tcl,7_eco1_route)
	python3 flow/def_nets.py splice $(FLOW_DIR)/7_eco1_2_place.def $(FLOW_DIR)/7_eco1_3_nets.def \
	    $(FLOW_DIR)/7_eco1_3_route.def
	$(call back_stage,flow/eco1_load.tcl,7_eco1_load)
	$(call back_stage,flow/eco1_finish.tcl,7_eco1_finish)
	$(call back_stage,flow/eco1_clock_slew.tcl,7_eco1_clock_slew)
	@cat $(FLOW_DIR)/reports/7_eco1_clock_slew.txt | head -1 >> $(FLOW_DIR)/reports/7_eco1_summary.txt
	python3 flow/def_nets.py compare $(ECO1_START:.odb=.def) $(FLOW_DIR)/7_eco1.def \
	    $(FLOW_DIR)/reports/7_eco1_rewired.txt >> $(FLOW_DIR)/reports/7_eco1_summary.txt
	@cat $(FLOW_DIR)/reports/7_eco1_summary.txt

eco1: $(ECO1_DB)

# ----------------------------------------------------------------------------
# Checks of the result
# ----------------------------------------------------------------------------

# Touched paths in every mode, on the ECO's own extraction
eco1-timing: $(ECO1_DB) flow/eco1_timing.tcl
	@mkdir -p $(BACK_LOGS)
	@for mode in $(ECO1_MODES); do \
	    $(BACK_ENV) SDC_FILE=constraints/$$mode.sdc MODE=$$mode $(ROUTER) flow/eco1_timing.tcl \
	        > $(BACK_LOGS)/7_eco1_timing_$$mode.log 2>&1 \
	        || { tail -20 $(BACK_LOGS)/7_eco1_timing_$$mode.log; exit 1; }; \
	    cat $(FLOW_DIR)/reports/7_eco1_timing_$$mode.txt; \
	done

# The floorplan check's chain rules on the new chain list. Its outline and
# wiring rules are for the placed design: fill counts as placed area and
# routed wires stop its layer check, so the run ends past its chain
# section without a verdict. Only the chain lines count, and the section
# must have reached its last line.
ECO1_CHAIN_LOG := $(BACK_LOGS)/7_eco1_chains.log

eco1-chains: $(ECO1_DB)
	@mkdir -p $(BACK_LOGS)
	-$(FLOW_ENV) CHECK_DB=$(ECO1_DB) CHECK_CHAINS=$(FLOW_DIR)/7_eco1_scan_chains.txt \
	    $(ROUTER) flow/check_floorplan.tcl > $(ECO1_CHAIN_LOG) 2>&1
	@grep -E '^(PASS|FAIL) .*(chain|scan flop)' $(ECO1_CHAIN_LOG)
	@grep -q '^PASS  every scan flop is in one chain' $(ECO1_CHAIN_LOG)
	@test $$(grep -c '^PASS  chain [0-9]' $(ECO1_CHAIN_LOG)) -eq $$(grep -c '^[0-9]* clk_' $(FLOW_DIR)/7_eco1_scan_chains.txt)
	@! grep -qE '^FAIL .*(chain|scan flop)' $(ECO1_CHAIN_LOG)

# The ECO's final netlist against the patched RTL, with the patched copy's
# own synthesis for the stages of the proof
eco1-equiv: $(ECO1_DB) $(ECO1_SRC)/applied.txt
	$(MAKE) -C $(ECO1_SRC) equiv BUILD=$(ECO1_BUILD) EQUIV_NETLIST=$(abspath $(FLOW_DIR))/7_eco1.v \
	    EQUIV_WALL=$(EQUIV_WALL)

# ----------------------------------------------------------------------------
# Views and sign-off of the ECO
# ----------------------------------------------------------------------------

ECO1_GDS    := $(FLOW_DIR)/$(TOP)_eco1.gds
ECO1_DESIGN := $(ECO1_DIR)/design.json

.PHONY: eco1-gds eco1-design eco1-handoff eco1-check-handoff signoff-eco

$(ECO1_GDS): $(ECO1_DB) flow/gds.py $(GDS_LEFS)
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/7_eco1.def --out $@ \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds))

eco1-gds: $(ECO1_GDS)

# The patched copy's design file, with its paths from the project's root.
# The bench's cases stay those of tests/cases, which the patches leave as
# they are.
$(ECO1_DESIGN): $(ECO1_SRC)/applied.txt
	python3 -c 'import json, sys; \
	    src = sys.argv[1]; d = json.load(open(src + "/design.json")); \
	    d["files"] = [src + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
	    d["model"] = src + "/" + d["model"]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO1_SRC) $@

eco1-design: $(ECO1_DESIGN)

# Hand-off views of the ECO's layout and their check, in a folder of their
# own beside release 1.1's
ECO1_HANDOFF = HANDOFF_STAGE=7_eco1 HANDOFF_GDS=$(ECO1_GDS) HANDOFF_NETLIST=$(FLOW_DIR)/7_eco1.v \
               HANDOFF_DIR=$(BUILD)/handoff_eco1

eco1-handoff: $(ECO1_GDS)
	$(MAKE) handoff $(ECO1_HANDOFF)

eco1-check-handoff: $(ECO1_GDS)
	$(MAKE) check-handoff $(ECO1_HANDOFF)

# The whole ECO from a clean checkout: release 1.1's layout, the ECO on it,
# the sign-off command on the ECO's configuration and the project's checks
# on the ECO's layout and patched RTL, and the flow gate on the rebuilt
# start; the ECO's own stage stops make on any miss of its checks. Every
# step runs, and the target fails if any failed.
ECO1_CONFIG := signoff/$(TOP)_eco1.toml

signoff-eco:
	$(MAKE) synth place route final gds
	$(MAKE) eco1-src eco1-synth eco1-design
	$(MAKE) eco1-logic eco1 eco1-gds LAYOUT_THREADS=$(ECO1_THREADS)
	status=0; \
	signoff run $(ECO1_CONFIG) --record --out $(BUILD)/signoff/eco1 || status=1; \
	$(MAKE) eco1-chains LAYOUT_THREADS=$(ECO1_THREADS) || status=1; \
	$(MAKE) eco1-equiv || status=1; \
	$(MAKE) clock-report CLOCK_STAGE=7_eco1 LAYOUT_THREADS=$(ECO1_THREADS) || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_DIR)/7_eco1.v SCAN_CHAINS=$(FLOW_DIR)/7_eco1_scan_chains.txt \
	    TESTS_BUILD=$(ECO1_DIR)/tests || status=1; \
	for target in four-state clock-controller-sim ppm-long unit demod-exact; do \
	    $(MAKE) -C $(ECO1_SRC) $$target BUILD=$(ECO1_BUILD) || status=1; \
	done; \
	python3 scripts/flow_gate.py || status=1; \
	exit $$status
