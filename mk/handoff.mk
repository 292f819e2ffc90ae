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

# Run one hand-off step with its log in the revision's folder
handoff_run = echo "Running $(2) in $(3)"; $(1) > $(3)/logs/$(2).log 2>&1 || { tail -30 $(3)/logs/$(2).log; exit 1; }

# Rules of one revision
# Arguments: the target, the revision's name, its folder and its layout's name
define handoff_rules
.PHONY: $(1)
$(1): $(addprefix $(3)/handoff/,$(HANDOFF_VIEWS))

# Sum the inputs of each corner
$(HANDOFF_CORNERS:%=$(3)/sums/handoff_%.sum): $(3)/sums/handoff_%.sum: $(3)/$(4).odb $(HANDOFF_INPUTS) FORCE
	@mkdir -p $(3)/sums $(3)/logs
	@{ echo '$$(TOOL_VERSIONS)'; sha256sum $$(filter-out FORCE,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(2) handoff $$* changed"; fi

# Extract and write each corner's timing view in a session of its own
# The slow session also writes the abstract, netlist and constraints.
$(HANDOFF_CORNERS:%=$(3)/handoff/itt_%.lib): $(3)/handoff/itt_%.lib: $(3)/sums/handoff_%.sum
	@$$(call handoff_run,CORNER=$$* BUILD_DIR=$(3) HANDOFF_LAYOUT=$(3)/$(4).odb $$(PNR) flow/handoff.tcl,handoff_$$*,$(3))
$(3)/handoff/itt_max.spef $(3)/handoff/itt.lef $(3)/handoff/itt.v $(3)/handoff/itt_func.sdc $(3)/handoff/itt_shift.sdc: $(3)/handoff/itt_slow.lib ;
$(3)/handoff/itt_nom.spef: $(3)/handoff/itt_typ.lib ;
$(3)/handoff/itt_min.spef: $(3)/handoff/itt_fast.lib ;

$(3)/handoff/itt.gds: $(3)/$(4).gds
	@mkdir -p $(3)/handoff
	cp $$< $$@
endef

$(eval $(call handoff_rules,handoff,itt,$(HANDOFF_BASE),12_final))
$(eval $(call handoff_rules,eco1-handoff,eco1,$(HANDOFF_ECO1),itt_eco1))
$(eval $(call handoff_rules,eco2-handoff,eco2,$(HANDOFF_ECO2),itt_eco2))
