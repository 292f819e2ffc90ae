# Sign-off of the whole design

.PHONY: signoff

# Rebuild to GDS, then run the sign-off command and every own check
# The own checks run even after a failure, so that one run shows every miss.
signoff: all
	@mkdir -p $(CHECKS_BUILD)
	@echo "Running sign-off"; status=0; signoff run signoff/itt.toml --out build/signoff-full || status=$$?; \
	  echo $$status > $(CHECKS_BUILD)/signoff.status
	@status=0; $(MAKE) --no-print-directory -k own-checks || status=1; \
	  test "$$(cat $(CHECKS_BUILD)/signoff.status)" = 0 || { echo "FAIL  sign-off command"; status=1; }; \
	  if [ $$status -eq 0 ]; then echo "Sign-off and own checks passed"; else echo "Sign-off or an own check failed"; fi; \
	  exit $$status
