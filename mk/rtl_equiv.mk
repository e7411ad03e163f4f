# ============================================================================
# rtl_equiv.mk  Clock-gated modules against their release 1.2 RTL
# ============================================================================

# A check proves a netlist of the module, synthesized from RTL_EQUIV_RTL,
# against the module's RTL at the release commit and against its own RTL.
# The release commit is the fold of ECO 1, whose RTL is release 1.2's.
# Clock gates are read as load enables, the SRAM macros are compared at
# their pins, and scan_en is held low.

RTL_EQUIV_RELEASE ?= 3ac243d9ec8e4131ede058aa46d2fb4c42451c39
RTL_EQUIV_RTL     ?= rtl
RTL_EQUIV_DIR     ?= $(BUILD)/rtl_equiv
RTL_EQUIV_WALL    ?= 600

# ----------------------------------------------------------------------------
# Checks: the top, the modules that it reads and the modules kept as boxes
# ----------------------------------------------------------------------------

RTL_EQUIV_CHECKS := sram_512x32 sram_256x32 seed_loader align_buffer shadow_manager \
                    align_buffer_boxed shadow_manager_boxed

rtl_equiv_modules_sram_512x32    := clock_gate sram_512x32
rtl_equiv_modules_sram_256x32    := clock_gate sram_256x32
rtl_equiv_modules_seed_loader    := clock_gate seed_loader
rtl_equiv_modules_align_buffer   := clock_gate sram_512x32 align_buffer
rtl_equiv_modules_shadow_manager := clock_gate snapshot_skid event_counter sram_256x32 shadow_manager

# A boxed check compares each SRAM wrapper at its own pins, so it proves the
# unit's own clock gates apart from the wrappers'. It takes the wrappers of
# both releases for the same box, so the wrapper change itself is left to
# the wrapper checks and the unit benches.
rtl_equiv_top_align_buffer_boxed       := align_buffer
rtl_equiv_modules_align_buffer_boxed   := $(rtl_equiv_modules_align_buffer)
rtl_equiv_boxes_align_buffer_boxed     := sram_512x32
rtl_equiv_top_shadow_manager_boxed     := shadow_manager
rtl_equiv_modules_shadow_manager_boxed := $(rtl_equiv_modules_shadow_manager)
rtl_equiv_boxes_shadow_manager_boxed   := sram_256x32

rtl_equiv_top_of = $(or $(rtl_equiv_top_$(1)),$(1))

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

.PHONY: rtl-equiv $(addprefix rtl-equiv-,$(RTL_EQUIV_CHECKS))

$(addprefix rtl-equiv-,$(RTL_EQUIV_CHECKS)): rtl-equiv-%: $(MACRO_LIBS)
	@if $(call rtl_equiv_run,$(call rtl_equiv_top_of,$*),$(RTL_EQUIV_DIR)/$*,$(rtl_equiv_boxes_$*),$(rtl_equiv_modules_$*)); then \
	    echo "PROVED      rtl-equiv $*"; \
	else \
	    echo "NOT PROVED  rtl-equiv $*  ($(RTL_EQUIV_DIR)/$*)"; \
	    exit 1; \
	fi

# Every check runs, and the target fails if any is not proved. A check
# that signoff/pending lists as rtl_equiv_NAME is a listed miss; with
# RTL_EQUIV_LISTED=pass only an unlisted miss fails the target.
RTL_EQUIV_LISTED ?= fail

rtl-equiv: $(MACRO_LIBS)
	@listed=""; unlisted=""; \
	for check in $(RTL_EQUIV_CHECKS); do \
	    $(MAKE) --no-print-directory rtl-equiv-$$check && continue; \
	    if grep -q "^rtl_equiv_$$check " signoff/pending; then \
	        listed="$$listed $$check"; \
	    else \
	        unlisted="$$unlisted $$check"; \
	    fi; \
	done; \
	echo "rtl-equiv: $(words $(RTL_EQUIV_CHECKS)) checks, unlisted misses:$${unlisted:- none}, listed misses:$${listed:- none}"; \
	if [ -n "$$unlisted" ] || { [ -n "$$listed" ] && [ "$(RTL_EQUIV_LISTED)" != pass ]; }; then \
	    echo "rtl-equiv: FAIL"; \
	    exit 1; \
	fi; \
	echo "rtl-equiv: PASS"
