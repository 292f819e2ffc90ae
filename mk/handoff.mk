# Hand-off views of every revision

HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEWS := itt.gds itt.lef $(HANDOFF_CORNERS:%=itt_%.lib) itt.v itt_max.spef itt_nom.spef itt_min.spef \
  itt_func.sdc itt_shift.sdc
HANDOFF_INPUTS := flow/handoff.tcl flow/rules.tcl flow/settings/route.tcl flow/settings/cts.tcl $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON)

# Folders of the revisions
# Each can be pointed at a copy of its layout and GDS, whose views are then
# built beside that copy.
HANDOFF_BASE ?= $(BUILD)
HANDOFF_ECO1 ?= $(ECO1)
HANDOFF_ECO2 ?= $(ECO2)
HANDOFF_ECO3 ?= $(ECO3)
HANDOFF_ECO4 ?= $(ECO4)
HANDOFF_C ?= $(C_DIR)
HANDOFF_F ?= $(F_DIR)
HANDOFF_T ?= $(T_DIR)
HANDOFF_V ?= $(V_DIR)
HANDOFF_BAD ?= $(CHECKS_BUILD)/handoff_bad

# Run one hand-off step with its log in the revision's folder
handoff_run = echo "Running $(2) in $(3)"; $(1) > $(3)/logs/$(2).log 2>&1 || { tail -30 $(3)/logs/$(2).log; exit 1; }

# Read back one set of views
# Both scripts run even after a failure, and a session that stops before its
# last line counts as a failure of its own.
define check_handoff
status=0; HANDOFF_DIR=$(1) $(VIEW) -threads $(THREADS) scripts/check_handoff.tcl > $(2) 2>&1 || status=1; \
  grep -E '^(PASS|FAIL)|passed' $(2); \
  if test $$status -ne 0 && ! grep -q '^FAIL' $(2); then tail -5 $(2); echo "FAIL  check_handoff: the session stopped"; fi; \
  $(PIN) $(PYTHON_EXE) scripts/check_handoff.py $(1) >> $(2) 2>&1 || status=1; \
  grep -E '^(PASS|FAIL)  gds' $(2) || { tail -5 $(2); echo "FAIL  gds: the read stopped"; status=1; }; \
  exit $$status
endef

# Rules of one revision
# Arguments: the target, the revision's name, its folder, its layout's name,
# the settings of its level and the functional constraints of a level with a
# clock of its own
define handoff_rules
.PHONY: $(1) check-handoff-$(2)
$(1): $(addprefix $(3)/handoff/,$(HANDOFF_VIEWS))

# Sum the inputs of each corner
$(HANDOFF_CORNERS:%=$(3)/sums/handoff_%.sum): $(3)/sums/handoff_%.sum: $(3)/$(4).odb $(HANDOFF_INPUTS) $(5) $(6) FORCE
	@mkdir -p $(3)/sums $(3)/logs
	@{ echo '$$(TOOL_VERSIONS)'; sha256sum $$(filter-out FORCE,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(2) handoff $$* changed"; fi

# Extract and write each corner's timing view in a session of its own
# The slow session also writes the abstract, netlist and constraints.
$(HANDOFF_CORNERS:%=$(3)/handoff/itt_%.lib): $(3)/handoff/itt_%.lib: $(3)/sums/handoff_%.sum
	@$$(call handoff_run,$(if $(6),SDC_FUNC=$(6)) CORNER=$$* BUILD_DIR=$(3) LEVEL_SETTINGS="$(5)" HANDOFF_LAYOUT=$(3)/$(4).odb $$(PNR) flow/handoff.tcl,handoff_$$*,$(3))
$(3)/handoff/itt_max.spef $(3)/handoff/itt.lef $(3)/handoff/itt.v $(3)/handoff/itt_func.sdc $(3)/handoff/itt_shift.sdc: $(3)/handoff/itt_slow.lib ;
$(3)/handoff/itt_nom.spef: $(3)/handoff/itt_typ.lib ;
$(3)/handoff/itt_min.spef: $(3)/handoff/itt_fast.lib ;

$(3)/handoff/itt.gds: $(3)/$(4).gds
	@mkdir -p $(3)/handoff
	cp $$< $$@

# Read the views back
check-handoff-$(2): $(1)
	@echo "Reading back the views of $(2)"
	@$$(call check_handoff,$(3)/handoff,$(3)/logs/check_handoff.log)
endef

$(eval $(call handoff_rules,handoff,itt,$(HANDOFF_BASE),13_repair))
$(eval $(call handoff_rules,eco1-handoff,eco1,$(HANDOFF_ECO1),itt_eco1_repair))
$(eval $(call handoff_rules,eco2-handoff,eco2,$(HANDOFF_ECO2),itt_eco2_repair))
$(eval $(call handoff_rules,eco3-handoff,eco3,$(HANDOFF_ECO3),itt_eco3_repair))
$(eval $(call handoff_rules,eco4-handoff,eco4,$(HANDOFF_ECO4),itt_eco4_repair))
ifneq ($(BUILD),$(C_DIR))
$(eval $(call handoff_rules,c-handoff,c,$(HANDOFF_C),13_repair,$(C_SETTINGS)))
endif
ifneq ($(BUILD),$(F_DIR))
$(eval $(call handoff_rules,f-handoff,f,$(HANDOFF_F),13_repair,$(F_SETTINGS),$(F_SDC)))
endif
ifneq ($(BUILD),$(T_DIR))
$(eval $(call handoff_rules,t-handoff,t,$(HANDOFF_T),13_repair,$(T_SETTINGS),$(T_SDC)))
# The level's views are read back on its own SRAMs
check-handoff-t: export SRAM_MACROS = $(T_MACROS)
endif
ifneq ($(BUILD),$(V_DIR))
$(eval $(call handoff_rules,v-handoff,v,$(HANDOFF_V),13_repair,$(V_SETTINGS),constraints/itt_func.sdc))
endif

.PHONY: check-handoff check-handoff-bad

check-handoff: check-handoff-itt check-handoff-eco1 check-handoff-eco2 check-handoff-eco3 check-handoff-eco4 check-handoff-c check-handoff-f \
  check-handoff-t check-handoff-v

# Show the read-back failing on a damaged copy of the base's views
# A port is taken out of the netlist, the typical timing view is cut short
# and the GDS is left out, and each of the three must fail.
check-handoff-bad: handoff
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)
	@echo "Damaging a copy of $(HANDOFF_BASE)/handoff, which must fail"
	@cp $(filter-out %.gds %.v %_typ.lib,$(addprefix $(HANDOFF_BASE)/handoff/,$(HANDOFF_VIEWS))) $(HANDOFF_BAD)/
	@sed -f tests/cases/handoff_port_bad.sed $(HANDOFF_BASE)/handoff/itt.v > $(HANDOFF_BAD)/itt.v
	@! cmp -s $(HANDOFF_BASE)/handoff/itt.v $(HANDOFF_BAD)/itt.v || { echo "the edit found no port"; exit 1; }
	@head -c 500000 $(HANDOFF_BASE)/handoff/itt_typ.lib > $(HANDOFF_BAD)/itt_typ.lib
	@status=0; ( $(call check_handoff,$(HANDOFF_BAD),$(HANDOFF_BAD).log) ) || status=$$?; test $$status -eq 1
	@for view in netlist liberty_typ gds; do \
	  grep -q "^FAIL  $$view:" $(HANDOFF_BAD).log || { echo "the damaged set passed $$view"; exit 1; }; \
	done
	@echo "The damaged views failed as expected"
