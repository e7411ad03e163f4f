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
