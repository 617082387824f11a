# The flow's two-corner timing session against sign-off on the routed chip

BUILD ?= build
RESULTS ?= $(BUILD)/$(or $(CHIP),medll)
REPORTS ?= $(RESULTS)/reports
SESSION_SIGNOFF ?= $(RESULTS)/signoff

# One session on the routed database and its table: $(call session_check,NAME)
# The figures are $(RESULTS)/NAME.txt, the log $(RESULTS)/7_NAME.log and the table $(REPORTS)/NAME.rpt.
session_check = FLOW_INPUT=$(RESULTS)/final.odb STAGE_LIBERTY=signoff STAGE_WIRES=$(SESSION_SIGNOFF) STAGE_SLACKS=$(RESULTS)/$(1).txt \
        $(call layout,scripts/stage_timing.tcl) > $(RESULTS)/7_$(1).log 2>&1 \
    && python3 scripts/session_compare.py $(RESULTS)/$(1).txt $(SESSION_SIGNOFF) --report $(REPORTS)/$(1).rpt

.PHONY: session-check
# The session that the ECO stage opens, on sign-off's Liberty and SPEF, must give sign-off's
# worst setup and hold slack within 20 ps in every mode at both corners. The bad input is
# the same session with FLOW_SESSION unset, where read_spef -corner reaches only capture
# mode's scenes and func hold must fail.
session-check: $(RESULTS)/final.odb $(SESSION_SIGNOFF)/report.json scripts/stage_timing.tcl scripts/signoff_liberty.tcl scripts/session_compare.py \
        flow/setup.tcl flow/modes.tcl flow/session.tcl | $(REPORTS)
	rm -f $(RESULTS)/session_check*.txt $(REPORTS)/session_check*.rpt
	$(call session_check,session_check)
	@if FLOW_SESSION= $(call session_check,session_check_unset) > /dev/null; then \
	    echo "the session check passed a session with FLOW_SESSION unset"; exit 1; fi
	@grep "^FAIL func fast hold" $(REPORTS)/session_check_unset.rpt
	@echo "session check: the session with FLOW_SESSION unset fails as it must"
