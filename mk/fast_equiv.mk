# Register equivalence of the fast grade with the derivative

FAST_EQUIV := build/fast-equiv
FAST_EQUIV_LANE := itt_clock_gate itt_lane_update itt_lane

.PHONY: fast-equiv fast-equiv-bad fast-lane-proof fast-lane-proof-bad

# Feed each update with k: $(call uncopy_derivative,FOLDER) and
# $(call uncopy_fast,FOLDER)
# The equivalence checker pairs registers one to one, so it cannot pair the
# derivative's single copy of k (u_datapath.shift) with the nine clock-gated
# copies in the fast grade's lanes, and it then leaves every register that
# an update reaches undecided. Both copies of the RTL therefore feed each
# update with k itself, which takes the copies out of the comparison and
# still checks the wiring of k down to every lane. The lane proof covers
# the copies.
uncopy_derivative = $(call replace,$(1)/itt_datapath.sv,\.k(shift)$(comma),.k(k)$(comma))
uncopy_fast = $(call replace,$(1)/itt_lane.sv,\.k(shift)$(comma),.k(k)$(comma))

# Take one line too many out of the data path, the last of the block above
# the derivative's copy of k
spoil_fast = $(call replace,$(1)/itt_datapath.sv,^ *fe_residual_valid <= residual_valid_r6;$$,)

# Copy both RTL trees and feed each update with k, and spoil the bad copy
$(FAST_EQUIV)/derivative/copied: $(C_DIR)/src/patched mk/fast_equiv.mk
	@echo "Copying the derivative's RTL for the register proof"
	@rm -rf $(@D) && mkdir -p $(@D) && cp $(C_RTL) $(@D)/
	@$(call uncopy_derivative,$(@D))
	@touch $@

$(FAST_EQUIV)/good/copied $(FAST_EQUIV)/bad/copied: $(FAST_EQUIV)/%/copied: $(F_DIR)/src/patched mk/fast_equiv.mk
	@echo "Copying the fast grade's RTL for the $* register proof"
	@rm -rf $(@D) && mkdir -p $(@D) && cp $(F_RTL) $(@D)/
	@$(call uncopy_fast,$(@D))
	@$(if $(filter bad,$*),$(call spoil_fast,$(@D)))
	@touch $@

# Synthesize a copy as the fast grade's flow does
$(FAST_EQUIV)/good/1_synth.v $(FAST_EQUIV)/bad/1_synth.v: $(FAST_EQUIV)/%/1_synth.v: $(FAST_EQUIV)/%/copied $(F_SDC) $(SYNTH_SCRIPT) tools/tools.mk
	@echo "Running synthesis of the fast grade's $* copy"
	@SYNTH_AIM=$(F_SYNTH_AIM) $(SYNTH) $@ $(@D) $(F_SDC) $(addprefix $(@D)/,$(notdir $(F_RTL))) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -a -h "$(SYNTH_SUMMARY)" $(@D)/synth.log

# Rename the lanes of both designs for the lane proof, and spoil a copy
$(FAST_EQUIV)/lanes/renamed: $(C_DIR)/src/patched $(F_DIR)/src/patched tests/diff/old_rtl.py mk/fast_equiv.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	@python3 tests/diff/old_rtl.py --design design_c.json --prefix c_ --out $(@D)/derivative
	@python3 tests/diff/old_rtl.py --design design_f.json --prefix f_ --out $(@D)/fast
	@grep -q "^ *shift <= 4'd8;$$" $(@D)/derivative/c_itt_datapath.sv && grep -q "^ *shift <= k;$$" $(@D)/derivative/c_itt_datapath.sv \
	  || { echo "FAIL  $@: the derivative's data path no longer holds the copy of k that the lane proof models"; exit 1; }
	@mkdir -p $(@D)/bad && cp $(@D)/fast/f_itt_lane.sv $(@D)/bad/
	@$(call replace,$(@D)/bad/f_itt_lane.sv,\.enable((shift != k) || !rst_n)$(comma),.enable(!rst_n)$(comma))
	@touch $@

lane_files = $(foreach module,$(FAST_EQUIV_LANE),$(1)/derivative/c_$(module).sv) \
  $(foreach module,$(filter-out itt_lane,$(FAST_EQUIV_LANE)),$(1)/fast/f_$(module).sv) $(1)/$(2)/f_itt_lane.sv

# Prove each fast lane equal to a derivative lane behind the data path's copy
fast-lane-proof: $(FAST_EQUIV)/lanes/renamed
	@set -e; folder=$$(realpath $(FAST_EQUIV)/lanes); rm -rf $$folder/good && mkdir -p $$folder/good; \
	$(call proof_task,lane_copy,$(call lane_files,$$folder,fast),$$folder/good,reach,PASS); \
	$(call proof_task,lane_copy,$(call lane_files,$$folder,fast),$$folder/good,proof,PASS)
	@echo "PASS  fast-lane-proof: every fast lane equals the derivative's behind its copy of k"

# Show the lane proof failing on a copy that follows k only in the reset
fast-lane-proof-bad: $(FAST_EQUIV)/lanes/renamed
	@set -e; folder=$$(realpath $(FAST_EQUIV)/lanes); rm -rf $$folder/bad/bad $$folder/bad/bad.log; \
	$(call proof_task,lane_copy,$(call lane_files,$$folder,bad),$$folder/bad,bad,FAIL)
	@echo "PASS  fast-lane-proof-bad: the stale copy of k was caught"

# Prove every register that keeps its meaning equal to the derivative's,
# and the lanes' copies of k by the lane proof
fast-equiv: RTL = $(addprefix $(FAST_EQUIV)/derivative/,$(notdir $(C_RTL)))
fast-equiv: $(FAST_EQUIV)/good/1_synth.v $(FAST_EQUIV)/derivative/copied fast-lane-proof
	$(call equiv,$(FAST_EQUIV)/good/1_synth.v,$(FAST_EQUIV)/good/equiv)
	@echo "PASS  fast-equiv: the fast grade keeps every register of the derivative, and its lanes' copies of k follow the derivative's"

# Show both proofs failing on a wrong patch
fast-equiv-bad: RTL = $(addprefix $(FAST_EQUIV)/derivative/,$(notdir $(C_RTL)))
fast-equiv-bad: $(FAST_EQUIV)/bad/1_synth.v $(FAST_EQUIV)/derivative/copied fast-lane-proof-bad
	$(call equiv,$(FAST_EQUIV)/bad/1_synth.v,$(FAST_EQUIV)/bad/equiv,u_datapath.fe_residual_valid)
	@echo "PASS  fast-equiv-bad: the lost update of fe_residual_valid was caught"
