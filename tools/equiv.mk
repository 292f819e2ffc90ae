# Equivalence checker commands

EQUIV_REF_TOOL := $(SYNTH_TOOL)
EQUIV_BUDGET_S ?= 1800
# The SRAMs are those that synthesis reads for the level
EQUIV_MACROS = $(if $(SYNTH_MACROS),$(SYNTH_MACROS),RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist)
EQUIV_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(EQUIV_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Prove a netlist equal to the RTL: $(call equiv,NETLIST,FOLDER[,REGISTER])
# The checker refuses a path through a link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
# Scan is compared in functional mode: scan_en and test_mode are held low
# and scan_out is taken off both designs, since the RTL ties it low. Given
# a register, the netlist must be found different there instead.
define equiv
@set -e; folder=$$(mkdir -p $(2) && realpath $(2)); rm -rf $$folder/in; mkdir -p $$folder/in; \
echo "Writing the reference of the RTL"; \
$(PIN) $(EQUIV_REF_TOOL) ref --top itt $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
  --ignore-assertions --threads $(THREADS) -o $$folder/in/ref.v --findings $$folder/in/findings.txt $(RTL) \
  > $$folder/ref.log 2>&1 || { tail -20 $$folder/ref.log; exit 1; }; \
echo "Taking scan_out off a copy of $(1)"; \
sed -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' -e 's/^\( *scan_in\),$$/\1);/' \
  -e '/^ *scan_out);$$/d' -e 's/, scan_out);$$/);/' $(1) > $$folder/in/netlist.v; \
grep -q '^ wire \[7:0\] scan_out;' $$folder/in/netlist.v || { echo "scan_out not found in $(1)"; exit 1; }; \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: itt"; \
  echo "verilog_design2_top: itt"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [core_clk, axi_clk]"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "control_rule: off"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "report_json: report.json"; } > $$folder/job.yaml; \
echo "Proving $(1) equal to the RTL (at most $(EQUIV_BUDGET_S) s)"; \
cd $$folder; status=0; $(PIN) $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || status=$$?; \
tail -5 equiv.log; \
if [ -z "$(3)" ] && [ $$status -eq 0 ]; then echo "PASS  equivalence: $(1) equals the RTL"; \
elif [ -n "$(3)" ] && [ $$status -eq 1 ] && grep -q '"candidate": *"$(3)' report.json; then \
  echo "PASS  equivalence: $(1) differs from the RTL at $(3), as it must"; \
else echo "FAIL  equivalence: exit $$status$(if $(3), where $(3) must differ), see $$folder/equiv.log"; exit 1; fi
endef

comma := ,
space := $(subst ,, )
