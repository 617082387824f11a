# Handoff reports on the signed-off layout: timing, excepted endpoints and supply drop

HANDOFF ?= $(REPORTS)/handoff
SIGNOFF_OUT := $(RESULTS)/signoff
REPORT_MODES := func shift capture
REPORT_CORNERS := slow fast
# REPORT_LIBERTY=kit times with the kit's standard-cell Liberty, as the flow does, in
# place of the platform's copy that sign-off reads.
REPORT_LIBERTY ?= signoff
REPORT_CONSTRAINTS ?=
REPORT_SESSION := scripts/report_session.tcl scripts/report_header.sh scripts/parasitics.tcl $(wildcard constraints/*)
report_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)

.PHONY: reports
reports: $(HANDOFF)/summary.txt $(HANDOFF)/exceptions.rpt $(HANDOFF)/ir.rpt $(HANDOFF)/shift_ir.rpt $(HANDOFF)/excerpt.rst

$(HANDOFF) $(HANDOFF)/logs:
	mkdir -p $@

# The layout is named by its checksum, not as a prerequisite, so that a missing or
# older final.odb never sends make back through the flow's stages.
$(HANDOFF)/layout.sha256: FORCE | $(HANDOFF)
	@test -f $(RESULTS)/final.odb || { echo "reports: there is no signed-off layout $(RESULTS)/final.odb"; exit 1; }
	@{ cd $(BUILD) && sha256sum $(CHIP)/final.odb; echo '$(REPORT_LIBERTY) $(REPORT_CONSTRAINTS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

report_environment = FLOW_INPUT=$(RESULTS)/final.odb REPORT_BUILD=$(BUILD) REPORT_LIBERTY=$(REPORT_LIBERTY) REPORT_CONSTRAINTS=$(REPORT_CONSTRAINTS) \
    REPORT_HEADER=$(HANDOFF)/logs/$(1).header REPORT_MODE=$(2) REPORT_CORNER=$(3) \
    REPORT_SPEF=$(SIGNOFF_OUT)/parasitics/$(call report_corner,$(3)).spef

# timing of each mode at each corner, in a session of its own
# Each session writes its .tsv table beside its report. The table's rule has an empty recipe,
# so that make looks at the table's time again after the session and remakes what reads it.
define timing_session
$(HANDOFF)/timing_$(1)_$(2).rpt: $(HANDOFF)/layout.sha256 $(wildcard $(SIGNOFF_OUT)/parasitics/$(call report_corner,$(2)).spef) \
        scripts/timing_report.tcl $(REPORT_SESSION) | $(HANDOFF)/logs
	scripts/report_header.sh $(BUILD) $(RESULTS)/final.odb > $(HANDOFF)/logs/timing_$(1)_$(2).header
	$(call report_environment,timing_$(1)_$(2),$(1),$(2)) TIMING_REPORT=$$@ \
	    $(call layout,scripts/timing_report.tcl) > $(HANDOFF)/logs/timing_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/logs/timing_$(1)_$(2).log; rm -f $$@; exit 1; }
$(HANDOFF)/timing_$(1)_$(2).tsv: $(HANDOFF)/timing_$(1)_$(2).rpt ;
endef
$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call timing_session,$(mode),$(corner)))))

# Exceptions are counted at the slow corner, the first of every mode, as sign-off counts them.
define exception_session
$(HANDOFF)/exceptions_$(1).rpt: $(HANDOFF)/layout.sha256 $(wildcard $(SIGNOFF_OUT)/parasitics/$(call report_corner,slow).spef) \
        scripts/exception_report.tcl $(REPORT_SESSION) | $(HANDOFF)/logs
	scripts/report_header.sh $(BUILD) $(RESULTS)/final.odb > $(HANDOFF)/logs/exceptions_$(1).header
	$(call report_environment,exceptions_$(1),$(1),slow) EXCEPTION_REPORT=$$@ \
	    $(call layout,scripts/exception_report.tcl) > $(HANDOFF)/logs/exceptions_$(1).log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/logs/exceptions_$(1).log; rm -f $$@; exit 1; }
$(HANDOFF)/exceptions_$(1).tsv: $(HANDOFF)/exceptions_$(1).rpt ;
endef
$(foreach mode,$(REPORT_MODES),$(eval $(call exception_session,$(mode))))

TIMING_TABLES := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(HANDOFF)/timing_$(mode)_$(corner).tsv))
EXCEPTION_TABLES := $(foreach mode,$(REPORT_MODES),$(HANDOFF)/exceptions_$(mode).tsv)

$(HANDOFF)/summary.txt: $(TIMING_TABLES) scripts/handoff_reports.py | $(HANDOFF)/logs
	scripts/report_header.sh $(BUILD) $(RESULTS)/final.odb > $(HANDOFF)/logs/summary.header
	python3 scripts/handoff_reports.py summary --build $(BUILD) --folder $(HANDOFF) --header $(HANDOFF)/logs/summary.header --out $@
	cat $@

$(HANDOFF)/exceptions.rpt: $(EXCEPTION_TABLES) $(wildcard $(SIGNOFF_OUT)/report.json) scripts/handoff_reports.py | $(HANDOFF)/logs
	scripts/report_header.sh $(BUILD) $(RESULTS)/final.odb > $(HANDOFF)/logs/exceptions.header
	python3 scripts/handoff_reports.py exceptions --build $(BUILD) --folder $(HANDOFF) --signoff $(SIGNOFF_OUT) --constraints $(or $(REPORT_CONSTRAINTS),constraints) \
	    --header $(HANDOFF)/logs/exceptions.header --out $@

# sign-off's own drop figures, copied
$(HANDOFF)/ir.rpt: $(HANDOFF)/layout.sha256 $(wildcard $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/ir/*) scripts/handoff_reports.py | $(HANDOFF)/logs
	scripts/report_header.sh $(BUILD) $(RESULTS)/final.odb > $(HANDOFF)/logs/ir.header
	python3 scripts/handoff_reports.py ir --build $(BUILD) --signoff $(SIGNOFF_OUT) --header $(HANDOFF)/logs/ir.header --out $@

# The shift drop belongs to make shift-ir and is only gathered here, every time, since
# its reports may come and go without a trace that make could follow.
$(HANDOFF)/shift_ir.rpt: $(HANDOFF)/layout.sha256 scripts/handoff_reports.py FORCE | $(HANDOFF)/logs
	scripts/report_header.sh $(BUILD) $(RESULTS)/final.odb > $(HANDOFF)/logs/shift_ir.header
	python3 scripts/handoff_reports.py shift-ir --build $(BUILD) --shift-ir $(RESULTS)/shift_ir --layout $(RESULTS)/final.odb \
	    --header $(HANDOFF)/logs/shift_ir.header --out $@

# The excerpt for the run records. An older excerpt is removed first, so that a failed
# run never leaves one behind.
$(HANDOFF)/excerpt.rst: $(TIMING_TABLES) $(TIMING_TABLES:.tsv=.rpt) $(EXCEPTION_TABLES) $(EXCEPTION_TABLES:.tsv=.rpt) \
        $(HANDOFF)/exceptions.rpt $(HANDOFF)/ir.rpt $(HANDOFF)/shift_ir.rpt scripts/handoff_reports.py
	rm -f $@
	python3 scripts/handoff_reports.py excerpt --build $(BUILD) --folder $(HANDOFF) --out $@
