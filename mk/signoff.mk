# Sign-off of the whole design

SIGNOFF_FULL := build/signoff-full

.PHONY: signoff

# Rebuild to GDS, then run the sign-off command and every own check, then
# the same for both late changes
# The own checks run even after a failure, so that one run shows every miss.
# They read the layout that sign-off exported, and the sums show that the
# flow's GDS and netlist stayed those that sign-off judged.
signoff: all
	@mkdir -p $(CHECKS_BUILD)
	@sha256sum $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) > $(CHECKS_BUILD)/judged.sum
	@echo "Running sign-off"; status=0; signoff run signoff/itt.toml --out $(SIGNOFF_FULL) || status=$$?; \
	  echo $$status > $(CHECKS_BUILD)/signoff.status
	@status=0; \
	  if sha256sum --check --quiet $(CHECKS_BUILD)/judged.sum; then echo "PASS  judged_layout: the own checks read the layout that sign-off judged"; \
	  else echo "FAIL  judged_layout: the layout changed while sign-off ran"; status=1; fi; \
	  $(MAKE) --no-print-directory -k own-checks SIGNOFF_OUT=$(SIGNOFF_FULL) FINAL_DEF=$(SIGNOFF_FULL)/layout/final.def || status=1; \
	  if test "$$(cat $(CHECKS_BUILD)/signoff.status)" = 0; then echo "PASS  sign-off command"; \
	  else echo "FAIL  sign-off command"; status=1; fi; \
	  echo "Running the sign-off of both late changes"; \
	  $(MAKE) --no-print-directory -k eco1-signoff eco2-signoff || status=1; \
	  echo "Reading back the hand-off views of every revision"; \
	  $(MAKE) --no-print-directory -k check-handoff || status=1; \
	  if [ $$status -eq 0 ]; then echo "Sign-off and own checks passed"; else echo "Sign-off or an own check failed"; fi; \
	  exit $$status
