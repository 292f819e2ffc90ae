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
