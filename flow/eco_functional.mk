# Functional ECO on a released part's routed database, included for CHIP=medll6_eco1
#
# The base part's routed database is rebuilt by its own make from the frozen files.
# The ECO's patches under eco/$(CHIP)/ go onto a copy of the base part's sources in
# $(ECO_SOURCES), which synthesis reads and the ECO's sign-off judges.

ECO_DIR := eco/$(CHIP)
ECO_BASE_RESULTS := $(BUILD)/$(ECO_BASE)
ECO_BENCH := $(ECO_SOURCES)/tb/medll_tb.sv $(BIST_TB)

.PHONY: eco-sources base-route

# the patched copy
$(RESULTS)/src.stamp: designs/$(ECO_BASE)/medll_pkg.sv $(FROZEN_RTL) tb/medll_tb.sv scripts/sim/bist_tb.sv \
    $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch FORCE | $(RESULTS)
	$(call stamp)

$(ECO_RTL) $(ECO_BENCH) &: $(RESULTS)/src.stamp
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/scripts/sim
	cp $(FROZEN_RTL) $(ECO_SOURCES)/rtl/
	cp designs/$(ECO_BASE)/medll_pkg.sv $(ECO_SOURCES)/rtl/
	cp tb/medll_tb.sv $(ECO_SOURCES)/tb/
	cp scripts/sim/bist_tb.sv $(ECO_SOURCES)/scripts/sim/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) < $(ECO_DIR)/rtl.patch
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) < $(ECO_DIR)/tb.patch

eco-sources: $(ECO_RTL) $(ECO_BENCH)

# The base part's database, remade by its own rules when a frozen file changed. The
# ECO stage follows it by checksum. The layout settings that this make exports empty
# are cleared, so that the base part takes its own.
BASE_SETTINGS := DIE_SIDE CORE_WIDTH CORE_HEIGHT UNIT_REGIONS SRAM_READ_REGISTERS SRAM_CLOCK_BRANCH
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
$(addprefix $(RESULTS)/,3_3_detailed.odb 4_1_tree.odb 4_cts.odb scan_chains.txt): $(RESULTS)/%: $(ECO_BASE_RESULTS)/final.odb
	cp $(ECO_BASE_RESULTS)/$* $@

# sign-off proves the routed netlist against the synthesized patched copy
signoff: $(RESULTS)/synth.v
