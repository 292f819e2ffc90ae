# Proofs of the surviving mutants on the long-record derivative

# The harnesses are read with TURN_SLIP and LONG_RECORD defined for the
# level's register file and store, with the level's 2048x64 cut at its pins.
# The store's own assertions of the read capture are left out here, since
# the level's read proofs hold them under their rules, and the copies are
# compared for any input.
T_FORMAL_BUILD := build/formal-t
T_FORMAL_PROOFS := mutant5 mutant8 mutant106
T_FORMAL_OPTIONS := --build $(T_FORMAL_BUILD) --rtl $(T_DIR)/src/rtl --define TURN_SLIP --define LONG_RECORD \
  --read traj_read_cells.v --drop-rtl-checks

.PHONY: t-formal-mutants t-mutant-proofs t-mutant-proofs-bad

# Make the mutated copies from the patched RTL
t-formal-mutants: t-src
	@python3 formal/make_mutants.py --rtl $(T_DIR)/src/rtl --out $(T_FORMAL_BUILD)/mutants $(T_FORMAL_PROOFS)

# Prove that no mutant changes an output under the interface's rules
t-mutant-proofs: t-formal-mutants
	@$(PIN) python3 formal/run_proofs.py $(T_FORMAL_OPTIONS) $(T_FORMAL_PROOFS)

# Show each proof failing once its rule is dropped
t-mutant-proofs-bad: t-formal-mutants
	@$(PIN) python3 formal/run_proofs.py $(T_FORMAL_OPTIONS) --relaxed $(T_FORMAL_PROOFS)
