# Power changes against release 1.1

RELEASE := fb491e0
POWER_EQUIV := $(BUILD)/power_equiv
POWER_RTL := $(RTL)
RELEASE_RTL := $(addprefix $(POWER_EQUIV)/release/,$(RTL))
POWER_COPIES := $(POWER_EQUIV)/good/copied $(POWER_EQUIV)/bad/copied
POWER_NETLISTS := $(POWER_EQUIV)/good/1_synth.v $(POWER_EQUIV)/bad/1_synth.v

.PHONY: power-equiv power-equiv-bad

# Replace a pattern in a copied file: $(call replace,FILE,PATTERN,TEXT)
# A pattern that matches nothing stops the build, since the copy would then
# keep a change that the proof must not see.
replace = grep -q "$(2)" $(1) || { echo "FAIL  $@: nothing matches '$(2)' in $(1)"; exit 1; }; \
  sed -i "s/$(2)/$(3)/" $(1)

# Take out the changes whose registers differ from release 1.1
# The copy selects the background macros' read port at every cycle, drives
# the write enable with the write, writes every clearing word, selects all
# three trajectory macros for each access and forms two partial products in
# each multiplier, as release 1.1 does, and keeps the clock gates. The release's multiplier takes the two new clock ports and
# leaves them unread.
# The copy also passes the taps and residuals to the trajectory entries in
# every cycle (ungate). Their gate changes an entry's data input only in
# cycles whose clock that entry's gate holds off, and the equivalence checker
# did not pair the entries across it: with the gate in, it ended undecided
# (exit 2, no relation between the registers found). The gate proof
# (make gate-proof) shows instead that the tracker with the gate equals this
# copy's tracker at every port from any common state.
neutralize = $(call replace,$(1)/rtl/itt_bg_store.sv,assign read_wanted = .*;,assign read_wanted = 1'b1;); \
  $(call replace,$(1)/rtl/itt_bg_ram.sv,\.B_WEN(port_allowed),.B_WEN(write_active)); \
  $(call replace,$(1)/rtl/itt_datapath.sv,!(clearing_r0 && cleared_r0),1'b1); \
  $(call replace,$(1)/rtl/itt_traj_store.sv,(ram_enable \&\& ram_select\[m\]),(ram_enable)); \
  $(call replace,$(1)/rtl/itt_traj_store.sv,(ram_write \&\& ram_select\[m\]),(ram_write)); \
  $(call replace,$(1)/rtl/itt_traj_store.sv,(ram_read \&\& ram_select\[m\]),(ram_read)); \
  cp $(POWER_EQUIV)/release/rtl/itt_gain_mul.sv $(1)/rtl/itt_gain_mul.sv; \
  $(call replace,$(1)/rtl/itt_gain_mul.sv,^\( *\)input  logic        clk_product$(comma),\1input  logic        clk$(comma)\n\1input  logic        rst_n$(comma)\n\1input  logic        scan_en$(comma)\n\1input  logic        clk_product$(comma)); \
  $(call ungate,$(1)/rtl/itt_tracker.sv)

# Pass the taps and residuals to the entries in every cycle
ungate = $(call replace,$(1),assign tap_taken = |match;,assign tap_taken = 1'b1;); \
  $(call replace,$(1),residual_taken = residual_taken || waiting\[i\]\[2\];,residual_taken = 1'b1;)

# Give the turn delay's clock gate a wrong enable, the first stage alone
spoil = $(call replace,$(1)/rtl/itt_tracker.sv,(turn_moving),(turn_delay[0] != turn_r0[7:0]))

# Extract release 1.1
$(POWER_EQUIV)/release/extracted: mk/power_equiv.mk
	@git rev-parse -q --verify $(RELEASE)^{commit} > /dev/null \
	  || { echo "FAIL  power-equiv: release 1.1 ($(RELEASE)) is not in this clone"; exit 1; }
	@echo "Extracting the RTL of release 1.1"
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@for file in $(POWER_RTL); do git show $(RELEASE):$$file > $(@D)/$$file || exit 1; done
	@touch $@

# Copy the RTL and take out its SRAM changes, and spoil the bad copy
# The register bus repair came after release 1.1, so the copy takes it back
# out (the Late changes document, section Register bus repair).
$(POWER_COPIES): $(POWER_EQUIV)/%/copied: $(RTL) eco/bus.patch mk/power_equiv.mk $(POWER_EQUIV)/release/extracted
	@echo "Copying the RTL for the $* proof"
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r rtl $(@D)/
	@patch -s -R -p1 -d $(@D) < eco/bus.patch
	@$(call neutralize,$(@D))
	@$(if $(filter bad,$*),$(call spoil,$(@D)))
	@touch $@

# Synthesize a copy as the flow does
$(POWER_NETLISTS): $(POWER_EQUIV)/%/1_synth.v: $(POWER_EQUIV)/%/copied $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk
	@echo "Running synthesis of the $* copy"
	@$(SYNTH) $@ $(@D) $(SDC_FUNC) $(addprefix $(@D)/,$(POWER_RTL)) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -a -h "$(SYNTH_SUMMARY)" $(@D)/synth.log

# Prove the power changes equal to release 1.1, and the entries' data gate
# equal to the copy's tracker
power-equiv: RTL := $(RELEASE_RTL)
power-equiv: GATE_PROOF = $(POWER_EQUIV)/gate
power-equiv: $(POWER_EQUIV)/good/1_synth.v $(POWER_EQUIV)/release/extracted gate-proof
	$(call equiv,$(POWER_EQUIV)/good/1_synth.v,$(POWER_EQUIV)/good/equiv)
	@echo "PASS  power-equiv: the clock gates keep every register of release 1.1"

# Show both proofs failing, on a wrong enable and on a narrowed gate
power-equiv-bad: RTL := $(RELEASE_RTL)
power-equiv-bad: GATE_PROOF = $(POWER_EQUIV)/gate
power-equiv-bad: $(POWER_EQUIV)/bad/1_synth.v $(POWER_EQUIV)/release/extracted gate-proof-bad
	$(call equiv,$(POWER_EQUIV)/bad/1_synth.v,$(POWER_EQUIV)/bad/equiv,u_tracker.turn_delay)
	@echo "PASS  power-equiv-bad: the wrong enable of the turn delay was caught"
