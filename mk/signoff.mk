# Sign-off of the whole design

SIGNOFF_FULL := build/signoff-full
REVISIONS := itt_t itt_v itt itt_eco1 itt_eco2 itt_eco3 itt_eco4 itt_c itt_f
JUDGED = $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(ECO1)/itt_eco1_repair.def $(ECO1)/itt_eco1_repair.gds $(ECO1)/itt_eco1_repair.v \
  $(ECO2)/itt_eco2_repair.def $(ECO2)/itt_eco2_repair.gds $(ECO2)/itt_eco2_repair.v $(ECO3)/itt_eco3_repair.def $(ECO3)/itt_eco3_repair.gds $(ECO3)/itt_eco3_repair.v \
  $(ECO4)/itt_eco4_repair.def $(ECO4)/itt_eco4_repair.gds $(ECO4)/itt_eco4_repair.v \
  $(C_DIR)/1_synth.v $(C_DIR)/13_repair.def $(C_DIR)/13_repair.gds $(C_DIR)/13_repair.v \
  $(F_DIR)/1_synth.v $(F_DIR)/13_repair.def $(F_DIR)/13_repair.gds $(F_DIR)/13_repair.v \
  $(T_DIR)/1_synth.v $(T_DIR)/13_repair.def $(T_DIR)/13_repair.gds $(T_DIR)/13_repair.v \
  $(V_DIR)/1_synth.v $(V_DIR)/13_repair.def $(V_DIR)/13_repair.gds $(V_DIR)/13_repair.v

.PHONY: signoff

# Sign-offs at once
# Each takes up to about 11 GB while its decks run, so three fit in memory.
SIGNOFF_JOBS ?= 3

# Rebuild the base, the four late changes, the compact derivative, its
# fast grade, the long-record derivative and the tall derivative, sign them
# off side by side, the largest first, then run every own check
# The own checks run even after a failure, so that one run shows every miss.
# They read the layouts that sign-off exported, and the sums show that the
# flow's layouts, GDS and netlists stayed those that sign-off judged.
signoff: all eco1 eco1-synth eco2 eco2-synth eco3 eco3-synth eco4 eco4-synth itt-c itt-f itt-t itt-v
	@mkdir -p $(CHECKS_BUILD)
	@sha256sum $(JUDGED) > $(CHECKS_BUILD)/judged.sum
	@echo "Running sign-off of the nine levels, $(SIGNOFF_JOBS) at a time"; \
	  printf '%s\n' $(REVISIONS) | xargs -P $(SIGNOFF_JOBS) -I REVISION sh -c \
	    'case REVISION in itt) out=$(SIGNOFF_FULL);; *) out=build/signoff-$$(echo REVISION | sed s/itt_//)-full;; esac; \
	     status=0; signoff run signoff/REVISION.toml --out $$out > $(CHECKS_BUILD)/signoff_REVISION.log 2>&1 || status=$$?; \
	     echo $$status > $(CHECKS_BUILD)/signoff_REVISION.status'
	@status=0; opened=0; \
	  for revision in $(REVISIONS); do \
	    echo "Sign-off of $$revision"; cat $(CHECKS_BUILD)/signoff_$$revision.log; \
	    if test "$$(cat $(CHECKS_BUILD)/signoff_$$revision.status)" != 0; then echo "FAIL  sign-off command: $$revision"; status=1; \
	    elif grep -q '^SIGNOFF OPEN' $(CHECKS_BUILD)/signoff_$$revision.log; then \
	      echo "OPEN  sign-off command: $$revision, with the open items of the pending list"; opened=1; \
	    else echo "PASS  sign-off command: $$revision"; fi; \
	  done; \
	  if sha256sum --check --quiet $(CHECKS_BUILD)/judged.sum; then echo "PASS  judged_layout: the own checks read the layouts that sign-off judged"; \
	  else echo "FAIL  judged_layout: a layout changed while sign-off ran"; status=1; fi; \
	  $(MAKE) --no-print-directory -k own-checks check-equivalence-final SIGNOFF_OUT=$(SIGNOFF_FULL) \
	    FINAL_DEF=$(SIGNOFF_FULL)/layout/final.def || status=1; \
	  for revision in eco1 eco2 eco3 eco4; do \
	    echo "Own checks of $$revision"; \
	    $(MAKE) --no-print-directory -k $$revision-equiv $$revision-scan-shift || status=1; \
	    $(MAKE) --no-print-directory -k check-topmetal2 FINAL_GDS=build/$$revision/itt_$${revision}_repair.gds || status=1; \
	    $(MAKE) --no-print-directory -k check-clock-tree check-reset-arcs SIGNOFF_OUT=build/signoff-$$revision-full \
	      FINAL_DEF=build/signoff-$$revision-full/layout/final.def CHECKS_BUILD=$(CHECKS_BUILD)/$$revision || status=1; \
	  done; \
	  echo "Own checks of itt-c"; \
	  $(C_MAKE) -k own-checks check-equivalence-final SIGNOFF_OUT=$(C_SIGNOFF) FINAL_DEF=$(C_SIGNOFF)/layout/final.def \
	    CHECKS_BUILD=$(C_CHECKS) || status=1; \
	  echo "Own checks of itt-f"; \
	  $(F_MAKE) -k own-checks check-equivalence-final SIGNOFF_OUT=$(F_SIGNOFF) FINAL_DEF=$(F_SIGNOFF)/layout/final.def \
	    CHECKS_BUILD=$(F_CHECKS) || status=1; \
	  echo "Own checks of itt-t"; \
	  $(T_MAKE) -k own-checks check-equivalence-final SRAM_MACROS="$(T_SRAM_MACROS)" SIGNOFF_OUT=$(T_SIGNOFF_OUT) \
	    FINAL_DEF=$(T_SIGNOFF_OUT)/layout/final.def CHECKS_BUILD=$(CHECKS_BUILD)/t || status=1; \
	  $(MAKE) --no-print-directory -k t-read-proof t-read-proof-bad || status=1; \
	  echo "Own checks of itt-v"; \
	  $(V_MAKE) -k own-checks check-equivalence-final SIGNOFF_OUT=$(V_SIGNOFF) FINAL_DEF=$(V_SIGNOFF)/layout/final.def \
	    CHECKS_BUILD=$(V_CHECKS) || status=1; \
		  echo "Proving the surviving mutants equal to the design"; \
	  $(MAKE) --no-print-directory -k -j 3 mutant-proofs eco4-mutant-proofs c-mutant-proofs f-mutant-proofs \
	    t-mutant-proofs v-mutant-proofs || status=1; \
	  echo "Comparing the power changes with release 1.1"; \
	  $(MAKE) --no-print-directory -k power-diff power-diff-bad power-equiv power-equiv-bad || status=1; \
	  echo "Comparing the fast grade with the derivative"; \
	  $(MAKE) --no-print-directory -k fast-diff fast-diff-bad fast-equiv fast-equiv-bad || status=1; \
	  echo "Comparing the long-record derivative with the derivative"; \
	  $(MAKE) --no-print-directory -k long-diff long-diff-bad || status=1; \
	  echo "Reading back the hand-off views of every revision"; \
	  $(MAKE) --no-print-directory -k check-handoff || status=1; \
	  if [ $$status -ne 0 ]; then echo "Sign-off or an own check failed"; \
	  elif [ $$opened -ne 0 ]; then echo "Sign-off and own checks passed, with open items on the pending list"; \
	  else echo "Sign-off and own checks passed"; fi; \
	  exit $$status
