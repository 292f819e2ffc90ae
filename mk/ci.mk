# Continuous integration

# Flow outputs through global placement
# Utilization is judged on the floorplan with its flops swapped for scan flops
FLOORPLAN_DEF ?= $(BUILD)/3_scan.def
PLACED_DEF ?= $(BUILD)/6_spares.def
PLACED_NETLIST ?= $(BUILD)/6_spares.v
FLOW_SETTINGS ?= $(wildcard flow/settings/*.tcl) flow/setup.tcl $(LEVEL_SETTINGS)
LEVEL_LIMITS ?=
LEVEL_OPTION := $(if $(LEVEL_SETTINGS),--level $(LEVEL_SETTINGS)) $(if $(LEVEL_LIMITS),--limits $(LEVEL_LIMITS))
CI_BUILD := build/ci

.PHONY: ci ci-function ci-function-c ci-function-f ci-early-c ci-early-f ci-early-t ci-early-v ci-flow ci-placed ci-equivalence ci-early ci-floorplan check-placed-bad check-floorplan-bad

ci: ci-function ci-function-c ci-function-f ci-function-t ci-function-v ci-early-c ci-early-f ci-early-t ci-early-v ci-placed ci-equivalence \
  ci-early ci-floorplan check-placed-bad check-floorplan-bad check-floorplan-c-bad check-floorplan-f-bad check-floorplan-t-bad \
  check-floorplan-v-bad diff-reset-race diff-reset-race-bad
	@echo "CI checks passed"

# Check the lock, the design's description, the testbench, its coverage and its mutants on the RTL
ci-function:
	signoff run signoff/itt.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-function

# The same for the compact derivative, on its patched copy of the sources
ci-function-c: c-src
	signoff run signoff/itt_c.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-function-c

# The same for the fast grade, whose bench runs at its own period
ci-function-f: f-src
	signoff run signoff/itt_f.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-function-f

# Run the flow through global placement and the spare cells
ci-flow: spares

# Check constraints, macros and supplies of the placed design in both modes
ci-placed: ci-flow
	@mkdir -p $(CI_BUILD)
	@for mode in func shift; do \
	  echo "Checking the placed design in mode $$mode"; \
	  status=0; PLACED_DEF=$(PLACED_DEF) PLACED_SDC=constraints/itt_$$mode.sdc \
	    $(VIEW) -threads $(THREADS) scripts/check_placed.tcl > $(CI_BUILD)/placed_$$mode.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|  )' $(CI_BUILD)/placed_$$mode.log; tail -1 $(CI_BUILD)/placed_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done

# Show the placed check failing on constraints that match nothing and leave ports free
check-placed-bad: ci-flow
	@mkdir -p $(CI_BUILD)
	@echo "Checking the placed design with bad constraints, which must fail"
	@status=0; PLACED_DEF=$(PLACED_DEF) PLACED_SDC=tests/cases/placed_bad.sdc \
	  $(VIEW) -threads $(THREADS) scripts/check_placed.tcl > $(CI_BUILD)/placed_bad.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CI_BUILD)/placed_bad.log; test $$status -eq 1
	@for check in unmatched unconstrained; do \
	  grep -q "^FAIL  $$check:" $(CI_BUILD)/placed_bad.log || { echo "the bad constraints passed $$check"; exit 1; }; \
	done
	@echo "The bad constraints failed as expected"

# Prove the placed netlist equal to the RTL
ci-equivalence: RTL := $(START_RTL)
ci-equivalence: ci-flow
	$(call equiv,$(PLACED_NETLIST),$(CI_BUILD)/equivalence)

# Hold the placed design's constraints to the specification's limits
ci-early: ci-flow
	signoff run signoff/itt.toml --early $(PLACED_DEF) --out build/signoff-early

# The same for the compact derivative, placed in its own folder, with its
# floorplan targets
ci-early-c: c-spares
	signoff run signoff/itt_c.toml --early $(C_DIR)/6_spares.def --out build/signoff-early-c
	$(MAKE) --no-print-directory check-floorplan-c

# The same for the fast grade, at its own period and reach
ci-early-f: f-spares
	signoff run signoff/itt_f.toml --early $(F_DIR)/6_spares.def --out build/signoff-early-f
	$(MAKE) --no-print-directory check-floorplan-f

# The same for the long-record derivative, with its own outline and SRAMs
ci-early-t: t-spares
	signoff run signoff/itt_t.toml --early $(T_DIR)/6_spares.def --out build/signoff-early-t
	$(MAKE) --no-print-directory check-floorplan-t

# The same for the tall derivative, with its own outline and span
ci-early-v: v-spares
	signoff run signoff/itt_v.toml --early $(V_DIR)/6_spares.def --out build/signoff-early-v
	$(MAKE) --no-print-directory check-floorplan-v

# Hold the placed design and the flow's settings to the floorplan and scan targets
ci-floorplan: ci-flow
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan $(FLOORPLAN_DEF) --settings $(FLOW_SETTINGS) $(LEVEL_OPTION)

# Show the floorplan check failing on a bad floorplan
# Every planted fault must be reported, and the check must exit with a failure.
check-floorplan-bad:
	@mkdir -p $(CI_BUILD)
	@echo "Checking a bad floorplan, which must fail"
	@status=0; python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	  --settings tests/cases/floorplan_bad_settings.tcl > $(CI_BUILD)/floorplan_bad.log || status=$$?; \
	  cat $(CI_BUILD)/floorplan_bad.log; test $$status -eq 1
	@for check in outline macro_orientation macro_halo macro_channels pin_sides south_order south_pitch pin_layers \
	  no_topmetal2 routing_layers setting/floorplan_utilization setting/macro_halo setting/scan_chain_count \
	  scan_flops chains_traced chains_balanced setting/spare_reach spare_mix spare_count spare_share spare_reach \
	  spare_groups spare_ties; do \
	  grep -q "^FAIL  $$check:" $(CI_BUILD)/floorplan_bad.log || { echo "the bad floorplan passed $$check"; exit 1; }; \
	done
	@echo "The bad floorplan failed every planted check"
