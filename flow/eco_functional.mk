# Functional ECO on a released part's routed database, included for CHIP=medll6_eco1
#
# The base part's routed database is rebuilt by its own make from the frozen files.
# The ECO's patches under eco/$(CHIP)/ go onto a copy of the base part's sources in
# $(PATCHED_SOURCES) (flow/sources.mk), which synthesis reads and the ECO's sign-off judges.

ECO_DIR := eco/$(CHIP)
ECO_BASE_RESULTS := $(BUILD)/$(ECO_BASE)

.PHONY: eco-sources base-route

eco-sources: patched-sources

# The base part's database, remade by its own rules when a frozen file changed. The
# ECO stage follows it by checksum. The layout settings that this make exports empty
# are cleared, so that the base part takes its own.
BASE_SETTINGS := DIE_SIDE CORE_WIDTH CORE_HEIGHT UNIT_REGIONS SRAM_READ_REGISTERS SRAM_CLOCK_BRANCH FIT_BAND FIT_WIDTH FLOW_WIRE_MODEL FLOW_SESSION SPARE_PITCH
base-route:
	env $(addprefix -u ,$(BASE_SETTINGS)) $(MAKE) CHIP=$(ECO_BASE) route

$(ECO_BASE_RESULTS)/final.odb: base-route

$(RESULTS)/9_eco.stamp: $(ECO_BASE_RESULTS)/final.odb $(ECO_DIR)/layout.tcl flow/setup.tcl flow/modes.tcl \
    flow/extraction.tcl $(SDC) $(SDC_PARTS) FORCE | $(RESULTS)
	$(call stamp)

$(RESULTS)/final.odb: $(RESULTS)/9_eco.stamp | $(REPORTS)
	FLOW_CORNERS="slow fast" FLOW_INPUT=$(ECO_BASE_RESULTS)/final.odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(REPORTS) \
	    $(call layout,$(ECO_DIR)/layout.tcl) > $(RESULTS)/9_eco.log 2>&1
$(RESULTS)/final.def $(RESULTS)/final.v: $(RESULTS)/final.odb

route: $(RESULTS)/final.odb

# The own checks' bad inputs and the chain list are the base part's, which the ECO
# leaves as they are.
$(addprefix $(RESULTS)/,3_3_detailed.odb 4_1_tree.odb 4_cts.odb scan_chains.txt): $(RESULTS)/%: $(RESULTS)/9_eco.stamp
	cp $(ECO_BASE_RESULTS)/$* $@

# the checks that read them in their recipes alone
clock-report: $(RESULTS)/3_3_detailed.odb
shift-ir netlist-checks: $(RESULTS)/scan_chains.txt

# Synthesis draws every unit's cells anew after any edit of the text, and the frozen
# synthesis did not build the units apart, so a whole synthesis of the patched copy
# differs from the base part's netlist in every unit and sign-off's equiv cannot prove
# the routed arithmetic against it. The ECO's netlist therefore takes the units that
# the patch changes from a synthesis of the patched copy, and every other unit from a
# synthesis of the base part's sources, which must equal the base part's netlist.
include tools/eco.mk
ECO_UNITS := tap_controller packet_builder
ECO_BASE_SOURCES := designs/$(ECO_BASE)/medll_pkg.sv $(FROZEN_RTL)
# netlists compared without the source paths in their attributes
netlist_text = sed -E 's@[^ "]*/rtl/@@g' $(1) > $(2)

$(RESULTS)/base/synth.stamp: $(ECO_BASE_SOURCES) $(SDC) $(SDC_PARTS) tools/synth.tcl tools/synth_units.tcl tools/eco.mk FORCE
	@mkdir -p $(@D)
	$(call stamp)

$(RESULTS)/base/synth_units.v: $(RESULTS)/base/synth.stamp | base-route
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl
	cp $(ECO_BASE_SOURCES) $(@D)/rtl/
	printf '%s\n' $(@D)/rtl/medll_pkg.sv $(addprefix $(@D)/rtl/,$(notdir $(FROZEN_RTL))) > $(@D)/sources.f
	$(call synthesize_units,$(@D),$(@D)/sources.f,$(SDC),$(@D)/1_synth.log)
	$(call netlist_text,$(@D)/synth.v,$(@D)/synth.cmp)
	$(call netlist_text,$(ECO_BASE_RESULTS)/synth.v,$(@D)/base_part.cmp)
	cmp $(@D)/synth.cmp $(@D)/base_part.cmp

$(RESULTS)/patched/synth.stamp: $(PATCHED_RTL) $(SDC) $(SDC_PARTS) tools/synth.tcl tools/synth_units.tcl tools/eco.mk FORCE
	@mkdir -p $(@D)
	$(call stamp)

$(RESULTS)/patched/synth_units.v: $(RESULTS)/patched/synth.stamp
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl
	cp $(PATCHED_RTL) $(@D)/rtl/
	printf '%s\n' $(addprefix $(@D)/rtl/,$(notdir $(PATCHED_RTL))) > $(@D)/sources.f
	$(call synthesize_units,$(@D),$(@D)/sources.f,$(SDC),$(@D)/1_synth.log)

$(RESULTS)/synth.v: $(RESULTS)/base/synth_units.v $(RESULTS)/patched/synth_units.v scripts/compose_netlist.py
	python3 scripts/compose_netlist.py $(RESULTS)/base/synth_units.v $(RESULTS)/patched/synth_units.v $@ $(ECO_UNITS)

# sign-off proves the routed netlist against the ECO's synthesized netlist
signoff: $(RESULTS)/synth.v
