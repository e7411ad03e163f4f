# ============================================================================
# rtl_equiv.mk  Clock-gated modules against their release 1.2 RTL
# ============================================================================

# A check proves a netlist of the module, synthesized from RTL_EQUIV_RTL,
# against the module's RTL at the release commit and against its own RTL.
# The release commit is the fold of ECO 1, whose RTL is release 1.2's.
# Clock gates are read as load enables, the SRAM macros are compared at
# their pins unless a check reads them from a model, and scan_en is held
# low.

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

# A modelled check reads each SRAM macro as a model of its port 0, the same
# file in both forms, so that the gate before clk0 is read as an enable
# and the wrapper change itself is checked. The model keeps the macros' full
# depth.
RTL_EQUIV_SRAM_MODEL := tests/equiv/sram_macro_models.sv

RTL_EQUIV_MODEL_CHECKS := sram_512x32_model sram_256x32_model align_buffer_model shadow_manager_model

$(foreach unit,sram_512x32 sram_256x32 align_buffer shadow_manager, \
    $(eval rtl_equiv_top_$(unit)_model     := $(unit)) \
    $(eval rtl_equiv_modules_$(unit)_model := $(rtl_equiv_modules_$(unit))) \
    $(eval rtl_equiv_models_$(unit)_model  := $(RTL_EQUIV_SRAM_MODEL)))

# The seed loader's core_in_reset is new since the release. Held at 0 against
# the release form, the check proves that nothing else changed. Its rule
# while high rests on the seed loader and seed status unit runs.
rtl_equiv_held_seed_loader := core_in_reset

# The alignment buffer counts 2,048 unread words after a seek onto equal
# pointers. Its checks carry that rule into the release form, so they judge
# the held-write gate, the wrappers and the rest of the buffer as before.
$(foreach check,align_buffer align_buffer_boxed align_buffer_model, \
    $(eval rtl_equiv_edits_$(check) := tests/equiv/align_buffer_count.sed))

rtl_equiv_top_of = $(or $(rtl_equiv_top_$(1)),$(1))

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

.PHONY: rtl-equiv rtl-equiv-models $(addprefix rtl-equiv-,$(RTL_EQUIV_CHECKS) $(RTL_EQUIV_MODEL_CHECKS))

$(addprefix rtl-equiv-,$(RTL_EQUIV_CHECKS) $(RTL_EQUIV_MODEL_CHECKS)): rtl-equiv-%: $(MACRO_LIBS) $(RTL_EQUIV_SRAM_MODEL)
	@if $(call rtl_equiv_run,$(call rtl_equiv_top_of,$*),$(RTL_EQUIV_DIR)/$*,$(rtl_equiv_boxes_$*),$(rtl_equiv_modules_$*),$(rtl_equiv_models_$*),$(rtl_equiv_held_$*),$(rtl_equiv_edits_$*)); then \
	    echo "PROVED      rtl-equiv $*"; \
	else \
	    echo "NOT PROVED  rtl-equiv $*  ($(RTL_EQUIV_DIR)/$*)"; \
	    exit 1; \
	fi

# Every check of a list runs, and the target fails if any is not proved. A
# check that signoff/pending lists as rtl_equiv_NAME is a listed miss; with
# RTL_EQUIV_LISTED=pass only an unlisted miss fails the target.
RTL_EQUIV_LISTED ?= fail

define rtl_equiv_list
	@listed=""; unlisted=""; \
	for check in $(1); do \
	    $(MAKE) --no-print-directory rtl-equiv-$$check && continue; \
	    if grep -q "^rtl_equiv_$$check " signoff/pending; then \
	        listed="$$listed $$check"; \
	    else \
	        unlisted="$$unlisted $$check"; \
	    fi; \
	done; \
	echo "$(2): $(words $(1)) checks, unlisted misses:$${unlisted:- none}, listed misses:$${listed:- none}"; \
	if [ -n "$$unlisted" ] || { [ -n "$$listed" ] && [ "$(RTL_EQUIV_LISTED)" != pass ]; }; then \
	    echo "$(2): FAIL"; \
	    exit 1; \
	fi; \
	echo "$(2): PASS"
endef

rtl-equiv: $(MACRO_LIBS)
	$(call rtl_equiv_list,$(RTL_EQUIV_CHECKS),rtl-equiv)

# The modelled checks take about 25 minutes and end undecided, so they run
# in the sign-off target and not in CI
rtl-equiv-models: $(MACRO_LIBS) $(RTL_EQUIV_SRAM_MODEL)
	$(call rtl_equiv_list,$(RTL_EQUIV_MODEL_CHECKS),rtl-equiv-models)
