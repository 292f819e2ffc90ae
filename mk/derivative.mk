# The compact derivative, itt-c
# Revision 3's function, built from the base RTL with the three change
# patches, in an outline of its own. Its layout runs the base's stages in
# its own folder, with the derivative's settings read after the base's.

C_DIR := build/c
C_PATCHES := eco/eco1.patch eco/eco2.patch eco/eco3.patch
C_RTL := $(addprefix $(C_DIR)/src/rtl/,$(notdir $(RTL)))
C_SETTINGS := flow/derivative/settings.tcl
C_POWER := signoff/itt_c_power.toml
C_MACRO_POWER := signoff/itt_c_macro_power.toml
C_SIGNOFF := build/signoff-c-full
C_CHECKS := $(CHECKS_BUILD)/c

# The base's stages with the derivative's sources and settings
C_MAKE = $(MAKE) --no-print-directory BUILD=$(C_DIR) RTL="$(C_RTL)" LEVEL_SETTINGS=$(C_SETTINGS) \
  LEVEL_LIMITS=signoff/itt_c.limits.toml POWER_TOML=$(C_POWER) DOC_NAME=itt_c PIN_ORDER_CSV=doc/south_pin_order_c.csv \
  DESIGN_JSON=design_c.json WORKLOAD_TESTBENCH=$(C_DIR)/src/tb/itt_tb.sv WORKLOAD_CASES=$(C_DIR)/src/tests/cases \
  MACRO_POWER_TOML=$(C_MACRO_POWER)

.PHONY: itt-c c-src c-%

# Layout, GDS, pictures, power sources and SRAM access correction
itt-c: c-src
	+@$(C_MAKE) synth report gds picture power macro-power

# Any stage of the base's flow on the derivative: make c-place, c-cts, ...
c-%: c-src
	+@$(C_MAKE) $*

ifneq ($(BUILD),$(C_DIR))
# Patch a copy of the sources, as for revision 3
c-src: $(C_DIR)/src/patched
$(C_DIR)/sums/src.sum: $(C_PATCHES) $(RTL) tb/itt_tb.sv $(wildcard tb/*.rst) $(wildcard model/*.py) FORCE
	@mkdir -p $(@D) $(C_DIR)/logs
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of itt-c src changed"; fi
# The patched testbench reads revision 3's copy of the cases, so it is
# pointed at the derivative's own copy
$(C_DIR)/src/patched: $(C_DIR)/sums/src.sum
	$(call patch_sources,$(C_DIR),$(C_PATCHES))
	@grep -q 'build/eco3/src/tests/cases' $(C_DIR)/src/tb/itt_tb.sv \
	  || { echo "the patched testbench names no case folder of revision 3"; rm -f $@; exit 1; }
	@sed -i 's#build/eco3/src/tests/cases#$(C_DIR)/src/tests/cases#' $(C_DIR)/src/tb/itt_tb.sv
endif
