# Functional changes on the routed layout

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_SUMS := $(ECO1)/sums
ECO1_LOGS := $(ECO1)/logs
ECO1_REPORTS := $(ECO1)/reports
ECO1_PATCH := eco/eco1.patch
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL))
ECO_START := $(BUILD)/12_final.odb

.PHONY: eco1 eco1-src eco1-synth eco1-netlist eco1-equiv eco1-scan-shift eco1-signoff

eco1: $(ECO1)/itt_eco1.gds

# Sum the inputs of an ECO stage
$(ECO1_SUMS)/%.sum: FORCE
	@mkdir -p $(ECO1_SUMS) $(ECO1_LOGS) $(ECO1_REPORTS)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of eco1 $* changed"; fi

# Patch a copy of the RTL, testbench and model, and regenerate the cases
# The patched testbench reads its cases from this copy.
eco1-src: $(ECO1_SRC)/patched
$(ECO1_SUMS)/src.sum: $(ECO1_PATCH) $(RTL) tb/itt_tb.sv $(wildcard model/*.py)
$(ECO1_SRC)/patched: $(ECO1_SUMS)/src.sum
	@echo "Patching a copy of the sources with $(ECO1_PATCH)"
	@rm -rf $(ECO1_SRC); mkdir -p $(ECO1_SRC)/tests/cases
	@cp -r rtl tb model $(ECO1_SRC)/
	@patch -s -p1 -d $(ECO1_SRC) < $(ECO1_PATCH)
	@python3 $(ECO1_SRC)/model/generate_cases.py $(ECO1_SRC)/tests/cases > $(ECO1_LOGS)/cases.log
	@touch $@

# Synthesis of the patched RTL with the base's script
eco1-synth: $(ECO1)/1_synth.v
# The sum reads the patched files, since the stamp alone is always empty.
$(ECO1_SUMS)/synth.sum: $(ECO1_SRC)/patched $(ECO1_RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk
$(ECO1_RTL): $(ECO1_SRC)/patched ;
$(ECO1)/1_synth.v: $(ECO1_SUMS)/synth.sum
	@$(call run_eco1,$(SYNTH) $@ $(ECO1_REPORTS) $(SDC_FUNC) $(ECO1_RTL),synth)
	@grep -h "$(SYNTH_SUMMARY)" $(ECO1_LOGS)/synth.log

# Run one ECO stage with its log
run_eco1 = echo "Running eco1 $(2)"; $(1) > $(ECO1_LOGS)/$(2).log 2>&1 || { tail -30 $(ECO1_LOGS)/$(2).log; exit 1; }

# Netlist of the change on the start's netlist
eco1-netlist: $(ECO1)/itt_eco1_edit.v
$(ECO1_SUMS)/netlist.sum: $(ECO_START) $(ECO1)/1_synth.v $(BUILD)/scan_chains.txt eco/eco1_netlist.tcl eco/eco_netlist.tcl
$(ECO1)/itt_eco1_edit.v: $(ECO1_SUMS)/netlist.sum
	@$(call run_eco1,ECO_START=$(ECO_START) ECO_SYNTH=$(ECO1)/1_synth.v ECO_NETLIST=$@ \
	  ECO_CHAINS_IN=$(BUILD)/scan_chains.txt ECO_CHAINS_OUT=$(ECO1)/scan_chains.txt $(PNR) eco/eco1_netlist.tcl,netlist)
	@grep -h "^New registers\|^Chain lengths\|^Linked\|^Update lanes\|^Wrote" $(ECO1_LOGS)/netlist.log
$(ECO1)/scan_chains.txt: $(ECO1)/itt_eco1_edit.v ;

# Place and route the change on the start's layout
$(ECO1_SUMS)/layout.sum: $(ECO_START) $(ECO1)/itt_eco1_edit.v flow/eco.tcl flow/settings/route.tcl $(SDC_FUNC) $(FLOW_COMMON)
$(ECO1)/itt_eco1.odb: $(ECO1_SUMS)/layout.sum
	@$(call run_eco1,BUILD_DIR=$(ECO1) ECO_START=$(ECO_START) ECO_NETLIST=$(ECO1)/itt_eco1_edit.v \
	  ECO_OUT=$(ECO1) ECO_NAME=itt_eco1 $(PNR) flow/eco.tcl,layout)
	@grep -h "^Cells added\|^Nets to route\|Number of violations\|^worst\|^tns" $(ECO1_LOGS)/layout.log | tail -8
$(ECO1)/itt_eco1.def $(ECO1)/itt_eco1.v $(ECO1)/itt_eco1.spef: $(ECO1)/itt_eco1.odb ;

# GDS merge, as for the base
$(ECO1_SUMS)/gds.sum: $(ECO1)/itt_eco1.def
$(ECO1)/itt_eco1.gds: $(ECO1_SUMS)/gds.sum
	@echo "Running eco1 gds"
	@$(PIN) python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO1)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO1) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map > $(ECO1_LOGS)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='RM_IHPSG13_.P_BITKIT_.*' $(PIN) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO1)/itt_eco1.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO1)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py >> $(ECO1_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/gds.log; rm -f $@; exit 1; }
	@grep -h "orphan\|ERROR" $(ECO1_LOGS)/gds.log

# Prove the ECO netlist equal to the patched RTL
eco1-equiv: RTL := $(ECO1_RTL)
eco1-equiv: $(ECO1)/itt_eco1.v $(ECO1_SRC)/patched
	$(call equiv,$(ECO1)/itt_eco1.v,$(ECO1)/equiv)

# Shift through the chains of the ECO netlist
eco1-scan-shift: $(ECO1)/itt_eco1.v $(ECO1)/scan_chains.txt
	$(PIN) python3 scripts/scan_shift.py --netlist $(ECO1)/itt_eco1.v --chains $(ECO1)/scan_chains.txt \
	  --out $(ECO1)/scan_shift --simulator "$(SCAN_SIM)"

# Sign-off of the ECO revision, without the whole-layout decks
eco1-signoff: eco1 eco1-equiv eco1-scan-shift
	signoff run signoff/itt_eco1.toml --out build/signoff-eco1-full

# Turn slip on the routed layout of revision 1
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_SUMS := $(ECO2)/sums
ECO2_LOGS := $(ECO2)/logs
ECO2_REPORTS := $(ECO2)/reports
ECO2_PATCHES := $(ECO1_PATCH) eco/eco2.patch
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_START := $(ECO1)/itt_eco1.odb

.PHONY: eco2 eco2-src eco2-synth eco2-netlist eco2-equiv eco2-scan-shift eco2-signoff

eco2: $(ECO2)/itt_eco2.gds

# Sum the inputs of an ECO stage
$(ECO2_SUMS)/%.sum: FORCE
	@mkdir -p $(ECO2_SUMS) $(ECO2_LOGS) $(ECO2_REPORTS)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of eco2 $* changed"; fi

# Run one ECO stage with its log
run_eco2 = echo "Running eco2 $(2)"; $(1) > $(ECO2_LOGS)/$(2).log 2>&1 || { tail -30 $(ECO2_LOGS)/$(2).log; exit 1; }

# Patch a copy of the sources with both changes, and regenerate the cases
eco2-src: $(ECO2_SRC)/patched
$(ECO2_SUMS)/src.sum: $(ECO2_PATCHES) $(RTL) tb/itt_tb.sv $(wildcard tb/*.rst) $(wildcard model/*.py)
$(ECO2_SRC)/patched: $(ECO2_SUMS)/src.sum
	@echo "Patching a copy of the sources with $(ECO2_PATCHES)"
	@rm -rf $(ECO2_SRC); mkdir -p $(ECO2_SRC)/tests/cases
	@cp -r rtl tb model $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	@python3 $(ECO2_SRC)/model/generate_cases.py $(ECO2_SRC)/tests/cases > $(ECO2_LOGS)/cases.log
	@touch $@

# Synthesis of the patched RTL with the base's script
eco2-synth: $(ECO2)/1_synth.v
$(ECO2_SUMS)/synth.sum: $(ECO2_SRC)/patched $(ECO2_RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk
$(ECO2_RTL): $(ECO2_SRC)/patched ;
$(ECO2)/1_synth.v: $(ECO2_SUMS)/synth.sum
	@$(call run_eco2,$(SYNTH) $@ $(ECO2_REPORTS) $(SDC_FUNC) $(ECO2_RTL),synth)
	@grep -h "$(SYNTH_SUMMARY)" $(ECO2_LOGS)/synth.log

# Netlist of the change on revision 1
eco2-netlist: $(ECO2)/itt_eco2_edit.v
$(ECO2_SUMS)/netlist.sum: $(ECO2_START) $(ECO2)/1_synth.v $(ECO1)/scan_chains.txt eco/eco2_netlist.tcl eco/eco_netlist.tcl
$(ECO2)/itt_eco2_edit.v: $(ECO2_SUMS)/netlist.sum
	@$(call run_eco2,ECO_START=$(ECO2_START) ECO_SYNTH=$(ECO2)/1_synth.v ECO_NETLIST=$@ \
	  ECO_CHAINS_IN=$(ECO1)/scan_chains.txt ECO_CHAINS_OUT=$(ECO2)/scan_chains.txt $(PNR) eco/eco2_netlist.tcl,netlist)
	@grep -h "^New registers\|^Chain lengths\|^Added\|^Read\|^Wrote" $(ECO2_LOGS)/netlist.log
$(ECO2)/scan_chains.txt: $(ECO2)/itt_eco2_edit.v ;

# Place and route the change on revision 1
$(ECO2_SUMS)/layout.sum: $(ECO2_START) $(ECO2)/itt_eco2_edit.v flow/eco.tcl flow/settings/route.tcl $(SDC_FUNC) $(FLOW_COMMON)
$(ECO2)/itt_eco2.odb: $(ECO2_SUMS)/layout.sum
	@$(call run_eco2,BUILD_DIR=$(ECO2) ECO_START=$(ECO2_START) ECO_NETLIST=$(ECO2)/itt_eco2_edit.v \
	  ECO_OUT=$(ECO2) ECO_NAME=itt_eco2 $(PNR) flow/eco.tcl,layout)
	@grep -h "^Cells added\|^Nets to route\|Number of violations\|^worst\|^tns" $(ECO2_LOGS)/layout.log | tail -8
$(ECO2)/itt_eco2.def $(ECO2)/itt_eco2.v $(ECO2)/itt_eco2.spef: $(ECO2)/itt_eco2.odb ;

# GDS merge, as for the base
$(ECO2_SUMS)/gds.sum: $(ECO2)/itt_eco2.def
$(ECO2)/itt_eco2.gds: $(ECO2_SUMS)/gds.sum
	@echo "Running eco2 gds"
	@$(PIN) python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO2)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO2) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map > $(ECO2_LOGS)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='RM_IHPSG13_.P_BITKIT_.*' $(PIN) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO2)/itt_eco2.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO2)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py >> $(ECO2_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/gds.log; rm -f $@; exit 1; }
	@grep -h "orphan\|ERROR" $(ECO2_LOGS)/gds.log

# Prove the ECO netlist equal to the patched RTL
eco2-equiv: RTL := $(ECO2_RTL)
eco2-equiv: $(ECO2)/itt_eco2.v $(ECO2_SRC)/patched
	$(call equiv,$(ECO2)/itt_eco2.v,$(ECO2)/equiv)

# Shift through the chains of the ECO netlist
eco2-scan-shift: $(ECO2)/itt_eco2.v $(ECO2)/scan_chains.txt
	$(PIN) python3 scripts/scan_shift.py --netlist $(ECO2)/itt_eco2.v --chains $(ECO2)/scan_chains.txt \
	  --out $(ECO2)/scan_shift --simulator "$(SCAN_SIM)"

# Sign-off of the ECO revision, without the whole-layout decks
eco2-signoff: eco2 eco2-equiv eco2-scan-shift
	signoff run signoff/itt_eco2.toml --out build/signoff-eco2-full

# Slip freeze on the routed layout of revision 2, in metal only
ECO3 := build/eco3
ECO3_SRC := $(ECO3)/src
ECO3_SUMS := $(ECO3)/sums
ECO3_LOGS := $(ECO3)/logs
ECO3_REPORTS := $(ECO3)/reports
ECO3_PATCHES := $(ECO2_PATCHES) eco/eco3.patch
ECO3_RTL := $(addprefix $(ECO3_SRC)/,$(RTL))
ECO3_START := $(ECO2)/itt_eco2.odb

.PHONY: eco3 eco3-src eco3-synth eco3-netlist eco3-equiv eco3-scan-shift eco3-signoff

eco3: $(ECO3)/itt_eco3.gds

# Sum the inputs of an ECO stage
$(ECO3_SUMS)/%.sum: FORCE
	@mkdir -p $(ECO3_SUMS) $(ECO3_LOGS) $(ECO3_REPORTS)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of eco3 $* changed"; fi

# Run one ECO stage with its log
run_eco3 = echo "Running eco3 $(2)"; $(1) > $(ECO3_LOGS)/$(2).log 2>&1 || { tail -30 $(ECO3_LOGS)/$(2).log; exit 1; }

# Patch a copy of the sources with all three changes, and regenerate the cases
eco3-src: $(ECO3_SRC)/patched
$(ECO3_SUMS)/src.sum: $(ECO3_PATCHES) $(RTL) tb/itt_tb.sv $(wildcard tb/*.rst) $(wildcard model/*.py)
$(ECO3_SRC)/patched: $(ECO3_SUMS)/src.sum
	@echo "Patching a copy of the sources with $(ECO3_PATCHES)"
	@rm -rf $(ECO3_SRC); mkdir -p $(ECO3_SRC)/tests/cases
	@cp -r rtl tb model $(ECO3_SRC)/
	@for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	@python3 $(ECO3_SRC)/model/generate_cases.py $(ECO3_SRC)/tests/cases > $(ECO3_LOGS)/cases.log
	@touch $@

# Synthesis of the patched RTL with the base's script
eco3-synth: $(ECO3)/1_synth.v
$(ECO3_SUMS)/synth.sum: $(ECO3_SRC)/patched $(ECO3_RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk
$(ECO3_RTL): $(ECO3_SRC)/patched ;
$(ECO3)/1_synth.v: $(ECO3_SUMS)/synth.sum
	@$(call run_eco3,$(SYNTH) $@ $(ECO3_REPORTS) $(SDC_FUNC) $(ECO3_RTL),synth)
	@grep -h "$(SYNTH_SUMMARY)" $(ECO3_LOGS)/synth.log

# Netlist of the change on revision 2, from its spare cells
eco3-netlist: $(ECO3)/itt_eco3_edit.v
$(ECO3_SUMS)/netlist.sum: $(ECO3_START) $(ECO2)/scan_chains.txt eco/eco3_netlist.tcl eco/eco_netlist.tcl
$(ECO3)/itt_eco3_edit.v: $(ECO3_SUMS)/netlist.sum
	@$(call run_eco3,ECO_START=$(ECO3_START) ECO_NETLIST=$@ \
	  ECO_CHAINS_IN=$(ECO2)/scan_chains.txt ECO_CHAINS_OUT=$(ECO3)/scan_chains.txt $(PNR) eco/eco3_netlist.tcl,netlist)
	@grep -h "^Freeze\|^Slip\|^Cluster\|^Using\|^Wrote" $(ECO3_LOGS)/netlist.log
$(ECO3)/scan_chains.txt: $(ECO3)/itt_eco3_edit.v ;

# Route the change on revision 2, with every cell and the fill in place
$(ECO3_SUMS)/layout.sum: $(ECO3_START) $(ECO3)/itt_eco3_edit.v flow/eco.tcl flow/settings/route.tcl $(SDC_FUNC) $(FLOW_COMMON)
$(ECO3)/itt_eco3.odb: $(ECO3_SUMS)/layout.sum
	@$(call run_eco3,BUILD_DIR=$(ECO3) ECO_START=$(ECO3_START) ECO_NETLIST=$(ECO3)/itt_eco3_edit.v \
	  ECO_OUT=$(ECO3) ECO_NAME=itt_eco3 ECO_METAL_ONLY=1 $(PNR) flow/eco.tcl,layout)
	@grep -h "^Cells added\|^Nets to route\|Number of violations\|^worst\|^tns" $(ECO3_LOGS)/layout.log | tail -8
$(ECO3)/itt_eco3.def $(ECO3)/itt_eco3.v $(ECO3)/itt_eco3.spef: $(ECO3)/itt_eco3.odb ;

# GDS merge, as for the base
$(ECO3_SUMS)/gds.sum: $(ECO3)/itt_eco3.def
$(ECO3)/itt_eco3.gds: $(ECO3_SUMS)/gds.sum
	@echo "Running eco3 gds"
	@$(PIN) python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO3)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO3) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map > $(ECO3_LOGS)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='RM_IHPSG13_.P_BITKIT_.*' $(PIN) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO3)/itt_eco3.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO3)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py >> $(ECO3_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO3_LOGS)/gds.log; rm -f $@; exit 1; }
	@grep -h "orphan\|ERROR" $(ECO3_LOGS)/gds.log

# Prove the ECO netlist equal to the patched RTL
eco3-equiv: RTL := $(ECO3_RTL)
eco3-equiv: $(ECO3)/itt_eco3.v $(ECO3_SRC)/patched
	$(call equiv,$(ECO3)/itt_eco3.v,$(ECO3)/equiv)

# Shift through the chains of the ECO netlist
eco3-scan-shift: $(ECO3)/itt_eco3.v $(ECO3)/scan_chains.txt
	$(PIN) python3 scripts/scan_shift.py --netlist $(ECO3)/itt_eco3.v --chains $(ECO3)/scan_chains.txt \
	  --out $(ECO3)/scan_shift --simulator "$(SCAN_SIM)"

# Sign-off of the ECO revision
eco3-signoff: eco3 eco3-synth eco3-equiv eco3-scan-shift
	signoff run signoff/itt_eco3.toml --out build/signoff-eco3-full
