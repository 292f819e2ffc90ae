# Proofs of the surviving mutants on the compact derivative and the fast grade

# Both register files have the turn slip input and flag of revision 2, so
# the harness is read with TURN_SLIP defined. Their draws leave the
# divider's quotient shift as a third survivor, as revision 4's does.
LEVEL_FORMAL_PROOFS := mutant5 mutant8 mutant96

# Rules of one level: $(call level_proofs,LEVEL,RTL FOLDER)
# The level's sources are patched by its target LEVEL-src.
define level_proofs
.PHONY: $(1)-formal-mutants $(1)-mutant-proofs $(1)-mutant-proofs-bad

# Make the mutated copies from the patched RTL
$(1)-formal-mutants: $(1)-src
	@python3 formal/make_mutants.py --rtl $(2) --out build/formal-$(1)/mutants $$(LEVEL_FORMAL_PROOFS)

# Prove that neither mutant changes an output under the interface's rules
$(1)-mutant-proofs: $(1)-formal-mutants
	@$$(PIN) python3 formal/run_proofs.py --build build/formal-$(1) --rtl $(2) --define TURN_SLIP $$(LEVEL_FORMAL_PROOFS)

# Show each proof failing once its rule is dropped
$(1)-mutant-proofs-bad: $(1)-formal-mutants
	@$$(PIN) python3 formal/run_proofs.py --build build/formal-$(1) --rtl $(2) --define TURN_SLIP --relaxed \
	  $$(LEVEL_FORMAL_PROOFS)
endef

$(eval $(call level_proofs,c,$(C_DIR)/src/rtl))
$(eval $(call level_proofs,f,$(F_DIR)/src/rtl))

# Proofs of the surviving mutants on revision 4
# Its register file also has the stream gap input, and its draw leaves the
# divider's quotient shift as a third survivor.
ECO4_FORMAL := build/formal-eco4
ECO4_FORMAL_PROOFS := mutant5 mutant8 mutant96

.PHONY: eco4-formal-mutants eco4-mutant-proofs eco4-mutant-proofs-bad

eco4-formal-mutants: eco4-src
	@python3 formal/make_mutants.py --rtl $(ECO4)/src/rtl --out $(ECO4_FORMAL)/mutants $(ECO4_FORMAL_PROOFS)

eco4-mutant-proofs: eco4-formal-mutants
	@$(PIN) python3 formal/run_proofs.py --build $(ECO4_FORMAL) --rtl $(ECO4)/src/rtl --define TURN_SLIP \
	  --define STREAM_GAP $(ECO4_FORMAL_PROOFS)

eco4-mutant-proofs-bad: eco4-formal-mutants
	@$(PIN) python3 formal/run_proofs.py --build $(ECO4_FORMAL) --rtl $(ECO4)/src/rtl --define TURN_SLIP \
	  --define STREAM_GAP --relaxed $(ECO4_FORMAL_PROOFS)
