# Functional changes on the routed layout

ECO1 := build/eco1
ECO2 := build/eco2
ECO3 := build/eco3
ECO4 := build/eco4

# Patch a copy of the RTL, testbench and model into FOLDER/src, and
# regenerate the cases there: $(call patch_sources,FOLDER,PATCHES)
define patch_sources
@echo "Patching a copy of the sources with $(2)"
@rm -rf $(1)/src; mkdir -p $(1)/src/tests/cases $(1)/logs
@cp -r rtl tb model $(1)/src/
@for patch in $(2); do patch -s -p1 -d $(1)/src < $$patch || exit 1; done
@python3 $(1)/src/model/generate_cases.py $(1)/src/tests/cases > $(1)/logs/cases.log
@touch $(1)/src/patched
endef

# Rules of one revision
# $(1) name, $(2) patches in order, $(3) routed start, $(4) scan chains of
# the start, $(5) inputs of the netlist edit, $(6) its settings, $(7) lines
# of its log to show, $(8) settings of the layout.
define revision_rules
$(1)_DIR := build/$(1)
$(1)_RTL := $$(addprefix build/$(1)/src/,$$(RTL))

.PHONY: $(1) $(1)-src $(1)-synth $(1)-netlist $(1)-equiv $(1)-scan-shift $(1)-signoff

$(1): build/$(1)/itt_$(1)_repair.gds

# Sum the inputs of a stage
build/$(1)/sums/%.sum: FORCE
	@mkdir -p build/$(1)/sums build/$(1)/logs build/$(1)/reports
	@{ echo '$$(TOOL_VERSIONS)'; sha256sum $$(filter-out FORCE,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(1) $$* changed"; fi

# Patch a copy of the RTL, testbench and model, and regenerate the cases
# The patched testbench reads its cases from this copy.
$(1)-src: build/$(1)/src/patched
build/$(1)/sums/src.sum: $(2) $$(RTL) tb/itt_tb.sv $$(wildcard tb/*.rst) $$(wildcard model/*.py)
build/$(1)/src/patched: build/$(1)/sums/src.sum
	$$(call patch_sources,build/$(1),$(2))

# Synthesis of the patched RTL with the base's script
# The sum reads the patched files, since the stamp alone is always empty.
$(1)-synth: build/$(1)/1_synth.v
build/$(1)/sums/synth.sum: build/$(1)/src/patched $$($(1)_RTL) $$(SYNTH_SCRIPT) $$(SDC_FUNC) tools/tools.mk $$(KIT_VIEWS)
$$($(1)_RTL): build/$(1)/src/patched ;
build/$(1)/1_synth.v: build/$(1)/sums/synth.sum
	@$$(call run_revision,$(1),$$(SYNTH) $$@ build/$(1)/reports $$(SDC_FUNC) $$($(1)_RTL),synth)
	@grep -h "$$(SYNTH_SUMMARY)" build/$(1)/logs/synth.log

# Synthesis of the revision's RTL without the register bus repair, whose
# cells the change copies, since every revision was made before the repair
$(1)_START_RTL := $$(addprefix build/$(1)/start/,$$(notdir $$(RTL)))
build/$(1)/sums/start.sum: build/$(1)/src/patched $$($(1)_RTL) eco/bus.patch
build/$(1)/start/patched: build/$(1)/sums/start.sum
	@rm -rf build/$(1)/start; mkdir -p build/$(1)/start
	@cp $$($(1)_RTL) build/$(1)/start/
	@patch -s -R -p2 -d build/$(1)/start < eco/bus.patch
	@touch $$@
$$($(1)_START_RTL): build/$(1)/start/patched ;
build/$(1)/sums/synth_start.sum: $$($(1)_START_RTL) $$(SYNTH_SCRIPT) $$(SDC_FUNC) tools/tools.mk $$(KIT_VIEWS)
build/$(1)/1_start.v: build/$(1)/sums/synth_start.sum
	@mkdir -p build/$(1)/reports/start
	@$$(call run_revision,$(1),$$(SYNTH) $$@ build/$(1)/reports/start $$(SDC_FUNC) $$($(1)_START_RTL),synth_start)

# Netlist of the change on the start's netlist
$(1)-netlist: build/$(1)/itt_$(1)_edit.v
build/$(1)/sums/netlist.sum: $(3) $(4) $(5) eco/eco_netlist.tcl
build/$(1)/itt_$(1)_edit.v: build/$(1)/sums/netlist.sum
	@$$(call run_revision,$(1),ECO_START=$(3) $(6) ECO_NETLIST=$$@ \
	  ECO_CHAINS_IN=$(4) ECO_CHAINS_OUT=build/$(1)/scan_chains.txt $$(PNR) eco/$(1)_netlist.tcl,netlist)
	@grep -h "$(strip $(7))" build/$(1)/logs/netlist.log
build/$(1)/scan_chains.txt: build/$(1)/itt_$(1)_edit.v ;

# Place and route the change on the start's layout
build/$(1)/sums/layout.sum: $(3) build/$(1)/itt_$(1)_edit.v flow/eco.tcl flow/settings/route.tcl $$(SDC_FUNC) $$(FLOW_COMMON)
build/$(1)/itt_$(1).odb: build/$(1)/sums/layout.sum
	@$$(call run_revision,$(1),BUILD_DIR=build/$(1) ECO_START=$(3) ECO_NETLIST=build/$(1)/itt_$(1)_edit.v \
	  ECO_OUT=build/$(1) ECO_NAME=itt_$(1) $(8) $$(PNR) flow/eco.tcl,layout)
	@grep -h "^Cells added\|^Nets to route\|Number of violations\|^worst\|^tns" build/$(1)/logs/layout.log | tail -8
build/$(1)/itt_$(1).def build/$(1)/itt_$(1).v build/$(1)/itt_$(1).spef: build/$(1)/itt_$(1).odb ;

# GDS merge, as for the base
build/$(1)/sums/gds.sum: build/$(1)/itt_$(1).def
build/$(1)/itt_$(1).gds: build/$(1)/sums/gds.sum
	$$(call merge_gds,build/$(1)/itt_$(1).def,$$@,build/$(1)/logs/gds.log)

# Register bus repair on the revision's routed layout, as for the base
build/$(1)/sums/repair_netlist.sum: build/$(1)/itt_$(1).odb eco/bus_netlist.tcl eco/eco_netlist.tcl
build/$(1)/itt_$(1)_repair_edit.v: build/$(1)/sums/repair_netlist.sum
	@$$(call run_revision,$(1),ECO_START=build/$(1)/itt_$(1).odb ECO_NETLIST=$$@ $$(PNR) eco/bus_netlist.tcl,repair_netlist)
	@grep -h "^Readies\|^Write readies\|^The wready\|now cleared\|^Cluster\|^Using\|^Wrote" build/$(1)/logs/repair_netlist.log
build/$(1)/sums/repair.sum: build/$(1)/itt_$(1).odb build/$(1)/itt_$(1)_repair_edit.v flow/eco.tcl flow/settings/route.tcl \
  $$(SDC_FUNC) $$(FLOW_COMMON)
build/$(1)/itt_$(1)_repair.odb: build/$(1)/sums/repair.sum
	@$$(call run_revision,$(1),BUILD_DIR=build/$(1) ECO_START=build/$(1)/itt_$(1).odb \
	  ECO_NETLIST=build/$(1)/itt_$(1)_repair_edit.v ECO_OUT=build/$(1) ECO_NAME=itt_$(1)_repair ECO_METAL_ONLY=1 \
	  $$(PNR) flow/eco.tcl,repair)
	@grep -h "^Cells added\|^Nets to route\|Number of violations\|^worst\|^tns" build/$(1)/logs/repair.log | tail -8
build/$(1)/itt_$(1)_repair.def build/$(1)/itt_$(1)_repair.v build/$(1)/itt_$(1)_repair.spef: build/$(1)/itt_$(1)_repair.odb ;
build/$(1)/sums/gds_repair.sum: build/$(1)/itt_$(1)_repair.def
build/$(1)/itt_$(1)_repair.gds: build/$(1)/sums/gds_repair.sum
	$$(call merge_gds,build/$(1)/itt_$(1)_repair.def,$$@,build/$(1)/logs/gds_repair.log)

# Prove the ECO netlist equal to the patched RTL
$(1)-equiv: RTL := $$($(1)_RTL)
$(1)-equiv: build/$(1)/itt_$(1)_repair.v build/$(1)/src/patched
	$$(call equiv,build/$(1)/itt_$(1)_repair.v,build/$(1)/equiv)

# Shift through the chains of the ECO netlist
$(1)-scan-shift: build/$(1)/itt_$(1)_repair.v build/$(1)/scan_chains.txt
	$$(PIN) python3 scripts/scan_shift.py --netlist build/$(1)/itt_$(1)_repair.v --chains build/$(1)/scan_chains.txt \
	  --out build/$(1)/scan_shift --simulator "$$(SCAN_SIM)"

# Sign-off of the revision
$(1)-signoff: $(1) $(1)-synth $(1)-equiv $(1)-scan-shift
	signoff run signoff/itt_$(1).toml --out build/signoff-$(1)-full
endef

# Run one stage of a revision with its log: $(call run_revision,NAME,COMMAND,STAGE)
run_revision = echo "Running $(1) $(3)"; $(2) > build/$(1)/logs/$(3).log 2>&1 || { tail -30 build/$(1)/logs/$(3).log; exit 1; }

# Rounding on the routed base
$(eval $(call revision_rules,eco1,eco/eco1.patch,$(BUILD)/12_final.odb,$(BUILD)/scan_chains.txt,\
  $(ECO1)/1_start.v eco/eco1_netlist.tcl,ECO_SYNTH=$(ECO1)/1_start.v,\
  ^New registers\|^Chain lengths\|^Linked\|^Update lanes\|^Wrote,))

# Turn slip on revision 1
$(eval $(call revision_rules,eco2,eco/eco1.patch eco/eco2.patch,$(ECO1)/itt_eco1.odb,$(ECO1)/scan_chains.txt,\
  $(ECO2)/1_start.v eco/eco2_netlist.tcl,ECO_SYNTH=$(ECO2)/1_start.v,\
  ^New registers\|^Chain lengths\|^Added\|^Read\|^Wrote,))

# Slip freeze on revision 2, in metal only, from its spare cells
$(eval $(call revision_rules,eco3,eco/eco1.patch eco/eco2.patch eco/eco3.patch,$(ECO2)/itt_eco2.odb,$(ECO2)/scan_chains.txt,\
  eco/eco3_netlist.tcl,,^Freeze\|^The freeze\|^Slip\|^Cluster\|^Using\|^Wrote,ECO_METAL_ONLY=1))

# Stream gap flag on revision 3, in metal only, with a spare flop of the base
$(eval $(call revision_rules,eco4,eco/eco1.patch eco/eco2.patch eco/eco3.patch eco/eco4.patch,$(ECO3)/itt_eco3.odb,$(ECO3)/scan_chains.txt,\
  eco/eco4_netlist.tcl,,^Gap\|^Status\|^Clear\|^Cluster\|^Using\|^Clock leaf\|^Reset\|^Chain\|^Wrote,ECO_METAL_ONLY=1))

# Timing through the spare gates of revision 3
# A report for the record, on its sign-off's final netlist and extraction:
# the worst setup path at the slow corner and hold path at the fast one.
.PHONY: eco3-spare-paths
eco3-spare-paths:
	@for corner in slow fast; do \
	  SIGNOFF_OUT=build/signoff-eco3-full LAYOUT_SDC=$(SDC_FUNC) CORNER=$$corner \
	    $(VIEW) -threads $(THREADS) scripts/spare_paths.tcl > build/eco3/spare_paths_$$corner.log 2>&1 \
	    || { tail -5 build/eco3/spare_paths_$$corner.log; exit 1; }; \
	  grep -h "^Worst" build/eco3/spare_paths_$$corner.log; \
	done

# Clock leaf and paths of revision 4's spare flop
# A report for the record, on the sign-off netlists and extractions of
# revisions 3 and 4: each sink's clock arrival on the flop's leaf before and
# after, and the flop's worst paths, at the slow and fast corners in both
# modes.
.PHONY: eco4-spare-flop
eco4-spare-flop:
	@read flop leaf < build/eco4/itt_eco4_edit.flop; \
	for revision in eco3 eco4; do for corner in slow fast; do for mode in func shift; do \
	  log=build/eco4/spare_flop_$${revision}_$${corner}_$$mode.log; \
	  SIGNOFF_OUT=build/signoff-$$revision-full LAYOUT_SDC=constraints/itt_$$mode.sdc MODE=$$mode CORNER=$$corner \
	    LEAF_NET=$$leaf $(VIEW) -threads $(THREADS) scripts/spare_flop.tcl > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  echo "$$revision, $$corner corner, $$mode mode"; grep -h "^Leaf\|^Sink\|^setup\|^hold\|^recovery\|^removal\|^The leaf" $$log; \
	done; done; done

# Picture of revision 4's change: the spares that it took, and their nets
.PHONY: eco4-picture
eco4-picture: $(ECO4)/itt_eco4.def $(ECO3)/itt_eco3.def
	$(PIN) $(PYTHON_EXE) flow/change_picture.py $(ECO4)/itt_eco4.def $(ECO3)/itt_eco3.def doc/images/itt_eco4_change.png \
	  $(DOC_MACRO_LEFS)
