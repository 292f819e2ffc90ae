# Differential simulation of the fast grade against the derivative

FAST_DIFF := build/fast-diff
FAST_DIFF_SEEDS ?= 1 2 3 4 5 6 7 8
FAST_DIFF_CYCLES ?= 500000
# The bench clears STATUS.SLIP often, because from revision 3 a set flag
# freezes the background, and no update would then read the lanes' copies
# of k
FAST_DIFF_PLUSARGS := +clear_slips +period_ns=$(F_PERIOD_NS)
FAST_DIFF_BENCH = $(call diff_bench,c_itt,f_itt,the derivative,the fast grade)
FAST_DIFF_REFERENCE = $$(cat $(FAST_DIFF)/derivative/files.txt)

.PHONY: fast-diff fast-diff-bad

# Rename the modules of both patched copies, with the prefixes c_ and f_
$(FAST_DIFF)/%/files.txt: $(C_DIR)/src/patched $(F_DIR)/src/patched tests/diff/old_rtl.py
	@rm -rf $(@D)
	@python3 tests/diff/old_rtl.py --design $(if $(filter fast,$*),design_f.json --prefix f_,design_c.json --prefix c_) --out $(@D)

# Compare the fast grade with the derivative at every port and cycle
fast-diff: $(FAST_DIFF)/derivative/files.txt $(FAST_DIFF)/fast/files.txt
	@$(call diff_seeds,$(FAST_DIFF_REFERENCE) $$(cat $(FAST_DIFF)/fast/files.txt) $(FAST_DIFF_BENCH),$(FAST_DIFF)/runs,$(FAST_DIFF_SEEDS),$(FAST_DIFF_CYCLES),$(FAST_DIFF_PLUSARGS)); \
	if test -n "$$failed"; then echo "FAIL  fast-diff: seeds$$failed differ from the derivative"; exit 1; fi; \
	echo "PASS  fast-diff: seeds $(FAST_DIFF_SEEDS) equal to the derivative at every port"

# Show the bench catching lanes whose copy of k is loaded only in reset
fast-diff-bad: $(FAST_DIFF)/derivative/files.txt $(FAST_DIFF)/fast/files.txt
	@rm -rf $(FAST_DIFF)/bad && cp -r $(FAST_DIFF)/fast $(FAST_DIFF)/bad
	@$(call replace,$(FAST_DIFF)/bad/f_itt_lane.sv,\.enable((shift != k) || !rst_n)$(comma),.enable(!rst_n)$(comma))
	@sed -i 's#^$(FAST_DIFF)/fast/#$(FAST_DIFF)/bad/#' $(FAST_DIFF)/bad/files.txt
	@$(call diff_seeds,$(FAST_DIFF_REFERENCE) $$(cat $(FAST_DIFF)/bad/files.txt) $(FAST_DIFF_BENCH),$(FAST_DIFF)/bad/runs,$(FAST_DIFF_SEEDS),$(FAST_DIFF_CYCLES),$(FAST_DIFF_PLUSARGS)); \
	$(call diff_caught,$(FAST_DIFF)/bad/runs,$(FAST_DIFF_SEEDS)); \
	if test $$caught -eq $(words $(FAST_DIFF_SEEDS)); then \
	  echo "PASS  fast-diff-bad: the stale copy of k was caught on every seed"; \
	else echo "FAIL  fast-diff-bad: the stale copy of k was caught on $$caught of $(words $(FAST_DIFF_SEEDS)) seeds"; exit 1; fi
