# Tool commands

# Threads and cores
# Every run is pinned to its own cores with a fixed thread count, so that
# results repeat exactly.
THREADS ?= 8
CPUS ?= 8-14
PIN := taskset -c $(CPUS)

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# A level with other SRAMs names its macros, read in this order after the cells
SYNTH_MACROS ?=
SYNTH = $(if $(SYNTH_MACROS),SYNTH_MACROS="$(SYNTH_MACROS)" )$(PIN) $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route
# The hooks hold the steps that use the tool's own repair commands.
PNR_TOOL := laypnr
PNR = $(PIN) $(PNR_TOOL) -exit
PNR_HOOKS := tools/hooks.tcl
export PNR_HOOKS

# Pictures and other open-tool steps
VIEW_TOOL := openroad
VIEW = QT_QPA_PLATFORM=offscreen $(PIN) $(VIEW_TOOL) -no_splash -exit

# Simulation and equivalence
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Log lines that sum up a stage
SYNTH_SUMMARY := FLOW-040
GRT_SUMMARY := GRT-9011

# Versions recorded in the stage hashes
TOOL_VERSIONS := $(shell { $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; } 2>&1 | tr '\n' ' ')
