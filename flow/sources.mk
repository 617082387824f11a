# Patched copy of a part's sources, included for a build whose RTL is patched
#
# The frozen RTL with the base part's package, and the benches, are copied into
# $(PATCHED_SOURCES) and the build's patches applied in order. Synthesis, the own
# checks and the build's sign-off read that copy.

PATCHED_BENCH := $(PATCHED_SOURCES)/tb/medll_tb.sv $(BIST_TB)

.PHONY: patched-sources

# the four-channel part's package is the frozen one, the six-channel part's generated
PATCH_PACKAGE := $(if $(filter medll,$(PATCH_BASE)),rtl/medll_pkg.sv,designs/$(PATCH_BASE)/medll_pkg.sv)

$(RESULTS)/src.stamp: $(PATCH_PACKAGE) $(FROZEN_RTL) tb/medll_tb.sv scripts/sim/bist_tb.sv \
    $(SOURCE_PATCHES) $(BENCH_PATCHES) FORCE | $(RESULTS)
	$(call stamp)

$(PATCHED_RTL) $(PATCHED_BENCH) &: $(RESULTS)/src.stamp
	rm -rf $(PATCHED_SOURCES)
	mkdir -p $(PATCHED_SOURCES)/rtl $(PATCHED_SOURCES)/tb $(PATCHED_SOURCES)/scripts/sim
	cp $(FROZEN_RTL) $(PATCHED_SOURCES)/rtl/
	cp $(PATCH_PACKAGE) $(PATCHED_SOURCES)/rtl/
	cp tb/medll_tb.sv $(PATCHED_SOURCES)/tb/
	cp scripts/sim/bist_tb.sv $(PATCHED_SOURCES)/scripts/sim/
	for patch in $(SOURCE_PATCHES) $(BENCH_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(PATCHED_SOURCES) < $$patch || exit 1; done

patched-sources: $(PATCHED_RTL) $(PATCHED_BENCH)
