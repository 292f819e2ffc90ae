# Proofs of the surviving mutants

# The proof files name the mutated copies under this folder
FORMAL_BUILD := build/formal
FORMAL_PROOFS := mutant5 mutant8

.PHONY: formal-mutants mutant-proofs mutant-proofs-bad

# Make the mutated copies from the RTL
formal-mutants:
	@python3 formal/make_mutants.py --out $(FORMAL_BUILD)/mutants

# Prove that neither mutant changes an output under the interface's rules
mutant-proofs: formal-mutants
	@$(PIN) python3 formal/run_proofs.py --build $(FORMAL_BUILD) $(FORMAL_PROOFS)

# Show each proof failing once its rule is dropped
mutant-proofs-bad: formal-mutants
	@$(PIN) python3 formal/run_proofs.py --build $(FORMAL_BUILD) --relaxed $(FORMAL_PROOFS)

# Trajectory entries' data gate
# The tracker is compared with a copy that has the gate taken out exactly as
# the power proof's copy has it (ungate, in the power proof's include). The
# bad run narrows the tap gate to entry 0 and must fail.
GATE_PROOF = $(BUILD)/formal/gate

.PHONY: gate-proof gate-proof-bad

# Run one task of a proof: $(call proof_task,PROOF,FILES,FOLDER,TASK,EXPECTED)
# The proof file names its own inputs relative to formal/, so it is read
# from there, and the files given by absolute path are added to its files.
define proof_task
echo "Running the $(1) proof's $(4) task, expecting $(5)"; \
start=$$(date +%s); \
( cd formal && { cat $(1).sby; for file in $(2); do echo $$file; done; } \
  | $(PIN) sby -f -d $(3)/$(4) -T $(4) ) > $(3)/$(4).log 2>&1 || true; \
verdict=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(3)/$(4).log | tail -1); \
grep -a "summary: *\(failed assertion\|successful proof\|reached cover\)" $(3)/$(4).log | sed 's/.*summary: */      /'; \
[ "$$verdict" = "$(5)" ] || { echo "FAIL  $@: $(4) gave $${verdict:-no verdict} where $(5) was expected, see $(3)/$(4).log"; exit 1; }; \
echo "      $(4): $$verdict in $$(( $$(date +%s) - start )) s"
endef

# Run one task of the gate proof, with both copies of the tracker:
# $(call gate_task,FOLDER,TASK,EXPECTED)
gate_task = $(call proof_task,tracker_gate,$(1)/itt_tracker.sv $(1)/itt_tracker_ungated.sv,$(1),$(2),$(3))

# Copy the tracker twice, take the gate out of one copy and spoil the other
# in the bad run: $(call gate_copies,FOLDER,good|bad)
define gate_copies
rm -rf $(1) && mkdir -p $(1); \
echo "Copying the tracker for the $(2) gate proof"; \
cp rtl/itt_tracker.sv $(1)/itt_tracker.sv; \
cp rtl/itt_tracker.sv $(1)/itt_tracker_ungated.sv; \
$(call ungate,$(1)/itt_tracker_ungated.sv); \
$(call replace,$(1)/itt_tracker_ungated.sv,^module itt_tracker ,module itt_tracker_ungated )$(if $(filter bad,$(2)),; \
$(call replace,$(1)/itt_tracker.sv,assign tap_taken = |match;,assign tap_taken = match[0];))
endef

# Prove the gated tracker equal to the ungated copy at every port
gate-proof:
	@set -e; folder=$$(mkdir -p $(GATE_PROOF) && realpath $(GATE_PROOF))/good; \
	$(call gate_copies,$$folder,good); \
	$(call gate_task,$$folder,reach,PASS); \
	$(call gate_task,$$folder,proof,PASS)
	@echo "PASS  gate-proof: the entries' data gate keeps every port and register of the tracker"

# Show the gate proof failing on a gate that passes the taps to entry 0 alone
gate-proof-bad:
	@set -e; folder=$$(mkdir -p $(GATE_PROOF) && realpath $(GATE_PROOF))/bad; \
	$(call gate_copies,$$folder,bad); \
	$(call gate_task,$$folder,bad,FAIL)
	@echo "PASS  gate-proof-bad: the narrowed tap gate was caught"
