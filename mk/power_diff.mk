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

# Directed case of the core reset meeting a ready: the reset falls at the
# falling edge after a bus step that shows the write's or the read's ready,
# so the ready is withdrawn before the rising edge of axi_clk that would take
# the transfer
DIFF_RACE := $(POWER_DIFF)/reset_race
DIFF_RACE_SEED ?= 1
DIFF_RACE_CYCLES ?= 200000
DIFF_RACE_CHANNELS := write read
DIFF_RACE_BAD_TB := $(DIFF_RACE)/bad/diff_tb.sv

.PHONY: diff-reset-race diff-reset-race-bad

# Run the case on each channel, the current RTL against release 1.1
# The bench fails a run in which no ready was withdrawn.
diff-reset-race: $(POWER_DIFF)/release/files.txt
	@channels_failed=""; for channel in $(DIFF_RACE_CHANNELS); do \
	  echo "Core reset on a $$channel ready"; \
	  $(call diff_seeds,$$(cat $(POWER_DIFF)/release/files.txt) $(RTL) $(POWER_DIFF_BENCH),$(DIFF_RACE)/$$channel,$(DIFF_RACE_SEED),$(DIFF_RACE_CYCLES),+reset_on_ready=$$channel); \
	  grep -h "^Core reset directed\|withdrawn by the core reset" $(DIFF_RACE)/$$channel/seed_$(DIFF_RACE_SEED).log; \
	  test -z "$$failed" || channels_failed="$$channels_failed $$channel"; \
	done; \
	if test -n "$$channels_failed"; then echo "FAIL  diff-reset-race: a core reset on a ready failed for$$channels_failed"; exit 1; fi; \
	echo "PASS  diff-reset-race: a core reset on a write or a read ready, equal to release 1.1 at every port"

# The bench with a master that takes a ready seen at a bus step as the
# handshake at the next rising edge of axi_clk
$(DIFF_RACE_BAD_TB): tests/diff/diff_tb.sv mk/power_diff.mk
	@mkdir -p $(@D)
	@{ echo "// Generated by mk/power_diff.mk from tests/diff/diff_tb.sv: do not edit."; cat tests/diff/diff_tb.sv; } > $@.new
	@for taken in write_taken read_taken; do \
	  count=$$(grep -c "^    end while (!$$taken);$$" $@.new); \
	  test $$count -eq 1 || { echo "FAIL  diff-reset-race-bad: 'end while (!$$taken);' occurs on $$count lines of the bench, expected 1"; exit 1; }; \
	  sed -i "s/^    end while (!$$taken);$$/    end while (!offered);/" $@.new; \
	done
	@mv $@.new $@

# Show the case failing on that master: on each channel it must wait for an
# answer to a transfer that was never taken
diff-reset-race-bad: $(POWER_DIFF)/release/files.txt $(DIFF_RACE_BAD_TB)
	@caught=0; for channel in $(DIFF_RACE_CHANNELS); do \
	  echo "Core reset on a $$channel ready, with the ready seen at the step taken as the handshake"; \
	  $(call diff_seeds,$$(cat $(POWER_DIFF)/release/files.txt) $(RTL) $(subst tests/diff/diff_tb.sv,$(DIFF_RACE_BAD_TB),$(POWER_DIFF_BENCH)),$(DIFF_RACE)/bad/$$channel,$(DIFF_RACE_SEED),$(DIFF_RACE_CYCLES),+reset_on_ready=$$channel); \
	  log=$(DIFF_RACE)/bad/$$channel/seed_$(DIFF_RACE_SEED).log; \
	  grep -h "^Core reset directed\|withdrawn by the core reset" $$log; \
	  grep -q "bus $$channel of [0-9a-f]* got no answer$$" $$log && caught=$$((caught + 1)); \
	done; \
	if test $$caught -eq $(words $(DIFF_RACE_CHANNELS)); then \
	  echo "PASS  diff-reset-race-bad: the master that took the withdrawn ready waited for an answer on every channel"; \
	else echo "FAIL  diff-reset-race-bad: the withdrawn ready was caught on $$caught of $(words $(DIFF_RACE_CHANNELS)) channels"; exit 1; fi
