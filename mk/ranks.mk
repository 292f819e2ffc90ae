# Worst path of each rank on a sign-off folder
# make rank-paths RANK_SIGNOFF=build/signoff-full RANK_DIR=build/ranks/itt
# times the folder's netlist and extraction at the slow and fast corners,
# one session each. The SRAMs' fast view is characterized at -55 C.

RANK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RANK_SIGNOFF ?= $(SIGNOFF_FULL)
RANK_DIR ?= $(BUILD)/ranks
RANK_SDC ?= $(SDC_FUNC)
RANK_MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

.PHONY: rank-paths
rank-paths:
	@mkdir -p $(RANK_DIR); for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  macro_corner=$$(echo $$corner | sed s/m40C/m55C/); \
	  echo "Timing the ranks of $(RANK_SIGNOFF) at $$corner"; \
	  RANK_OUT=$(RANK_DIR)/$$corner RANK_NETLIST=$(RANK_SIGNOFF)/layout/final.v RANK_SPEF=$(RANK_SIGNOFF)/parasitics/$$corner.spef \
	  RANK_SDC=$(RANK_SDC) RANK_ROOT=$(CURDIR) RANK_MACRO_NAMES="$(RANK_MACROS)" \
	  RANK_LIBS="$(RANK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$$corner.lib $(foreach macro,$(RANK_MACROS),$(RANK_KIT)/sg13g2_sram/lib/$(macro)_$$macro_corner.lib)" \
	  sta -no_init -no_splash -threads 1 -exit scripts/rank_paths.tcl > $(RANK_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(RANK_DIR)/$$corner.log; echo "FAIL  rank-paths: the timer stopped at $$corner"; exit 1; }; \
	  grep -q "^Wrote" $(RANK_DIR)/$$corner.log || { tail -20 $(RANK_DIR)/$$corner.log; echo "FAIL  rank-paths: no table at $$corner"; exit 1; }; \
	done; echo "PASS  rank-paths: tables in $(RANK_DIR)"
