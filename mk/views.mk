# Kit views against the flow platform's copy

VIEWS_BUILD := build/views
VIEWS_REPORT := $(VIEWS_BUILD)/compare.txt
DEFS ?= build/itt/13_repair.def build/c/13_repair.def build/f/13_repair.def build/t/13_repair.def build/v/13_repair.def
VIEWS_JOBS ?= 4
PYTHON_EXE ?= python3

.PHONY: compare-views compare-views-bad

# Compare every view both releases hold, weighted by the cells the layouts place
compare-views:
	@rm -f $(VIEWS_REPORT)
	$(PYTHON_EXE) scripts/compare_views.py --jobs $(VIEWS_JOBS) --out $(VIEWS_REPORT) $(DEFS)

# Show the comparison failing on a kit whose slow Liberty ends inside a cell
# The bad kit links every other view of the real one, so that the cut file
# is the only fault.
VIEWS_BAD := $(VIEWS_BUILD)/bad
VIEWS_BAD_CELLS := $(VIEWS_BAD)/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
compare-views-bad:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD_CELLS)/lib $(VIEWS_BAD)/pdk/ihp-sg13g2/libs.tech/klayout
	@kit=$(PDK_ROOT)/ihp-sg13g2; \
	  for folder in lef gds cdl verilog; do ln -s $$kit/libs.ref/sg13g2_stdcell/$$folder $(VIEWS_BAD_CELLS)/$$folder; done; \
	  ln -s $$kit/libs.ref/sg13g2_sram $(VIEWS_BAD)/pdk/ihp-sg13g2/libs.ref/sg13g2_sram; \
	  ln -s $$kit/libs.tech/klayout/tech $(VIEWS_BAD)/pdk/ihp-sg13g2/libs.tech/klayout/tech; \
	  for corner in typ_1p20V_25C fast_1p32V_m40C; do \
	    ln -s $$kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$$corner.lib $(VIEWS_BAD_CELLS)/lib/; done; \
	  head -n 9000 $$kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    > $(VIEWS_BAD_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	@printf 'VERSION 5.8 ;\nDESIGN bad ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 1 ;\n    - inverter sg13g2_inv_1 + PLACED ( 0 0 ) N ;\nEND COMPONENTS\nEND DESIGN\n' \
	  > $(VIEWS_BAD)/bad.def
	@echo "Comparing the views with a slow Liberty cut at line 9000, which must fail"
	@status=0; $(PYTHON_EXE) scripts/compare_views.py --jobs $(VIEWS_JOBS) --pdk-root $(VIEWS_BAD)/pdk \
	  --out $(VIEWS_BAD)/compare.txt $(VIEWS_BAD)/bad.def > $(VIEWS_BAD)/compare.log 2>&1 || status=$$?; \
	  grep "^FAIL" $(VIEWS_BAD)/compare.log; \
	  test $$status -eq 1 || { echo "FAIL  compare-views-bad: the comparison exited with $$status"; exit 1; }
	@grep -q "^FAIL  compare_views: cannot parse Liberty .*/sg13g2_stdcell_slow_1p08V_125C.lib: unexpected end of file at line [0-9]* inside cell(" \
	  $(VIEWS_BAD)/compare.log || { echo "FAIL  compare-views-bad: not the message of a cut Liberty"; exit 1; }
	@! test -e $(VIEWS_BAD)/compare.txt || { echo "FAIL  compare-views-bad: a report was written"; exit 1; }
	@echo "PASS  compare-views-bad: the cut Liberty stopped the comparison"
