# Tracker build

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk

DESIGN := itt
BUILD := build/$(DESIGN)
SUMS := $(BUILD)/sums
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

RTL := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/itt_func.sdc
SDC_SHIFT := constraints/itt_shift.sdc
# A level with an outline of its own adds its settings, read after the base's
LEVEL_SETTINGS ?=
# The power sources that the layout writes for sign-off, set ahead of the
# targets that name it
POWER_TOML ?= signoff/itt_power.toml

# The kit's current views, which every stage reads
# Their content is summed with each stage's inputs, so that a new release of
# the kit's cells or SRAMs makes every stage again.
PDK_ROOT ?= /opt/pdk
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist
KIT_VIEWS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_CELLS)/lib/sg13g2_stdcell_$(corner).lib) \
  $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(KIT_MACROS),$(KIT_SRAM)/lef/$(macro).lef \
    $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(KIT_SRAM)/lib/$(macro)_$(corner).lib))
FLOW_COMMON := flow/setup.tcl flow/settings/design.tcl $(LEVEL_SETTINGS) $(KIT_VIEWS)

FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME THREADS SDC_FUNC SDC_SHIFT LEVEL_SETTINGS
export BUILD_DIR := $(BUILD)
export NETLIST := $(BUILD)/1_start.v

.DEFAULT_GOAL := all
.PHONY: all synth start floorplan scan pdn stitch place spares detail report cts shift grt route final repair gds picture power clean FORCE

all: synth report gds picture power macro-power

synth: $(BUILD)/1_synth.v
start: $(BUILD)/1_start.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
stitch: $(BUILD)/5_stitch.odb
place: $(BUILD)/6_place.odb
spares: $(BUILD)/6_spares.odb
detail: $(BUILD)/7_detail.odb
report: $(REPORTS)/7_detail_func.txt $(REPORTS)/7_detail_shift.txt
cts: $(BUILD)/8_cts.odb
shift: $(BUILD)/9_shift.odb
grt: $(BUILD)/10_grt.odb
route: $(BUILD)/11_route.odb
final: $(BUILD)/12_final.odb
repair: $(BUILD)/13_repair.odb
gds: $(BUILD)/12_final.gds $(BUILD)/13_repair.gds
picture: $(BUILD)/7_detail.png $(BUILD)/12_final.png
power: $(POWER_TOML)

# Sum the inputs of a stage
# The sum file is rewritten only when the content of the inputs changes, so
# a stage reruns on a change of content and never on a date alone.
$(SUMS)/%.sum: FORCE
	@mkdir -p $(SUMS) $(LOGS) $(REPORTS)
	@{ echo '$(TOOL_VERSIONS)$(if $(SYNTH_AIM), aim $(SYNTH_AIM))'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

# Run one stage with its log
run = echo "Running $(2)"; $(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }

# Synthesis of the level's RTL
$(SUMS)/synth.sum: $(RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk $(KIT_VIEWS)
$(BUILD)/1_synth.v: $(SUMS)/synth.sum
	@mkdir -p $(REPORTS)/synth
	@$(call run,$(SYNTH) $@ $(REPORTS)/synth $(SDC_FUNC) $(RTL),synth)
	@grep -a -h "$(SYNTH_SUMMARY)" $(LOGS)/synth.log

# RTL that the layout starts from
# Every level was laid out before the register bus repair, which is an ECO
# on its routed database, so the layout synthesizes a copy of the level's
# RTL with the repair taken back out.
START_DIR := $(BUILD)/start
START_RTL := $(addprefix $(START_DIR)/,$(notdir $(RTL)))
$(SUMS)/start.sum: $(RTL) eco/bus.patch
$(START_DIR)/patched: $(SUMS)/start.sum
	@rm -rf $(START_DIR); mkdir -p $(START_DIR)
	@cp $(RTL) $(START_DIR)/
	@patch -s -R -p2 -d $(START_DIR) < eco/bus.patch
	@touch $@
$(START_RTL): $(START_DIR)/patched ;

# Synthesis of the layout's start
$(SUMS)/synth_start.sum: $(START_RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk $(KIT_VIEWS)
$(BUILD)/1_start.v: $(SUMS)/synth_start.sum
	@$(call run,$(SYNTH) $@ $(REPORTS) $(SDC_FUNC) $(START_RTL),synth_start)
	@grep -a -h "$(SYNTH_SUMMARY)" $(LOGS)/synth_start.log

# Floorplan, macros, pins and blockages
$(SUMS)/floorplan.sum: $(BUILD)/1_start.v flow/floorplan.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl $(FLOW_COMMON)
$(BUILD)/2_floorplan.odb: $(SUMS)/floorplan.sum
	@$(call run,$(PNR) flow/floorplan.tcl,floorplan)

# Scan flop swap
$(SUMS)/scan.sum: $(BUILD)/2_floorplan.odb flow/scan.tcl flow/settings/scan.tcl $(FLOW_COMMON)
$(BUILD)/3_scan.odb: $(SUMS)/scan.sum
	@$(call run,$(PNR) flow/scan.tcl,scan)

# Power grid
$(SUMS)/pdn.sum: $(BUILD)/3_scan.odb flow/pdn.tcl flow/settings/pdn.tcl $(FLOW_COMMON)
$(BUILD)/4_pdn.odb: $(SUMS)/pdn.sum
	@$(call run,$(PNR) flow/pdn.tcl,pdn)

# First placement and scan stitch
$(SUMS)/stitch.sum: $(BUILD)/4_pdn.odb flow/stitch.tcl flow/settings/scan.tcl flow/settings/place.tcl $(SDC_FUNC) $(FLOW_COMMON)
$(BUILD)/5_stitch.odb: $(SUMS)/stitch.sum
	@$(call run,$(PNR) flow/stitch.tcl,stitch)

# Global placement for timing
$(SUMS)/place.sum: $(BUILD)/5_stitch.odb flow/place.tcl flow/settings/place.tcl $(PNR_HOOKS) $(SDC_FUNC) $(FLOW_COMMON)
$(BUILD)/6_place.odb: $(SUMS)/place.sum
	@$(call run,$(PNR) flow/place.tcl,place)

# Spare cells
$(SUMS)/spares.sum: $(BUILD)/6_place.odb flow/spares.tcl flow/settings/spares.tcl $(FLOW_COMMON)
$(BUILD)/6_spares.odb: $(SUMS)/spares.sum
	@$(call run,$(PNR) flow/spares.tcl,spares)
	@grep -a -h "^Tiles\|^Spare clusters\|^Largest reach" $(LOGS)/spares.log
$(BUILD)/6_spares.def $(BUILD)/6_spares.v: $(BUILD)/6_spares.odb ;

# Detailed placement
$(SUMS)/detail.sum: $(BUILD)/6_spares.odb flow/detail.tcl flow/settings/place.tcl $(SDC_FUNC) $(FLOW_COMMON)
$(BUILD)/7_detail.odb: $(SUMS)/detail.sum
	@$(call run,$(PNR) flow/detail.tcl,detail)
	@grep -a -h "Density\|scan_en" $(LOGS)/detail.log

# Placed timing in both modes
$(SUMS)/report.sum: $(BUILD)/7_detail.odb flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON)
$(REPORTS)/7_detail_%.txt: $(SUMS)/report.sum
	@$(call run,STAGE=7_detail MODE=$* $(PNR) flow/report.tcl,report_$*)
	@grep -a -h "^Timing\|^worst\|^tns" $(LOGS)/report_$*.log

# Clock trees, then setup and hold repair at both corners
$(SUMS)/cts.sum: $(BUILD)/7_detail.odb flow/cts.tcl flow/settings/cts.tcl $(SDC_FUNC) $(FLOW_COMMON)
$(BUILD)/8_cts.odb: $(SUMS)/cts.sum
	@$(call run,$(PNR) flow/cts.tcl,cts)
	@grep -a -h "^Clocks at\|^Largest\|^worst" $(LOGS)/cts.log

# Hold repair in scan shift
$(SUMS)/shift.sum: $(BUILD)/8_cts.odb flow/shift.tcl flow/settings/cts.tcl $(SDC_SHIFT) $(FLOW_COMMON)
$(BUILD)/9_shift.odb: $(SUMS)/shift.sum
	@$(call run,$(PNR) flow/shift.tcl,shift)
	@grep -a -h "^worst" $(LOGS)/shift.log

# Global route, antennas and repair
$(SUMS)/grt.sum: $(BUILD)/9_shift.odb flow/grt.tcl flow/settings/route.tcl flow/settings/cts.tcl $(SDC_FUNC) $(FLOW_COMMON)
$(BUILD)/10_grt.odb: $(SUMS)/grt.sum
	@$(call run,$(PNR) flow/grt.tcl,grt)
	@grep -a -h "$(GRT_SUMMARY)\|^worst\|^tns\|ANT-000" $(LOGS)/grt.log

# Detailed route and functional repair
$(SUMS)/route.sum: $(BUILD)/10_grt.odb flow/route.tcl flow/rules.tcl $(PNR_HOOKS) flow/settings/route.tcl flow/settings/cts.tcl $(SDC_FUNC) $(FLOW_COMMON)
$(BUILD)/11_route_func.odb: $(SUMS)/route.sum
	@$(call run,$(PNR) flow/route.tcl,route)
	@grep -a -h "Number of violations\|ANT-000" $(LOGS)/route.log | tail -3

# Hold repair in scan shift on the routes, and fill
$(SUMS)/route_shift.sum: $(BUILD)/11_route_func.odb flow/route_shift.tcl $(PNR_HOOKS) flow/settings/route.tcl flow/settings/cts.tcl $(SDC_SHIFT) $(FLOW_COMMON)
$(BUILD)/11_route.odb: $(SUMS)/route_shift.sum
	@$(call run,$(PNR) flow/route_shift.tcl,route_shift)
	@grep -a -h "Number of violations\|ANT-000\|^worst" $(LOGS)/route_shift.log | tail -6

# Final layout, netlist, parasitics and routed timing
$(SUMS)/final.sum: $(BUILD)/11_route.odb flow/final.tcl $(SDC_FUNC) $(FLOW_COMMON)
$(BUILD)/12_final.odb: $(SUMS)/final.sum
	@$(call run,$(PNR) flow/final.tcl,final)
	@grep -a -h "^worst\|^tns" $(LOGS)/final.log
$(BUILD)/12_final.def $(BUILD)/12_final.v $(BUILD)/12_final.spef: $(BUILD)/12_final.odb ;

# GDS merge
# The technology's LEF paths are written relative to the DEF's folder, as
# the stream writer expects. The macro LEFs also describe the bit cells of
# the arrays, which no instance uses and whose layout lies only inside the
# macros' own GDS cells. Every view is the kit's current release; the flow
# platform gives only the stream writer's layer map and technology template.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS := $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef \
  $(KIT_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(KIT_SRAM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
GDS_CELLS := $(KIT_CELLS)/gds/sg13g2_stdcell.gds \
  $(KIT_SRAM)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(KIT_SRAM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
# Merge a DEF with the cells' and macros' GDS: $(call merge_gds,DEF,GDS,LOG)
define merge_gds
@echo "Running $(notdir $(2))"
@$(PIN) python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
  --output $(dir $(1))klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(dir $(1)) \
  --map-files $(PLATFORM_DIR)/sg13g2.map > $(3) 2>&1
@GDS_ALLOW_EMPTY='RM_IHPSG13_.P_BITKIT_.*' $(PIN) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1) \
  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(2) -rd tech_file=$(dir $(1))klayout.lyt \
  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py >> $(3) 2>&1 \
  || { tail -20 $(3); rm -f $(2); exit 1; }
@grep -h "orphan\|ERROR" $(3)
endef

$(SUMS)/gds.sum: $(BUILD)/12_final.def $(GDS_LEFS) $(GDS_CELLS)
$(BUILD)/12_final.gds: $(SUMS)/gds.sum
	$(call merge_gds,$(BUILD)/12_final.def,$@,$(LOGS)/gds.log)

# Register bus repair on the routed layout
# A metal-only change from spare cells, described in the Late changes
# document. The scan chains stay as they are.
$(SUMS)/repair_netlist.sum: $(BUILD)/12_final.odb eco/bus_netlist.tcl eco/eco_netlist.tcl $(FLOW_COMMON)
$(BUILD)/13_repair_edit.v: $(SUMS)/repair_netlist.sum
	@$(call run,ECO_START=$(BUILD)/12_final.odb ECO_NETLIST=$@ $(PNR) eco/bus_netlist.tcl,repair_netlist)
	@grep -a -h "^Readies\|^Write readies\|^The wready\|now cleared\|^Cluster\|^Using\|^Wrote" $(LOGS)/repair_netlist.log

$(SUMS)/repair.sum: $(BUILD)/12_final.odb $(BUILD)/13_repair_edit.v flow/eco.tcl flow/settings/route.tcl $(SDC_FUNC) $(FLOW_COMMON)
$(BUILD)/13_repair.odb: $(SUMS)/repair.sum
	@$(call run,ECO_START=$(BUILD)/12_final.odb ECO_NETLIST=$(BUILD)/13_repair_edit.v ECO_OUT=$(BUILD) ECO_NAME=13_repair \
	  ECO_METAL_ONLY=1 $(PNR) flow/eco.tcl,repair)
	@grep -a -h "^Cells added\|^Nets to route\|Number of violations\|^worst\|^tns" $(LOGS)/repair.log | tail -8
$(BUILD)/13_repair.def $(BUILD)/13_repair.v $(BUILD)/13_repair.spef: $(BUILD)/13_repair.odb ;

$(SUMS)/gds_repair.sum: $(BUILD)/13_repair.def $(GDS_LEFS) $(GDS_CELLS)
$(BUILD)/13_repair.gds: $(SUMS)/gds_repair.sum
	$(call merge_gds,$(BUILD)/13_repair.def,$@,$(LOGS)/gds_repair.log)

# Power sources at the crossings of the chip's straps
$(SUMS)/power.sum: $(BUILD)/4_pdn.odb flow/power_sources.tcl flow/settings/pdn.tcl $(FLOW_COMMON)
$(POWER_TOML): $(SUMS)/power.sum
	@$(call run,POWER_TOML=$@ $(PNR) flow/power_sources.tcl,power)
	@grep -a -h "crossings" $(LOGS)/power.log

# Pictures of the placed and routed design
$(BUILD)/7_detail.def: $(BUILD)/7_detail.odb ;
$(SUMS)/picture.sum: $(BUILD)/7_detail.def flow/picture.tcl
$(BUILD)/7_detail.png: $(SUMS)/picture.sum
	@$(call run,DEF=$(BUILD)/7_detail.def IMAGE=$@ $(VIEW) flow/picture.tcl,picture)
$(SUMS)/picture_final.sum: $(BUILD)/12_final.def flow/picture.tcl
$(BUILD)/12_final.png: $(SUMS)/picture_final.sum
	@$(call run,DEF=$(BUILD)/12_final.def IMAGE=$@ $(VIEW) flow/picture.tcl,picture_final)

# Layout pictures and south pin order of the documents
# All are committed under doc/ as generated files, made again on request.
DOC_NAME ?= itt
DOC_MACRO_LEFS ?= $(KIT_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(KIT_SRAM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
PIN_ORDER_CSV ?= doc/south_pin_order.csv
.PHONY: docs
docs: $(BUILD)/12_final.gds $(BUILD)/12_final.def
	$(PIN) $(PYTHON_EXE) flow/layout_picture.py $(BUILD)/12_final.gds $(PLATFORM_DIR)/sg13g2.lyp doc/images/$(DOC_NAME)_layout.png
	$(PIN) $(PYTHON_EXE) flow/spare_picture.py $(BUILD)/12_final.def doc/images/$(DOC_NAME)_spares.png $(DOC_MACRO_LEFS)
	python3 flow/pin_order.py $(BUILD)/12_final.def $(PIN_ORDER_CSV)

# Picture of the register bus repair: the spares that it took, and their nets
.PHONY: repair-picture
repair-picture: $(BUILD)/13_repair.def $(BUILD)/12_final.def
	$(PIN) $(PYTHON_EXE) flow/change_picture.py $(BUILD)/13_repair.def $(BUILD)/12_final.def \
	  doc/images/$(DOC_NAME)_repair_change.png $(DOC_MACRO_LEFS)

clean:
	rm -rf $(BUILD)

# Checks, continuous integration and sign-off
include mk/ci.mk
include mk/checks.mk
include mk/signoff.mk
include mk/eco.mk
include mk/derivative.mk
include mk/fast.mk
include mk/long.mk
include mk/tall.mk
include mk/tall_checks.mk
-include mk/long_checks.mk
include mk/floorplan_c.mk
include mk/handoff.mk
include mk/formal.mk
include mk/formal_c.mk
include mk/power.mk
include mk/power_equiv.mk
include mk/ranks.mk
include mk/power_diff.mk
include mk/fast_diff.mk
include mk/fast_equiv.mk
include mk/long_diff.mk
include mk/formal_t.mk
include mk/formal_v.mk
include mk/views.mk
