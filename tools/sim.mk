# Simulator commands

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELL_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
# A level with other SRAMs names them
SIM_MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SIM_MACRO_MODELS := $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/,$(SIM_MACROS:=.v) \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# Simulate in four states from an unknown start: $(call four_state_sim,FILES,TOP,LOG)
# Timing checks are off, since the kit's models flag the zero-delay edges
# and would turn the SRAM outputs unknown.
four_state_sim = $(PIN) $(SIM_TOOL) sim -nospecify --seed 1 --threads $(THREADS) --top $(2) $(SIM_CELL_MODELS) \
  $(SIM_MACRO_MODELS) $(1) > $(3) 2>&1

# Scan shift through the kit's models, to which the script adds the testbench,
# the netlist and the chain lengths
SCAN_SIM = $(SIM_TOOL) sim -nospecify --seed 1 --threads $(THREADS) --top scan_shift_tb $(SIM_CELL_MODELS) \
  $(SIM_MACRO_MODELS)

# Activity of the workload run on the RTL, as SAIF, for the power estimate:
# $(call activity_sim,FILES,FOLDER) builds in FOLDER and runs from the
# project's root, where the bench finds its cases, into FOLDER/activity.saif
activity_sim = $(PIN) $(SIM_TOOL) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint \
  -Wno-style -j $(THREADS) --top-module activity_top -Mdir $(2)/obj $(1) $(SIM_MACRO_MODELS) > $(2)/build.log 2>&1 \
  && $(PIN) $(2)/obj/Vactivity_top +test=workload +period_ns=$(WORKLOAD_PERIOD_NS) +saif=$(2)/activity.saif > $(2)/run.log 2>&1

# Differential run of two designs in four states:
# $(call diff_sim,FILES,TOP,LOG,SEED,PLUSARGS)
diff_sim = $(PIN) $(SIM_TOOL) sim -nospecify --seed $(4) --threads $(THREADS) --top $(2) $(SIM_MACRO_MODELS) $(1) \
  +seed=$(4) $(5) > $(3) 2>&1
