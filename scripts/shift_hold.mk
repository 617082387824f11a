# Shift-mode hold per scan group on the routed chip

BUILD ?= build
RESULTS ?= $(BUILD)/medll
REPORTS ?= $(RESULTS)/reports

.PHONY: shift-hold
# Shift-mode hold per scan group on the routed design, and once on the tree's database
# before hold repair, which must fail.
shift-hold: $(RESULTS)/final.odb $(RESULTS)/4_cts.odb scripts/shift_hold.tcl scripts/parasitics.tcl | $(REPORTS)
	FLOW_INPUT=$< SHIFT_HOLD_REPORT=$(REPORTS)/shift_hold.rpt $(call layout,scripts/shift_hold.tcl) > $(RESULTS)/7_shift_hold.log 2>&1
	@if FLOW_INPUT=$(RESULTS)/4_1_tree.odb SHIFT_HOLD_REPORT=$(REPORTS)/shift_hold_unrepaired.rpt \
	    $(call layout,scripts/shift_hold.tcl) > $(RESULTS)/7_shift_hold_unrepaired.log 2>&1; then \
	    echo "the shift hold check passed a tree with no hold repair"; exit 1; fi
	@grep -q "^FAIL test_group" $(REPORTS)/shift_hold_unrepaired.rpt
	@echo "shift hold: the unrepaired tree fails as it must"

