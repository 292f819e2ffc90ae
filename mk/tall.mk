# The tall derivative, itt-v
# Revision 4's function with an ID of its own, built from the base RTL with
# the four change patches and the level's own patch, in an outline 1.6 times
# as tall as it is wide. Its layout runs the base's stages in its own
# folder, with the level's settings read after the base's.

V_DIR := build/v
V_PATCHES := eco/eco1.patch eco/eco2.patch eco/eco3.patch eco/eco4.patch eco/tall.patch
V_RTL := $(addprefix $(V_DIR)/src/rtl/,$(notdir $(RTL)))
V_SETTINGS := flow/tall/settings.tcl
V_POWER := signoff/itt_v_power.toml
V_MACRO_POWER := signoff/itt_v_macro_power.toml
V_SIGNOFF := build/signoff-v-full
V_CHECKS := $(CHECKS_BUILD)/v

# The base's stages with the level's sources and settings
V_MAKE = $(MAKE) --no-print-directory BUILD=$(V_DIR) RTL="$(V_RTL)" LEVEL_SETTINGS="$(V_SETTINGS)" \
  LEVEL_LIMITS=signoff/itt_v.limits.toml POWER_TOML=$(V_POWER) DOC_NAME=itt_v PIN_ORDER_CSV=doc/south_pin_order_v.csv \
  DESIGN_JSON=design_v.json WORKLOAD_TESTBENCH=$(V_DIR)/src/tb/itt_tb.sv WORKLOAD_CASES=$(V_DIR)/src/tests/cases \
  MACRO_POWER_TOML=$(V_MACRO_POWER) RESET_DEFINES=scripts/reset/tall.svh

.PHONY: itt-v v-src v-%

# Layout, GDS, pictures, power sources and SRAM access correction
itt-v: v-src
	+@$(V_MAKE) synth report gds picture power macro-power

# Any stage of the base's flow on the level: make v-synth, v-place, ...
v-%: v-src
	+@$(V_MAKE) $*

ifneq ($(BUILD),$(V_DIR))
# Patch a copy of the sources, as for revision 4
v-src: $(V_DIR)/src/patched
$(V_DIR)/sums/src.sum: $(V_PATCHES) $(RTL) tb/itt_tb.sv $(wildcard tb/*.rst) $(wildcard model/*.py) FORCE
	@mkdir -p $(@D) $(V_DIR)/logs
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of itt-v src changed"; fi
# The patched testbench reads revision 4's copy of the cases, so it is
# pointed at the level's own copy
$(V_DIR)/src/patched: $(V_DIR)/sums/src.sum
	$(call patch_sources,$(V_DIR),$(V_PATCHES))
	@test "$$(grep -c 'build/eco4/src/tests/cases' $(V_DIR)/src/tb/itt_tb.sv)" -eq 4 \
	  || { echo "the patched testbench does not name revision 4's four case files"; rm -f $@; exit 1; }
	@sed -i 's#build/eco4/src/tests/cases#$(V_DIR)/src/tests/cases#' $(V_DIR)/src/tb/itt_tb.sv
endif

# Check the lock, the design's description, the testbench, its coverage and
# its mutants on the level's patched copy
.PHONY: ci-function-v
ci-function-v: v-src
	signoff run signoff/itt_v.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-function-v
