# Differential simulation of the power changes against release 1.1

# POWER_DIFF_PLUSARGS=+quiet_gains holds fe_valid low around every gain
# write, so that no word meets a gain change at the multipliers.
DIFF_RELEASE := fb491e0
POWER_DIFF ?= $(BUILD)/power_diff
POWER_DIFF_SEEDS ?= 1 2 3 4
POWER_DIFF_CYCLES ?= 400000
POWER_DIFF_PLUSARGS ?=
# Release 1.1's core reset clears the readies at once, and its bus reset
# leaves a dropped background read pending. The bench checks a core reset on
# a ready against the bus rule instead of that release, and waits for the
# dropped read's answer (+reference_old_bus).
POWER_DIFF_BENCH = $(call diff_bench,r11_itt,itt,release 1.1,the current RTL) +reference_old_bus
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
    grep -a -h "^ERROR\|^DIFF at\|^RULE at" $(2)/seed_$$seed.log | head -4; \
    sed -n '/^\(Last events\|Run of seed\)/,/^DIFF [PF]A/p' $(2)/seed_$$seed.log | grep -v "^DIFF [PF]A"; \
    if grep -q "^DIFF PASS" $(2)/seed_$$seed.log; then echo "Seed $$seed passed in $$seconds s"; \
    else echo "Seed $$seed failed in $$seconds s, see $(2)/seed_$$seed.log"; failed="$$failed $$seed"; fi; \
  done

# Show how a run compares the register bus with release 1.1, and the cycles
# that it compared that way: $(call diff_bus_rule,LOG) and $(call diff_bus_events,LOG)
diff_bus_rule = grep -h -A5 "^Register bus of " $(1) | head -6
diff_bus_events = grep -h "^Core reset directed\|^Core reset on a ready:\|^Bus reset on a background read:" $(1)

# Count the seeds whose log shows a difference: $(call diff_caught,FOLDER,SEEDS)
diff_caught = caught=0; for seed in $(2); do grep -q "^DIFF at" $(1)/seed_$$seed.log && caught=$$((caught + 1)); done

# Compare the current RTL with release 1.1 at every port and cycle, the
# register bus as the bench states
power-diff: $(POWER_DIFF)/release/files.txt
	@$(call diff_seeds,$$(cat $(POWER_DIFF)/release/files.txt) $(RTL) $(POWER_DIFF_BENCH),$(POWER_DIFF)/current,$(POWER_DIFF_SEEDS),$(POWER_DIFF_CYCLES),$(POWER_DIFF_PLUSARGS)); \
	$(call diff_bus_rule,$(POWER_DIFF)/current/seed_$(firstword $(POWER_DIFF_SEEDS)).log); \
	for seed in $(POWER_DIFF_SEEDS); do $(call diff_bus_events,$(POWER_DIFF)/current/seed_$$seed.log) | sed "s/^/Seed $$seed: /"; done; \
	if test -n "$$failed"; then echo "FAIL  power-diff: seeds$$failed differ from release 1.1"; exit 1; fi; \
	echo "PASS  power-diff: seeds $(POWER_DIFF_SEEDS) equal to release 1.1 at every port, the register bus as stated above"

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
# between that step, where the master sees the ready, and the rising edge of
# axi_clk that takes the transfer
DIFF_RACE := $(POWER_DIFF)/reset_race
DIFF_RACE_SEED ?= 1
DIFF_RACE_CYCLES ?= 200000
DIFF_RACE_CHANNELS := write read
DIFF_RACE_BAD := $(DIFF_RACE)/bad
DIFF_RACE_SLAVE := rtl/itt_axi_slave.sv

.PHONY: diff-reset-race diff-reset-race-bad

# Run the case on each channel, the current RTL against release 1.1
# The bench fails a run in which the transfer met by the core reset was not
# answered on that channel.
diff-reset-race: $(POWER_DIFF)/release/files.txt
	@channels_failed=""; for channel in $(DIFF_RACE_CHANNELS); do \
	  echo "Core reset on a $$channel ready"; \
	  $(call diff_seeds,$$(cat $(POWER_DIFF)/release/files.txt) $(RTL) $(POWER_DIFF_BENCH),$(DIFF_RACE)/$$channel,$(DIFF_RACE_SEED),$(DIFF_RACE_CYCLES),+reset_on_ready=$$channel); \
	  $(call diff_bus_rule,$(DIFF_RACE)/$$channel/seed_$(DIFF_RACE_SEED).log); \
	  $(call diff_bus_events,$(DIFF_RACE)/$$channel/seed_$(DIFF_RACE_SEED).log); \
	  test -z "$$failed" || channels_failed="$$channels_failed $$channel"; \
	done; \
	if test -n "$$channels_failed"; then echo "FAIL  diff-reset-race: a core reset on a ready failed for$$channels_failed"; exit 1; fi; \
	echo "PASS  diff-reset-race: a core reset on a write and on a read ready, each transfer answered SLVERR with read data 0, the other cycles compared with release 1.1 as stated above"

# A copy of the RTL whose core reset clears the readies at once, as release
# 1.1's does
$(DIFF_RACE_BAD)/files.txt: $(RTL) mk/power_diff.mk
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r rtl $(@D)/
	@sed -i -e '/^  always_ff @(posedge clk or negedge rst_n) begin$$/ { N; N; s/^\(  always_ff @(posedge clk or negedge \)rst_n\() begin\n    if (!\)rst_n\() begin\n      s_axi_awready <= \)/  logic ready_rst_n;\n\n  assign ready_rst_n = rst_n \&\& core_rst_sync_n;\n\n\1ready_rst_n\2ready_rst_n\3/ }' \
	  $(@D)/$(DIFF_RACE_SLAVE)
	@test "$$(grep -c '^  always_ff @(posedge clk or negedge ready_rst_n) begin$$' $(@D)/$(DIFF_RACE_SLAVE))" -eq 1 \
	  || { echo "FAIL  diff-reset-race-bad: the readies' block was not found in $(DIFF_RACE_SLAVE)"; exit 1; }
	@echo $(addprefix $(@D)/,$(RTL)) > $@

# Show the case failing on that copy: on each channel the bench must find
# the ready dropped before the edge that takes the transfer
diff-reset-race-bad: $(POWER_DIFF)/release/files.txt $(DIFF_RACE_BAD)/files.txt
	@caught=0; for channel in $(DIFF_RACE_CHANNELS); do \
	  echo "Core reset on a $$channel ready, with the readies cleared at once"; \
	  $(call diff_seeds,$$(cat $(POWER_DIFF)/release/files.txt) $$(cat $(DIFF_RACE_BAD)/files.txt) $(POWER_DIFF_BENCH),$(DIFF_RACE_BAD)/$$channel,$(DIFF_RACE_SEED),$(DIFF_RACE_CYCLES),+reset_on_ready=$$channel); \
	  log=$(DIFF_RACE_BAD)/$$channel/seed_$(DIFF_RACE_SEED).log; \
	  $(call diff_bus_events,$$log); \
	  grep -q "^RULE at .* dropped the $$channel ready before the rising edge of axi_clk after the core reset" $$log \
	    && grep -q "^DIFF FAIL" $$log && caught=$$((caught + 1)); \
	done; \
	if test $$caught -eq $(words $(DIFF_RACE_CHANNELS)); then \
	  echo "PASS  diff-reset-race-bad: the ready cleared by the core reset before the edge was caught on every channel"; \
	else echo "FAIL  diff-reset-race-bad: the ready cleared by the core reset was caught on $$caught of $(words $(DIFF_RACE_CHANNELS)) channels"; exit 1; fi
