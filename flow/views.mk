# Views of the signed-off chip: GDS, abstract, timing models, netlists, parasitics and constraints

VIEWS := $(RESULTS)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift capture
VIEW_LAYOUT := $(addprefix $(RESULTS)/final.,odb def v gds)
COMMITTED_VIEWS := medll_chip.lef $(VIEW_CORNERS:%=medll_chip_%.lib) $(VIEW_MODES:%=medll_chip_%.sdc)
ALL_VIEWS := $(COMMITTED_VIEWS) medll_chip.gds medll_chip.v medll_chip.pg.v $(VIEW_CORNERS:%=medll_chip_%.spef)

.PHONY: views views-commit

# The views follow the routed layout by its checksums alone. Naming final.odb as a
# prerequisite would have make check, and perhaps redo, every stage of the flow.
$(RESULTS)/8_views.stamp: FORCE
	@mkdir -p $(VIEWS)
	@sha256sum $(VIEW_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS)/medll_chip.gds: $(RESULTS)/8_views.stamp
	cp $(RESULTS)/final.gds $@

$(addprefix $(VIEWS)/,medll_chip.lef medll_chip.v medll_chip.pg.v $(VIEW_CORNERS:%=medll_chip_%.spef)) &: \
    $(RESULTS)/8_views.stamp flow/views.tcl flow/views_layout.tcl
	FLOW_INPUT=$(RESULTS)/final.odb VIEWS_DIR=$(VIEWS) $(call layout,flow/views_layout.tcl) > $(RESULTS)/8_views_layout.log 2>&1

# Functional constraints for the timing models, without the board's driving cell
$(RESULTS)/views_sdc/func.sdc: $(SDC) $(SDC_PARTS)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $^ $(@D)/
	sed -i '/^set_driving_cell /d' $(@D)/*
	@if grep -n set_driving_cell $(@D)/*; then echo "a driving cell is left in $(@D)"; exit 1; fi

$(VIEWS)/medll_chip_%.lib: $(VIEWS)/medll_chip_%.spef $(RESULTS)/views_sdc/func.sdc flow/views.tcl flow/views_timing.tcl
	FLOW_INPUT=$(RESULTS)/final.odb VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$* VIEWS_SDC=$(RESULTS)/views_sdc/func.sdc \
	    $(call layout,flow/views_timing.tcl) > $(RESULTS)/8_views_timing_$*.log 2>&1

$(VIEWS)/medll_chip_%.sdc: $(RESULTS)/8_views.stamp constraints/%.sdc $(SDC_PARTS) flow/views.tcl flow/views_sdc.tcl
	FLOW_INPUT=$(RESULTS)/final.odb VIEWS_DIR=$(VIEWS) VIEWS_MODE=$* \
	    $(call layout,flow/views_sdc.tcl) > $(RESULTS)/8_views_sdc_$*.log 2>&1

views: $(addprefix $(VIEWS)/,$(ALL_VIEWS))

# the small views, committed under views/ (release 1.0) or views/medll6/ (the derivative)
views-commit: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $^ $(COMMITTED_VIEWS_DIR)/
