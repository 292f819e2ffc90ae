# Proofs of the surviving mutants on the compact derivative

# The derivative's register file has ports of its own, so its harness
# replaces the base's under the same name
C_FORMAL_BUILD := build/formal-c
C_FORMAL_RTL = $(C_DIR)/src/rtl
C_FORMAL_PROOFS := mutant5 mutant8
C_FORMAL_HARNESS := register_side.sv=register_side_c.sv mutant8.sv=mutant8_c.sv
C_FORMAL_RUN = $(PIN) python3 formal/run_proofs.py --build $(C_FORMAL_BUILD) --rtl $(C_FORMAL_RTL) \
	$(addprefix --harness ,$(C_FORMAL_HARNESS))

.PHONY: c-formal-mutants c-mutant-proofs c-mutant-proofs-bad

# Make the mutated copies from the patched RTL
c-formal-mutants: c-src
	@python3 formal/make_mutants.py --rtl $(C_FORMAL_RTL) --out $(C_FORMAL_BUILD)/mutants

# Prove that neither mutant changes an output under the interface's rules
c-mutant-proofs: c-formal-mutants
	@$(C_FORMAL_RUN) $(C_FORMAL_PROOFS)

# Show each proof failing once its rule is dropped
c-mutant-proofs-bad: c-formal-mutants
	@$(C_FORMAL_RUN) --relaxed $(C_FORMAL_PROOFS)
