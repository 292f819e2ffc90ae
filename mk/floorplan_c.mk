# Floorplan checks of the compact derivative

C_FLOORPLAN_DEF ?= build/c/3_scan.def
C_PLACED_DEF ?= build/c/6_spares.def
C_LEVEL_SETTINGS ?= flow/derivative/settings.tcl
C_BASE_SETTINGS ?= $(wildcard flow/settings/*.tcl) flow/setup.tcl

.PHONY: check-floorplan-c check-floorplan-c-bad

# Hold the derivative's layout to the targets of its own outline
check-floorplan-c:
	python3 scripts/check_floorplan.py --def $(C_PLACED_DEF) --floorplan $(C_FLOORPLAN_DEF) \
	  --settings $(C_BASE_SETTINGS) $(C_LEVEL_SETTINGS) --level $(C_LEVEL_SETTINGS) --limits signoff/itt_c.limits.toml

# Show the check failing on a bad floorplan of the derivative
# The bad settings leave out the derivative's utilization, so the base's
# stays in effect and the check has no utilization target.
check-floorplan-c-bad:
	@mkdir -p $(CI_BUILD)
	@echo "Checking a bad floorplan of the derivative, which must fail"
	@status=0; python3 scripts/check_floorplan.py --def tests/cases/floorplan_c_bad.def \
	  --settings $(C_BASE_SETTINGS) tests/cases/floorplan_c_bad_settings.tcl \
	  --level tests/cases/floorplan_c_bad_settings.tcl --limits signoff/itt_c.limits.toml \
	  > $(CI_BUILD)/floorplan_c_bad.log || status=$$?; \
	  cat $(CI_BUILD)/floorplan_c_bad.log; test $$status -eq 1
	@for check in outline utilization macro_halo macro_channels setting/floorplan_utilization; do \
	  grep -q "^FAIL  $$check:" $(CI_BUILD)/floorplan_c_bad.log || { echo "the bad floorplan passed $$check"; exit 1; }; \
	done
	@echo "The bad floorplan of the derivative failed as expected"

# Hold the fast grade's layout to the derivative's outline and its own
# spare reach
F_FLOORPLAN_DEF ?= build/f/3_scan.def
F_PLACED_DEF ?= build/f/6_spares.def
F_LEVEL_SETTINGS ?= flow/derivative/settings.tcl flow/fast/settings.tcl

.PHONY: check-floorplan-f check-floorplan-f-bad

check-floorplan-f:
	python3 scripts/check_floorplan.py --def $(F_PLACED_DEF) --floorplan $(F_FLOORPLAN_DEF) \
	  --settings $(C_BASE_SETTINGS) $(F_LEVEL_SETTINGS) --level $(F_LEVEL_SETTINGS) --limits signoff/itt_f.limits.toml

# Show the check failing on the fast grade's layout with a shorter reach
# than its clusters give
check-floorplan-f-bad: f-spares
	@mkdir -p $(CI_BUILD)
	@echo "Checking the fast grade's layout against a reach of 200 um, which must fail"
	@status=0; python3 scripts/check_floorplan.py --def $(F_PLACED_DEF) --floorplan $(F_FLOORPLAN_DEF) \
	  --settings $(C_BASE_SETTINGS) $(F_LEVEL_SETTINGS) tests/cases/floorplan_f_bad_settings.tcl \
	  --level $(F_LEVEL_SETTINGS) tests/cases/floorplan_f_bad_settings.tcl --limits signoff/itt_f.limits.toml \
	  > $(CI_BUILD)/floorplan_f_bad.log || status=$$?; \
	  grep "^FAIL" $(CI_BUILD)/floorplan_f_bad.log; test $$status -eq 1
	@for check in spare_count spare_reach; do \
	  grep -q "^FAIL  $$check:" $(CI_BUILD)/floorplan_f_bad.log || { echo "the short reach passed $$check"; exit 1; }; \
	done
	@echo "The short reach failed as expected"
