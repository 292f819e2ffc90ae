# Floorplan and clock checks of the long-record derivative

T_FLOORPLAN_DEF ?= build/t/3_scan.def
T_PLACED_DEF ?= build/t/6_spares.def
T_FINAL_DEF ?= build/t/13_repair.def
T_LEVEL_SETTINGS ?= flow/long/settings.tcl
T_BASE_SETTINGS ?= $(wildcard flow/settings/*.tcl) flow/setup.tcl
T_LIMITS ?= signoff/itt_t.limits.toml
T_SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist
T_SIGNOFF_OUT ?= build/signoff-t-full
T_SDC_FUNC ?= build/t/constraints/itt_t_func.sdc

.PHONY: check-floorplan-t check-floorplan-t-bad check-clock-tree-t check-clock-tree-t-bad

# Hold the level's layout to the targets of its own outline
check-floorplan-t:
	python3 scripts/check_floorplan.py --def $(T_PLACED_DEF) --floorplan $(T_FLOORPLAN_DEF) \
	  --settings $(T_BASE_SETTINGS) $(T_LEVEL_SETTINGS) --level $(T_LEVEL_SETTINGS) --limits $(T_LIMITS)

# Show the check failing on the compact derivative's bad floorplan, whose
# outline, utilization and trajectory macros are not the level's
check-floorplan-t-bad:
	@mkdir -p $(CI_BUILD)
	@echo "Checking the derivative's bad floorplan against the long-record outline, which must fail"
	@status=0; python3 scripts/check_floorplan.py --def tests/cases/floorplan_c_bad.def \
	  --settings $(T_BASE_SETTINGS) $(T_LEVEL_SETTINGS) --level $(T_LEVEL_SETTINGS) --limits $(T_LIMITS) \
	  > $(CI_BUILD)/floorplan_t_bad.log || status=$$?; \
	  grep "^FAIL" $(CI_BUILD)/floorplan_t_bad.log; test $$status -eq 1
	@for check in outline utilization macro_count; do \
	  grep -q "^FAIL  $$check:" $(CI_BUILD)/floorplan_t_bad.log || { echo "the bad floorplan passed $$check"; exit 1; }; \
	done
	@echo "The bad floorplan failed as expected"

# Skew, insertion match and each SRAM type's clock offset on the routed layout
check-clock-tree-t:
	+@$(MAKE) --no-print-directory check-clock-tree FINAL_DEF=$(T_FINAL_DEF) SDC_FUNC=$(T_SDC_FUNC) \
	  SIGNOFF_OUT=$(T_SIGNOFF_OUT) SRAM_MACROS="$(T_SRAM_MACROS)" CHECKS_BUILD=$(CHECKS_BUILD)/t

# Show each SRAM type's offset failing on a small layout with no SRAM tap
check-clock-tree-t-bad:
	@mkdir -p $(CHECKS_BUILD)
	@echo "Measuring a bad clock tree by SRAM type, which must fail"
	@status=0; LAYOUT_DEF=tests/cases/clock_tree_bad.def LAYOUT_SDC=tests/cases/clock_tree_bad.sdc CORNER=slow \
	  SRAM_MACROS="$(T_SRAM_MACROS)" $(VIEW) -threads $(THREADS) scripts/clock_tree.tcl \
	  > $(CHECKS_BUILD)/clock_tree_t_bad.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CHECKS_BUILD)/clock_tree_t_bad.log; test $$status -eq 1
	@for macro in $(T_SRAM_MACROS); do \
	  grep -q "^FAIL  sram_offset/$$macro" $(CHECKS_BUILD)/clock_tree_t_bad.log || { echo "the bad tree passed the offset of $$macro"; exit 1; }; \
	done
	@echo "The bad clock tree failed as expected for each SRAM type"
