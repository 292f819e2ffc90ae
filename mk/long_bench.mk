# The long-record derivative's testbench
# Revision 3's bench, patched into the level's copy of the sources, with the
# buffer's depth, the map and the address ports of the long record put in by
# a checked replace, and the level's own runs added.

T_BENCH := $(T_DIR)/src/bench
T_BENCH_FILE := $(T_DIR)/src/tb/itt_tb.sv
T_BENCH_REVISION3 := $(T_DIR)/src/tb/itt_tb_revision3.sv
T_BENCH_TESTS := tb/long/itt_long_tests.svh

# Replace a pattern that must occur an exact number of times in the new copy:
# $(call long_replace,PATTERN,TEXT,COUNT)
long_replace = count=$$(grep -o -- "$(1)" $@.new | wc -l); \
  test $$count -eq $(3) || { echo "FAIL  long bench: '$(1)' occurs $$count times in revision 3's bench, expected $(3)"; exit 1; }; \
  sed -i "s|$(1)|$(2)|g" $@.new
open := (

.PHONY: t-bench

t-bench: $(T_BENCH)

ifneq ($(BUILD),$(T_DIR))
# Keep revision 3's bench beside the derived one, so that the bench can be
# derived again without patching the sources again
$(T_BENCH): $(T_DIR)/src/patched $(T_BENCH_TESTS) mk/long_bench.mk
	@echo "Deriving the long-record bench from revision 3's"
	@test -f $(T_BENCH_REVISION3) || cp $(T_BENCH_FILE) $(T_BENCH_REVISION3)
	@cp $(T_BENCH_REVISION3) $@.new

# Point the bench at the level's own copy of the cases
	@count=$$(grep -o -- "build/eco3/src/tests/cases\|$(T_DIR)/src/tests/cases" $@.new | wc -l); \
	  test $$count -eq 4 || { echo "FAIL  long bench: the bench names $$count case files, expected 4"; exit 1; }
	@sed -i "s|build/eco3/src/tests/cases|$(T_DIR)/src/tests/cases|g" $@.new

# Widen the address ports and the bus tasks to 18 bits
	@$(call long_replace,logic \[15:0\] s_axi_,logic [17:0] s_axi_,2)
	@$(call long_replace,input logic \[15:0\] address,input logic [17:0] address,9)
	@$(call long_replace,logic \[15:0\] address;,logic [17:0] address;,2)
	@$(call long_replace,logic \[15:0\] next_address;,logic [17:0] next_address;,1)

# Move the trajectory window and deepen the buffer to 8192 entries
	@$(call long_replace,16'$(open)16'h4000 + 8 \* ,18'$(open)18'h10000 + 8 * ,2)
	@$(call long_replace,16'$(open)16'h4004 + 8 \* ,18'$(open)18'h10004 + 8 * ,2)
	@$(call long_replace,\[2048\],[8192],4)
	@$(call long_replace,e < 2048;,e < 8192;,3)
	@$(call long_replace,sb_turn % 256,sb_turn % 1024,1)
	@$(call long_replace,(t % 256),(t % 1024),1)
	@$(call long_replace,32'h4954_5401,32'h4954_5454,1)

# Revision 3's window is not mapped here, so its write answers SLVERR as before
	@$(call long_replace,a write to the trajectory window answers SLVERR,a write to revision 3's trajectory window$(comma) not mapped here$(comma) answers SLVERR,1)

# Add the level's runs
	@$(call long_replace,\"slipfreeze\": run_slipfreeze();,&\n      \"long_low\": run_long_low();\n      \"long_high\": run_long_high();\n      \"long_map\": run_long_map();,1)
	@test "$$(tail -n 1 $@.new)" = endmodule || { echo "FAIL  long bench: revision 3's bench does not end its module on the last line"; exit 1; }
	@{ head -n -1 $@.new; cat $(T_BENCH_TESTS); echo; echo endmodule; } > $@.sv
	@rm $@.new
	@mv $@.sv $(T_BENCH_FILE)
	@touch $@
	@echo "Wrote $(T_BENCH_FILE)"
endif

# Check the lock, the design's description, the testbench, its coverage and
# its mutants on the level's patched copy, with the derived bench
.PHONY: ci-function-t
ci-function-t: t-src
	signoff run signoff/itt_t.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-function-t
