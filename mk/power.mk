# Power estimate of the flow on the workload's activity
# The bench's workload run on the RTL gives the activity of every register,
# port and clock gate, flattened into a table; the flow's estimate reads it
# onto a stage's database. Sign-off's own power figure comes from the final
# netlist in a simulation of its own; this estimate judges measures at
# placement and after the tree.

ACTIVITY := $(BUILD)/activity
DESIGN_JSON ?= design.json
WORKLOAD_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")

# A level with patched sources runs its own testbench and cases
WORKLOAD_TESTBENCH ?= tb/itt_tb.sv
WORKLOAD_CASES ?= tests/cases
ACTIVITY_FILES := scripts/power/clock_gate_model.sv scripts/power/activity_top.sv $(WORKLOAD_TESTBENCH) $(RTL)

.PHONY: activity
activity: $(ACTIVITY)/activity.tsv

# A level's design file may set a period other than the bench's own, so it
# is summed with the level's inputs
$(SUMS)/activity.sum: $(ACTIVITY_FILES) $(wildcard $(WORKLOAD_CASES)/*.hex) scripts/power/saif_table.py tools/sim.mk \
  $(filter-out design.json,$(DESIGN_JSON))
$(ACTIVITY)/activity.tsv: $(SUMS)/activity.sum
	@echo "Running activity"
	@rm -rf $(ACTIVITY) && mkdir -p $(ACTIVITY)
	@$(call activity_sim,$(ACTIVITY_FILES),$(ACTIVITY)) || { tail -20 $(ACTIVITY)/*.log; exit 1; }
	@grep -q "^BENCH PASS" $(ACTIVITY)/run.log || { echo "The workload run did not pass"; tail -20 $(ACTIVITY)/run.log; exit 1; }
	@python3 scripts/power/saif_table.py $(ACTIVITY)/activity.saif activity_top/tb/dut $@

# Estimate of a stage: make estimate-8_cts, written to reports/power_8_cts.txt
estimate-%: $(BUILD)/%.odb $(ACTIVITY)/activity.tsv flow/power_estimate.tcl
	@$(call run,POWER_STAGE=$* POWER_TABLE=$(ACTIVITY)/activity.tsv $(PNR) flow/power_estimate.tcl,power_$*)
	@sed -n '/^Activity from/,$$p' $(LOGS)/power_$*.log | tee $(REPORTS)/power_$*.txt

# SRAM access power that sign-off's pin model leaves out
# Sign-off adds it to each macro instance (macro_mw), so that its figure
# counts every access of the trajectory macros at its real share.
MACRO_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# A level with other trajectory SRAMs names them and their typical view
TRAJECTORY_MACRO ?= RM_IHPSG13_1P_512x64_c2_bm_bist
TRAJECTORY_MACRO_LIB ?= $(MACRO_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
MACRO_CORRECTION := --macro RM_IHPSG13_2P_512x32_c2_bm_bist \
    $(MACRO_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib 'u_datapath\.u_bg\.u_ram\d\.u_macro' \
  --macro $(TRAJECTORY_MACRO) $(TRAJECTORY_MACRO_LIB) \
    'u_tracker\.u_store\.g_ram\[\d\]\.u_ram\.u_macro'

# The base and its revisions share the base's correction, and a level with
# patched sources writes its own from its own run
MACRO_POWER_TOML ?= signoff/itt_macro_power.toml

.PHONY: macro-power macro-power-bad
macro-power: $(MACRO_POWER_TOML)

$(MACRO_POWER_TOML): $(ACTIVITY)/activity.tsv scripts/power/macro_correction.py
	@python3 scripts/power/macro_correction.py $< $@ --period $(WORKLOAD_PERIOD_NS) $(MACRO_CORRECTION) | tail -2

# Show the correction failing where a port's enables overlap inside its select
macro-power-bad:
	@mkdir -p $(CI_BUILD)
	@echo "Correcting a bad activity table, which must fail"
	@status=0; python3 scripts/power/macro_correction.py tests/cases/macro_activity_bad.tsv $(CI_BUILD)/macro_bad.toml \
	  --period $(WORKLOAD_PERIOD_NS) $(MACRO_CORRECTION) > $(CI_BUILD)/macro_bad.log 2>&1 || status=$$?; \
	  cat $(CI_BUILD)/macro_bad.log; test $$status -eq 1
	@grep -q "do not share out its high time" $(CI_BUILD)/macro_bad.log
	@echo "The bad activity table failed as expected"
