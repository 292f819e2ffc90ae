# Proofs of the surviving mutants on the tall derivative

# The level's draw is revision 4's, with the same three survivors, so
# revision 4's harnesses and defines are read on the level's patched RTL.
V_FORMAL_BUILD := build/formal-v
V_FORMAL_PROOFS := $(ECO4_FORMAL_PROOFS)
V_FORMAL_OPTIONS := --build $(V_FORMAL_BUILD) --rtl $(V_DIR)/src/rtl --define TURN_SLIP --define STREAM_GAP

.PHONY: v-formal-mutants v-mutant-proofs v-mutant-proofs-bad

# Make the mutated copies from the patched RTL
v-formal-mutants: v-src
	@python3 formal/make_mutants.py --rtl $(V_DIR)/src/rtl --out $(V_FORMAL_BUILD)/mutants $(V_FORMAL_PROOFS)

# Prove that no mutant changes an output under the interface's rules
v-mutant-proofs: v-formal-mutants
	@$(PIN) python3 formal/run_proofs.py $(V_FORMAL_OPTIONS) $(V_FORMAL_PROOFS)

# Show each proof failing once its rule is dropped
v-mutant-proofs-bad: v-formal-mutants
	@$(PIN) python3 formal/run_proofs.py $(V_FORMAL_OPTIONS) --relaxed $(V_FORMAL_PROOFS)
