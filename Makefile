# Tracker build

include tools/tools.mk

DESIGN := itt
BUILD := build/$(DESIGN)
SUMS := $(BUILD)/sums
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

RTL := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/itt_func.sdc
SDC_SHIFT := constraints/itt_shift.sdc
FLOW_COMMON := flow/setup.tcl flow/settings/design.tcl

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME THREADS SDC_FUNC SDC_SHIFT
export BUILD_DIR := $(BUILD)
export NETLIST := $(BUILD)/1_synth.v

.DEFAULT_GOAL := all
.PHONY: all synth floorplan scan pdn stitch place detail report picture clean FORCE

all: report picture

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
stitch: $(BUILD)/5_stitch.odb
place: $(BUILD)/6_place.odb
detail: $(BUILD)/7_detail.odb
report: $(REPORTS)/7_detail_func.txt $(REPORTS)/7_detail_shift.txt
picture: $(BUILD)/7_detail.png

# Sum the inputs of a stage
# The sum file is rewritten only when the content of the inputs changes, so
# a stage reruns on a change of content and never on a date alone.
$(SUMS)/%.sum: FORCE
	@mkdir -p $(SUMS) $(LOGS) $(REPORTS)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

# Run one stage with its log
run = echo "Running $(2)"; $(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }

# Synthesis
$(SUMS)/synth.sum: $(RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk
$(BUILD)/1_synth.v: $(SUMS)/synth.sum
	@$(call run,$(SYNTH) $@ $(REPORTS) $(SDC_FUNC) $(RTL),synth)
	@grep -h FLOW-040 $(LOGS)/synth.log

# Floorplan, macros, pins and blockages
$(SUMS)/floorplan.sum: $(BUILD)/1_synth.v flow/floorplan.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl $(FLOW_COMMON)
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
$(SUMS)/place.sum: $(BUILD)/5_stitch.odb flow/place.tcl flow/settings/place.tcl $(SDC_FUNC) $(FLOW_COMMON)
$(BUILD)/6_place.odb: $(SUMS)/place.sum
	@$(call run,$(PNR) flow/place.tcl,place)

# Detailed placement
$(SUMS)/detail.sum: $(BUILD)/6_place.odb flow/detail.tcl flow/settings/place.tcl $(SDC_FUNC) $(FLOW_COMMON)
$(BUILD)/7_detail.odb: $(SUMS)/detail.sum
	@$(call run,$(PNR) flow/detail.tcl,detail)
	@grep -h "Density\|scan_en" $(LOGS)/detail.log

# Placed timing in both modes
$(SUMS)/report.sum: $(BUILD)/7_detail.odb flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON)
$(REPORTS)/7_detail_%.txt: $(SUMS)/report.sum
	@$(call run,STAGE=7_detail MODE=$* $(PNR) flow/report.tcl,report_$*)
	@grep -h "^Timing\|^worst\|^tns" $(LOGS)/report_$*.log

# Picture of the placed design
$(BUILD)/7_detail.def: $(BUILD)/7_detail.odb ;
$(SUMS)/picture.sum: $(BUILD)/7_detail.def flow/picture.tcl
$(BUILD)/7_detail.png: $(SUMS)/picture.sum
	@$(call run,DEF=$(BUILD)/7_detail.def IMAGE=$@ $(VIEW) flow/picture.tcl,picture)

clean:
	rm -rf $(BUILD)
