# Power estimate of the flow on the workload's activity
# The bench's workload run on the RTL gives the activity of every register,
# port and clock gate, flattened into a table; the flow's estimate reads it
# onto a stage's database. Sign-off's own power figure comes from the final
# netlist in a simulation of its own; this estimate judges measures at
# placement and after the tree.

ACTIVITY := $(BUILD)/activity
WORKLOAD_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
ACTIVITY_FILES := scripts/power/clock_gate_model.sv scripts/power/activity_top.sv tb/itt_tb.sv $(RTL)

.PHONY: activity
activity: $(ACTIVITY)/activity.tsv

$(SUMS)/activity.sum: $(ACTIVITY_FILES) $(wildcard tests/cases/*.hex) scripts/power/saif_table.py tools/sim.mk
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
