# Differential simulation of the power changes against release 1.1

# POWER_DIFF_PLUSARGS=+quiet_gains holds fe_valid low around every gain
# write, so that no word meets a gain change at the multipliers.
DIFF_RELEASE := fb491e0
POWER_DIFF ?= $(BUILD)/power_diff
POWER_DIFF_SEEDS ?= 1 2 3 4
POWER_DIFF_CYCLES ?= 400000
POWER_DIFF_PLUSARGS ?=
POWER_DIFF_BENCH = $(call diff_bench,r11_itt,itt,release 1.1,the current RTL)
POWER_DIFF_BAD_LIMIT := 9'd400

.PHONY: power-diff power-diff-bad

# The bench with its two tops and their names in the log:
# $(call diff_bench,REFERENCE_TOP,DESIGN_TOP,REFERENCE_NAME,DESIGN_NAME)
diff_bench = +define+DIFF_REFERENCE=$(1) +define+DIFF_DESIGN=$(2) '+reference=$(3)' '+design=$(4)' \
  scripts/power/clock_gate_model.sv tests/diff/diff_tb.sv

# Write release 1.1 with every module renamed, beside the current RTL
$(POWER_DIFF)/release/files.txt: tests/diff/old_rtl.py
	@echo "Extracting the RTL of release 1.1"
	@rm -rf $(@D)
	@python3 tests/diff/old_rtl.py --commit $(DIFF_RELEASE) --prefix r11_ --out $(@D)

# Run the bench on each seed: $(call diff_seeds,FILES,FOLDER,SEEDS,CYCLES,PLUSARGS)
# Each seed's log ends in DIFF PASS or DIFF FAIL, and a seed passes only on
# the first.
diff_seeds = mkdir -p $(2); failed=""; for seed in $(3); do \
    echo "Running seed $$seed for $(4) cycles"; start=$$(date +%s); \
    $(call diff_sim,$(1),diff_tb,$(2)/seed_$$seed.log,$$seed,+cycles=$(4) $(5)); \
    seconds=$$(( $$(date +%s) - start )); \
    grep -a -h "^ERROR\|^DIFF at" $(2)/seed_$$seed.log | head -4; \
    sed -n '/^\(Last events\|Run of seed\)/,/^DIFF [PF]A/p' $(2)/seed_$$seed.log | grep -v "^DIFF [PF]A"; \
    if grep -q "^DIFF PASS" $(2)/seed_$$seed.log; then echo "Seed $$seed passed in $$seconds s"; \
    else echo "Seed $$seed failed in $$seconds s, see $(2)/seed_$$seed.log"; failed="$$failed $$seed"; fi; \
  done

# Count the seeds whose log shows a difference: $(call diff_caught,FOLDER,SEEDS)
diff_caught = caught=0; for seed in $(2); do grep -q "^DIFF at" $(1)/seed_$$seed.log && caught=$$((caught + 1)); done

# Compare the current RTL with release 1.1 at every port and cycle
power-diff: $(POWER_DIFF)/release/files.txt
	@$(call diff_seeds,$$(cat $(POWER_DIFF)/release/files.txt) $(RTL) $(POWER_DIFF_BENCH),$(POWER_DIFF)/current,$(POWER_DIFF_SEEDS),$(POWER_DIFF_CYCLES),$(POWER_DIFF_PLUSARGS)); \
	if test -n "$$failed"; then echo "FAIL  power-diff: seeds$$failed differ from release 1.1"; exit 1; fi; \
	echo "PASS  power-diff: seeds $(POWER_DIFF_SEEDS) equal to release 1.1 at every port"

# Show the bench catching a clearing pass cut short at 400 words
# Gains are written here only while no word enters the multipliers, so that
# the edit is the one source of a difference.
power-diff-bad: $(POWER_DIFF)/release/files.txt
	@rm -rf $(POWER_DIFF)/bad && mkdir -p $(POWER_DIFF)/bad && cp -r rtl $(POWER_DIFF)/bad/
	@sed -i "s/assign cleared_r0 = (clear_count == LAST_SLOT + 9'd1);/assign cleared_r0 = (clear_count == $(POWER_DIFF_BAD_LIMIT));/" \
	  $(POWER_DIFF)/bad/rtl/itt_datapath.sv
	@! cmp -s rtl/itt_datapath.sv $(POWER_DIFF)/bad/rtl/itt_datapath.sv \
	  || { echo "FAIL  power-diff-bad: the edit found no clearing limit"; exit 1; }
	@$(call diff_seeds,$$(cat $(POWER_DIFF)/release/files.txt) $(addprefix $(POWER_DIFF)/bad/,$(RTL)) $(POWER_DIFF_BENCH),$(POWER_DIFF)/bad/runs,$(POWER_DIFF_SEEDS),$(POWER_DIFF_CYCLES),+quiet_gains); \
	$(call diff_caught,$(POWER_DIFF)/bad/runs,$(POWER_DIFF_SEEDS)); \
	if test $$caught -eq $(words $(POWER_DIFF_SEEDS)); then \
	  echo "PASS  power-diff-bad: the short clearing pass was caught on every seed"; \
	else echo "FAIL  power-diff-bad: the short clearing pass was caught on $$caught of $(words $(POWER_DIFF_SEEDS)) seeds"; exit 1; fi
