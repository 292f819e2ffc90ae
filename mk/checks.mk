# Own checks

CHECKS_BUILD := build/checks
FINAL_DEF ?= $(BUILD)/13_repair.def
FINAL_GDS ?= $(BUILD)/13_repair.gds
FINAL_NETLIST ?= $(BUILD)/13_repair.v
# The floorplan check judges the routed layout before the register bus
# repair, whose spares the repair takes. Sign-off's frozen check holds the
# repaired layout to that layout's base layers, placement and pins.
ROUTED_DEF ?= $(BUILD)/12_final.def
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SIGNOFF_OUT ?= build/signoff-full
PYTHON_EXE ?= python3
OWN_CHECKS := check-floorplan-final check-scan-shift check-reset-unknown check-clock-tree check-reset-arcs check-topmetal2
BAD_INPUTS := check-reset-arcs-bad check-floorplan-bad check-floorplan-c-bad check-placed-bad check-scan-shift-bad check-reset-unknown-bad \
  check-clock-tree-bad check-topmetal2-bad check-handoff-bad mutant-proofs-bad c-mutant-proofs-bad macro-power-bad power-diff-bad \
  power-equiv-bad check-floorplan-f-bad f-mutant-proofs-bad fast-diff-bad fast-equiv-bad check-floorplan-t-bad \
  check-clock-tree-t-bad t-read-proof-bad long-diff-bad t-mutant-proofs-bad diff-reset-race-bad compare-views-bad \
  eco4-mutant-proofs-bad v-mutant-proofs-bad check-floorplan-v-bad

# The final netlist once it is built, else the placed one
latest_netlist = $$(test -f $(FINAL_NETLIST) && echo $(FINAL_NETLIST) || echo $(PLACED_NETLIST))

.PHONY: own-checks bad-inputs check-equivalence-final $(OWN_CHECKS) $(BAD_INPUTS)

own-checks: $(OWN_CHECKS)
bad-inputs: $(BAD_INPUTS)

# Floorplan and scan targets on the routed layout
check-floorplan-final:
	python3 scripts/check_floorplan.py --def $(ROUTED_DEF) --floorplan $(FLOORPLAN_DEF) --settings $(FLOW_SETTINGS) $(LEVEL_OPTION)

# Prove the final netlist equal to the RTL
check-equivalence-final:
	$(call equiv,$(FINAL_NETLIST),$(BUILD)/equivalence)

# Shift a pattern through every scan chain
check-scan-shift:
	@netlist=$(latest_netlist); \
	$(PIN) python3 scripts/scan_shift.py --netlist $$netlist --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_BUILD)/scan_shift --simulator "$(SCAN_SIM)"

# Show the shift failing on a chain that is cut
check-scan-shift-bad:
	@mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	@echo "Cutting one chain in a copy of $(PLACED_NETLIST), which must fail"
	@sed -f tests/cases/scan_shift_bad.sed $(PLACED_NETLIST) > $(CHECKS_BUILD)/scan_shift_bad/netlist.v
	@! cmp -s $(PLACED_NETLIST) $(CHECKS_BUILD)/scan_shift_bad/netlist.v || { echo "the cut found no scan input"; exit 1; }
	@status=0; $(PIN) python3 scripts/scan_shift.py --netlist $(CHECKS_BUILD)/scan_shift_bad/netlist.v \
	  --chains $(SCAN_CHAINS) --out $(CHECKS_BUILD)/scan_shift_bad --simulator "$(SCAN_SIM)" \
	  > $(CHECKS_BUILD)/scan_shift_bad.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CHECKS_BUILD)/scan_shift_bad.log; test $$status -eq 1
	@grep -q '^FAIL  chain' $(CHECKS_BUILD)/scan_shift_bad.log || { echo "the cut chain passed"; exit 1; }
	@echo "The cut chain failed as expected"

# Control outputs known after reset, on the RTL and on the latest netlist
# A level with another register bus names its defines for the testbench
RESET_DEFINES ?=
check-reset-unknown:
	@mkdir -p $(CHECKS_BUILD)/reset_unknown
	@echo "Simulating the RTL from an unknown state"
	@$(call four_state_sim,$(RTL) $(RESET_DEFINES) scripts/reset/reset_unknown_tb.sv,reset_unknown_tb,$(CHECKS_BUILD)/reset_unknown/rtl.log) \
	  || { tail -12 $(CHECKS_BUILD)/reset_unknown/rtl.log; echo "FAIL  reset_unknown: RTL"; exit 1; }
	@tail -2 $(CHECKS_BUILD)/reset_unknown/rtl.log
	@netlist=$(latest_netlist); echo "Simulating $$netlist from an unknown state"; \
	$(call four_state_sim,$$netlist $(RESET_DEFINES) scripts/reset/reset_unknown_tb.sv,reset_unknown_tb,$(CHECKS_BUILD)/reset_unknown/netlist.log) \
	  || { tail -12 $(CHECKS_BUILD)/reset_unknown/netlist.log; echo "FAIL  reset_unknown: $$netlist"; exit 1; }
	@tail -2 $(CHECKS_BUILD)/reset_unknown/netlist.log
	@echo "PASS  reset_unknown: no control output is unknown after reset"

# Show the simulation failing on a bus state machine without its reset
check-reset-unknown-bad:
	@rm -rf $(CHECKS_BUILD)/reset_unknown_bad; mkdir -p $(CHECKS_BUILD)/reset_unknown_bad/rtl
	@echo "Dropping the bus state reset in a copy of the RTL, which must fail"
	@cp $(RTL) $(CHECKS_BUILD)/reset_unknown_bad/rtl/
	@sed -f tests/cases/reset_unknown_bad.sed rtl/itt_axi_slave.sv > $(CHECKS_BUILD)/reset_unknown_bad/rtl/itt_axi_slave.sv
	@! cmp -s rtl/itt_axi_slave.sv $(CHECKS_BUILD)/reset_unknown_bad/rtl/itt_axi_slave.sv || { echo "the edit found no reset"; exit 1; }
	@status=0; $(call four_state_sim,$(addprefix $(CHECKS_BUILD)/reset_unknown_bad/,$(RTL)) scripts/reset/reset_unknown_tb.sv,reset_unknown_tb,$(CHECKS_BUILD)/reset_unknown_bad.log) \
	  || status=$$?; grep -E 'awready|CONTROL' $(CHECKS_BUILD)/reset_unknown_bad.log | head -4; test $$status -ne 0
	@grep -q '^CONTROL FAIL' $(CHECKS_BUILD)/reset_unknown_bad.log || { echo "the missing reset passed"; exit 1; }
	@echo "The missing reset failed as expected"

# Insertion delay, skew and the SRAM offset of both trees at each corner
SRAM_OFFSET ?=
# The figures are measured on sign-off's netlist and parasitics when its
# folder holds this layout, and on an extraction of the layout otherwise.
check-clock-tree:
	@mkdir -p $(CHECKS_BUILD); rm -f $(CHECKS_BUILD)/clock_tree_*.status
	@source=""; if test -f $(SIGNOFF_OUT)/layout/final.v && cmp -s $(SIGNOFF_OUT)/layout/final.def $(FINAL_DEF); then \
	  source=$(SIGNOFF_OUT); echo "Measuring the clock trees on the netlist and parasitics in $$source"; \
	else echo "Measuring the clock trees on an extraction of $(FINAL_DEF)"; fi; \
	status=0; for corner in slow fast; do \
	  { SIGNOFF_OUT=$$source LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SDC=$(SDC_FUNC) CORNER=$$corner SRAM_OFFSET="$(SRAM_OFFSET)" \
	    EXTRACTED_SPEF=$(CHECKS_BUILD)/clock_tree_extracted.spef \
	    $(VIEW) -threads $(THREADS) scripts/clock_tree.tcl 2>&1 || echo $$? > $(CHECKS_BUILD)/clock_tree_$$corner.status; } \
	    | tee $(CHECKS_BUILD)/clock_tree_$$corner.log | grep --line-buffered -E '^(PASS|FAIL|  )'; \
	  if test -f $(CHECKS_BUILD)/clock_tree_$$corner.status; then \
	    status=1; rm $(CHECKS_BUILD)/clock_tree_$$corner.status; \
	    grep -q '^FAIL' $(CHECKS_BUILD)/clock_tree_$$corner.log || { tail -5 $(CHECKS_BUILD)/clock_tree_$$corner.log; echo "FAIL  clock_tree ($$corner): the session stopped"; }; \
	  fi; \
	done; exit $$status

# Show the figures failing on a small layout with an unbalanced tree and no SRAM tap
check-clock-tree-bad:
	@mkdir -p $(CHECKS_BUILD)
	@echo "Measuring a bad clock tree, which must fail"
	@status=0; LAYOUT_DEF=tests/cases/clock_tree_bad.def LAYOUT_SDC=tests/cases/clock_tree_bad.sdc CORNER=slow \
	  $(VIEW) -threads $(THREADS) scripts/clock_tree.tcl > $(CHECKS_BUILD)/clock_tree_bad.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CHECKS_BUILD)/clock_tree_bad.log; test $$status -eq 1
	@for check in core_clk_skew insertion_match sram_offset; do \
	  grep -q "^FAIL  $$check" $(CHECKS_BUILD)/clock_tree_bad.log || { echo "the bad tree passed $$check"; exit 1; }; \
	done
	@echo "The bad clock tree failed as expected"

# Time core_rst_n to the registers that take its fall at both corners
# On sign-off's netlist and parasitics where they are of this layout, else
# on an extraction of it, as for the clock trees.
check-reset-arcs:
	@mkdir -p $(CHECKS_BUILD)
	@source=""; if test -f $(SIGNOFF_OUT)/layout/final.v && cmp -s $(SIGNOFF_OUT)/layout/final.def $(FINAL_DEF); then \
	  source=$(SIGNOFF_OUT); fi; \
	status=0; for corner in slow fast; do \
	  SIGNOFF_OUT=$$source LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SDC=$(SDC_FUNC) CORNER=$$corner \
	    EXTRACTED_SPEF=$(CHECKS_BUILD)/reset_arcs_extracted.spef \
	    $(VIEW) -threads $(THREADS) scripts/reset_arcs.tcl > $(CHECKS_BUILD)/reset_arcs_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(CHECKS_BUILD)/reset_arcs_$$corner.log \
	    || { tail -5 $(CHECKS_BUILD)/reset_arcs_$$corner.log; echo "FAIL  reset_arcs ($$corner): the session stopped"; status=1; }; \
	done; exit $$status

# Show the core reset's paths failing against a bound of 1 ns
check-reset-arcs-bad:
	@mkdir -p $(CHECKS_BUILD)
	@echo "Timing the core reset's paths against 1 ns, which must fail"
	@status=0; RESET_BOUND=1.0 LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SDC=$(SDC_FUNC) CORNER=slow \
	  EXTRACTED_SPEF=$(CHECKS_BUILD)/reset_arcs_bad.spef \
	  $(VIEW) -threads $(THREADS) scripts/reset_arcs.tcl > $(CHECKS_BUILD)/reset_arcs_bad.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CHECKS_BUILD)/reset_arcs_bad.log; test $$status -eq 1
	@test $$(grep -c '^FAIL  reset_path' $(CHECKS_BUILD)/reset_arcs_bad.log) -eq 5 || { echo "the 1 ns bound passed a path"; exit 1; }
	@echo "The core reset's paths failed the 1 ns bound as expected"

# No TopMetal2 in the block's GDS
check-topmetal2:
	$(PYTHON_EXE) scripts/no_topmetal2.py $(FINAL_GDS)

# Show the layer check failing on a layout with a TopMetal2 strap
check-topmetal2-bad:
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON_EXE) tests/cases/topmetal2_bad.py $(CHECKS_BUILD)/topmetal2_bad.gds
	@status=0; $(PYTHON_EXE) scripts/no_topmetal2.py $(CHECKS_BUILD)/topmetal2_bad.gds || status=$$?; test $$status -eq 1
	@echo "The TopMetal2 strap failed as expected"
