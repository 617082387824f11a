# Shift-mode hold per scan group on the routed chip

BUILD ?= build
RESULTS ?= $(BUILD)/$(or $(CHIP),medll)
REPORTS ?= $(RESULTS)/reports
SHIFT_HOLD_CORNERS := slow fast

# One corner on one database: $(call shift_hold,CORNER,DATABASE,NAME)
# The report is $(REPORTS)/NAME.rpt and the log $(RESULTS)/7_NAME.log.
shift_hold = FLOW_INPUT=$(2) SHIFT_HOLD_CORNER=$(1) SHIFT_HOLD_REPORT=$(REPORTS)/$(3).rpt \
    $(call layout,scripts/shift_hold.tcl) > $(RESULTS)/7_$(3).log 2>&1

.PHONY: shift-hold
# Each corner on the routed design. The tree's database before hold repair is reported
# too, for what the repair gained, but it met shift hold at both corners on the release
# layout, so it is no bad input. The bad input is the placed design before its tree,
# whose unbalanced clocks must fail at both corners. The bad inputs run even when the
# real check fails.
shift-hold: $(RESULTS)/final.odb $(RESULTS)/4_1_tree.odb $(RESULTS)/3_3_detailed.odb scripts/shift_hold.tcl scripts/parasitics.tcl flow/setup.tcl | $(REPORTS)
	rm -f $(REPORTS)/shift_hold_*.rpt $(RESULTS)/7_shift_hold_*.log
	@status=0; \
	for corner in $(SHIFT_HOLD_CORNERS); do \
	    echo "shift hold, $$corner corner, $<"; \
	    $(call shift_hold,$$corner,$<,shift_hold_$$corner) || status=1; \
	    cat $(REPORTS)/shift_hold_$$corner.rpt || status=1; \
	    grep -q "^shift_hold: PASS at the $$corner corner" $(RESULTS)/7_shift_hold_$$corner.log || status=1; \
	done; \
	for corner in $(SHIFT_HOLD_CORNERS); do \
	    echo "shift hold, $$corner corner, unrepaired $(RESULTS)/4_1_tree.odb (reported only)"; \
	    $(call shift_hold,$$corner,$(RESULTS)/4_1_tree.odb,shift_hold_unrepaired_$$corner); \
	    cat $(REPORTS)/shift_hold_unrepaired_$$corner.rpt || exit 1; \
	    grep -q "^shift_hold: PASS" $(RESULTS)/7_shift_hold_unrepaired_$$corner.log \
	        || grep -q "^FAIL test_group" $(REPORTS)/shift_hold_unrepaired_$$corner.rpt \
	        || { echo "$(RESULTS)/7_shift_hold_unrepaired_$$corner.log: ended without a verdict"; exit 1; }; \
	done; \
	for corner in $(SHIFT_HOLD_CORNERS); do \
	    echo "shift hold, $$corner corner, untreed $(RESULTS)/3_3_detailed.odb"; \
	    if $(call shift_hold,$$corner,$(RESULTS)/3_3_detailed.odb,shift_hold_untreed_$$corner); then \
	        echo "the shift hold check passed a placement with no clock tree at the $$corner corner"; exit 1; fi; \
	    cat $(REPORTS)/shift_hold_untreed_$$corner.rpt || exit 1; \
	    grep -q "^FAIL test_group" $(REPORTS)/shift_hold_untreed_$$corner.rpt \
	        || { echo "$(REPORTS)/shift_hold_untreed_$$corner.rpt: failed without a group missing hold"; exit 1; }; \
	    echo "shift hold: the untreed placement fails at the $$corner corner as it must"; \
	done; \
	if [ $$status != 0 ]; then echo "shift hold: FAIL on $<"; fi; \
	exit $$status
