# Metal-only routing of revision B1 on revision B's routed chip, included for CHIP=medll6b1
# after flow/eco_patch.mk, which names the base part's results and makes the edit list.
#
# The edit list names new nets and the pins that move between nets. Every other net
# keeps its wiring, and so does every shape on Via3 and above: the changed nets are
# routed on Metal1 to Metal3 in a scratch design in which every other net is a special
# net, and their wiring is spliced into the base part's DEF. The result is checked
# against the base before it becomes final.*.

ECO_EDITS := $(RESULTS)/eco_edits.txt

.PHONY: eco-route-check

$(RESULTS)/9_eco.stamp: $(ECO_BASE_RESULTS)/final.def $(ECO_EDITS) scripts/eco_def.py scripts/eco_route_check.py \
    flow/eco_metal.tcl FORCE | $(RESULTS) $(REPORTS)
	$(call stamp)

# scratch design, routing of the changed nets, splice, and the chip's database
$(RESULTS)/9_eco.odb: $(RESULTS)/9_eco.stamp
	python3 scripts/eco_def.py prepare $(ECO_BASE_RESULTS)/final.def $(ECO_EDITS) \
	    $(RESULTS)/9_scratch.def $(RESULTS)/9_eco_plan.json --reroute-lower > $(RESULTS)/9_eco.log 2>&1 \
	    || { tail -n 5 $(RESULTS)/9_eco.log; exit 1; }
	ECO_STEP=route FLOW_INPUT=$(RESULTS)/9_scratch.def FLOW_OUTPUT=$(RESULTS)/9_routed.def FLOW_REPORTS=$(REPORTS) \
	    $(call layout,flow/eco_metal.tcl) > $(RESULTS)/9_eco_route.log 2>&1
	python3 scripts/eco_def.py splice $(ECO_BASE_RESULTS)/final.def $(RESULTS)/9_eco_plan.json \
	    $(RESULTS)/9_routed.def $(RESULTS)/9_spliced.def >> $(RESULTS)/9_eco.log 2>&1 \
	    || { tail -n 5 $(RESULTS)/9_eco.log; exit 1; }
	ECO_STEP=export FLOW_INPUT=$(RESULTS)/9_spliced.def FLOW_OUTPUT=$@ FLOW_REPORTS=$(REPORTS) \
	    $(call layout,flow/eco_metal.tcl) > $(RESULTS)/9_eco_export.log 2>&1
$(RESULTS)/9_eco.def $(RESULTS)/9_eco.v: $(RESULTS)/9_eco.odb

# The routed chip against the base and the edits, and once with one untouched wire
# moved, which must fail. Only a chip that passes becomes final.*.
ECO_CHECK_REPORTS = --drc $(REPORTS)/eco_drc.rpt --antennas $(REPORTS)/eco_antennas.rpt
$(REPORTS)/eco_route_check.rpt: $(RESULTS)/9_eco.odb scripts/eco_route_check.py
	python3 scripts/eco_route_check.py $(ECO_BASE_RESULTS)/final.def $(RESULTS)/9_eco.def $(ECO_EDITS) \
	    $(ECO_CHECK_REPORTS) --report $@.new > $(RESULTS)/9_eco_check.log 2>&1 \
	    || { grep -E "^(FAIL|eco route check)" $(RESULTS)/9_eco_check.log; exit 1; }
	python3 scripts/eco_route_check.py $(ECO_BASE_RESULTS)/final.def $(RESULTS)/9_eco.def $(ECO_EDITS) \
	    --moved-wire $(RESULTS)/9_eco_moved.def >> $(RESULTS)/9_eco_check.log 2>&1
	@if python3 scripts/eco_route_check.py $(ECO_BASE_RESULTS)/final.def $(RESULTS)/9_eco_moved.def $(ECO_EDITS) \
	    $(ECO_CHECK_REPORTS) > $(RESULTS)/9_eco_check_moved.log 2>&1; then \
	    echo "the ECO route check passed a layout with an untouched wire moved"; exit 1; fi
	@grep -q "^FAIL untouched net" $(RESULTS)/9_eco_check_moved.log
	@echo "ECO route check: the moved wire fails as it must"
	rm $(RESULTS)/9_eco_moved.def
	mv $@.new $@
eco-route-check: $(REPORTS)/eco_route_check.rpt

$(RESULTS)/final.odb: $(REPORTS)/eco_route_check.rpt
	cp $(RESULTS)/9_eco.def $(RESULTS)/final.def
	cp $(RESULTS)/9_eco.v $(RESULTS)/final.v
	cp $(RESULTS)/9_eco.odb $@
$(RESULTS)/final.def $(RESULTS)/final.v: $(RESULTS)/final.odb

route: $(RESULTS)/final.odb

# Worst setup and hold through each used spare, in func mode at the slow and the fast
# corner, on sign-off's extraction of the routed chip (make signoff first)
ECO_PATHS := $(REPORTS)/eco_paths
.PHONY: eco-paths
eco-paths: $(RESULTS)/final.odb $(RESULTS)/spare_use.csv scripts/eco_paths.tcl $(REPORT_SESSION)
	mkdir -p $(ECO_PATHS)
	for corner in slow fast; do \
	    spef=$(RESULTS)/signoff/parasitics/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
	    test -f $$spef || { echo "eco-paths: no sign-off extraction $$spef"; exit 1; }; \
	    scripts/report_header.sh $(BUILD) $(RESULTS)/final.odb > $(ECO_PATHS)/func_$$corner.header; \
	    FLOW_INPUT=$(RESULTS)/final.odb REPORT_BUILD=$(BUILD) REPORT_LIBERTY=signoff REPORT_CONSTRAINTS= \
	    REPORT_HEADER=$(ECO_PATHS)/func_$$corner.header REPORT_MODE=func REPORT_CORNER=$$corner REPORT_SPEF=$$spef \
	    ECO_PATHS_REPORT=$(ECO_PATHS)/func_$$corner.rpt ECO_SPARE_USE=$(RESULTS)/spare_use.csv \
	        $(call layout,scripts/eco_paths.tcl) > $(ECO_PATHS)/func_$$corner.log 2>&1 \
	        || { tail -n 20 $(ECO_PATHS)/func_$$corner.log; exit 1; }; \
	    tail -n 2 $(ECO_PATHS)/func_$$corner.rpt; \
	done

# The routed chip with the nets whose pins the change moves or adds highlighted (with
# their held wiring) and every other signal net hidden.
.PHONY: eco-picture
eco-picture: $(RESULTS)/final.def $(RESULTS)/9_eco_plan.json flow/picture.tcl
	python3 -c 'import json, sys; print("\n".join(e["net"] for e in json.load(open(sys.argv[1]))["nets"]))' \
	    $(RESULTS)/9_eco_plan.json > $(RESULTS)/changed_nets.txt
	rm -f $(IMAGES)changed_nets.png
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_HIGHLIGHT=$(RESULTS)/changed_nets.txt FLOW_IMAGE=$(IMAGES)changed_nets.png \
	    openroad -gui -exit -no_init flow/picture.tcl > $(RESULTS)/7_eco_picture.log 2>&1
	@! grep "Failed to write image" $(RESULTS)/7_eco_picture.log && test -s $(IMAGES)changed_nets.png
	@grep "nets highlighted" $(RESULTS)/7_eco_picture.log
