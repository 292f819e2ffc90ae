# Floorplan and clock checks of the tall derivative

V_FLOORPLAN_DEF ?= $(V_DIR)/3_scan.def
V_PLACED_DEF ?= $(V_DIR)/6_spares.def
V_FINAL_DEF ?= $(V_DIR)/13_repair.def
V_BASE_SETTINGS ?= $(wildcard flow/settings/*.tcl) flow/setup.tcl
V_LIMITS ?= signoff/itt_v.limits.toml
V_SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
V_BAD_DEF ?= build/itt/6_spares.def
V_BAD_FLOORPLAN_DEF ?= build/itt/3_scan.def

.PHONY: check-floorplan-v check-floorplan-v-bad check-clock-tree-v

# Hold the level's layout to its tall outline and its own span
check-floorplan-v:
	python3 scripts/check_floorplan.py --def $(V_PLACED_DEF) --floorplan $(V_FLOORPLAN_DEF) \
	  --settings $(V_BASE_SETTINGS) $(V_SETTINGS) --level $(V_SETTINGS) --limits $(V_LIMITS)

# Show the check failing on the base's placed layout, which is wide and
# has its span centered, so that outline and south_span must fail
check-floorplan-v-bad: $(V_BAD_DEF)
	@mkdir -p $(CI_BUILD)
	@echo "Checking the base's layout against the tall outline and span, which must fail"
	@test -f $(V_BAD_DEF) -a -f $(V_BAD_FLOORPLAN_DEF) || { echo "FAIL  check-floorplan-v-bad: $(V_BAD_DEF) or $(V_BAD_FLOORPLAN_DEF) is missing"; exit 1; }
	@status=0; python3 scripts/check_floorplan.py --def $(V_BAD_DEF) --floorplan $(V_BAD_FLOORPLAN_DEF) \
	  --settings $(V_BASE_SETTINGS) $(V_SETTINGS) --level $(V_SETTINGS) --limits $(V_LIMITS) \
	  > $(CI_BUILD)/floorplan_v_bad.log || status=$$?; \
	  grep "^FAIL" $(CI_BUILD)/floorplan_v_bad.log; test $$status -eq 1
	@for check in outline south_span; do \
	  grep -q "^FAIL  $$check:" $(CI_BUILD)/floorplan_v_bad.log || { echo "the base's layout passed $$check"; exit 1; }; \
	done
	@echo "The base's layout failed as expected"

# Skew, insertion match and each SRAM type's clock offset on the routed layout
check-clock-tree-v:
	+@$(MAKE) --no-print-directory check-clock-tree FINAL_DEF=$(V_FINAL_DEF) SIGNOFF_OUT=$(V_SIGNOFF) \
	  SRAM_MACROS="$(V_SRAM_MACROS)" CHECKS_BUILD=$(V_CHECKS)
