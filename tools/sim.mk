# Simulator commands

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELL_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_MACRO_MODELS := $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# Simulate in four states from an unknown start: $(call four_state_sim,FILES,TOP,LOG)
# Timing checks are off, since the kit's models flag the zero-delay edges
# and would turn the SRAM outputs unknown.
four_state_sim = $(PIN) $(SIM_TOOL) sim -nospecify --seed 1 --threads $(THREADS) --top $(2) $(SIM_CELL_MODELS) \
  $(SIM_MACRO_MODELS) $(1) > $(3) 2>&1

# Scan shift through the kit's models, to which the script adds the testbench,
# the netlist and the chain lengths
SCAN_SIM = $(SIM_TOOL) sim -nospecify --seed 1 --threads $(THREADS) --top scan_shift_tb $(SIM_CELL_MODELS) \
  $(SIM_MACRO_MODELS)
