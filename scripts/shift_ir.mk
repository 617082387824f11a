# Static drop of each scan shift phase on the routed chip

BUILD ?= build
RESULTS ?= $(BUILD)/$(or $(CHIP),medll)
# routed layout to read: final.odb, final.v and scan_chains.txt
SHIFT_IR_INPUT ?= $(RESULTS)
SHIFT_IR := $(RESULTS)/shift_ir
SHIFT_IR_SHIFTS ?= 64
SHIFT_IR_BAD_SCALE ?= 16
SHIFT_IR_PHASES := phase0 phase1 phase2 phase3
SHIFT_IR_SRAMS = $(SIM_SRAM_CORE) $(foreach kind,1024x32 256x48 256x32 512x32,$(call SIM_SRAM_MODEL,$(kind)))

SHIFT_IR_CORNERS := typical slow

# The check on a set of activity files at a corner: $(call shift_ir_check,NAME,RUNS,CORNER)
# The report is $(SHIFT_IR)/NAME.rpt, the feed points and pin voltages are in $(SHIFT_IR)/NAME.
shift_ir_check = SHIFT_IR_DB=$(SHIFT_IR)/in/final.odb SHIFT_IR_LAYOUT=$(notdir $(RESULTS))/shift_ir/in/final.odb SHIFT_IR_ACTIVITY=$(SHIFT_IR)/activity \
    SHIFT_IR_WORK=$(SHIFT_IR)/$(1) SHIFT_IR_RUNS="$(2)" SHIFT_IR_CORNER=$(3) SHIFT_IR_REPORT=$(SHIFT_IR)/$(1).rpt \
    $(call layout,scripts/shift_ir.tcl) > $(SHIFT_IR)/$(1).log 2>&1

.PHONY: shift-ir
shift-ir: SIM_THREADS = $(THREADS)

# The inputs are copied first, because a new layout may replace them during the run.
# The check runs at each corner in a session of its own, then again with every toggle
# count SHIFT_IR_BAD_SCALE times, and must fail on the drop. The bad input runs even when
# the real check fails. The activity folder also holds all_groups.saif, every group
# shifting on every edge as if the shift were not staggered, which the check reads with
# SHIFT_IR_RUNS=all_groups.
shift-ir: $(SHIFT_IR_INPUT)/final.odb scripts/shift_ir.tcl scripts/shift_activity.py scripts/sim/shift_power_tb.sv scripts/scan_chains.py
	rm -rf $(SHIFT_IR) && mkdir -p $(SHIFT_IR)/in
	cp $(addprefix $(SHIFT_IR_INPUT)/,final.odb final.v scan_chains.txt) $(SHIFT_IR)/in/

	python3 scripts/scan_chains.py $(SHIFT_IR)/in/final.v --list $(SHIFT_IR)/in/scan_chains.txt \
	    --out $(SHIFT_IR)/chains.txt --plusargs $(SHIFT_IR)/chains.args > $(SHIFT_IR)/1_chains.log \
	    || { cat $(SHIFT_IR)/1_chains.log; exit 1; }

	printf '%s\n' scripts/sim/shift_power_tb.sv $(SHIFT_IR)/in/final.v $(SHIFT_IR_SRAMS) > $(SHIFT_IR)/shift_power.f
	$(call simulate,$(SHIFT_IR)/shift_power.f,shift_power_tb,$(SHIFT_IR)/2_shift_power.log,$$(cat $(SHIFT_IR)/chains.args) \
	    +shifts=$(SHIFT_IR_SHIFTS) +dump_file=$(SHIFT_IR)/shift.vcd) || { tail -n 20 $(SHIFT_IR)/2_shift_power.log; exit 1; }
	grep -q 'SHIFT POWER DONE' $(SHIFT_IR)/2_shift_power.log || { tail -n 20 $(SHIFT_IR)/2_shift_power.log; exit 1; }

	python3 scripts/shift_activity.py $(SHIFT_IR)/in/final.v $(SHIFT_IR)/shift.vcd --out $(SHIFT_IR)/activity \
	    --scaled $(SHIFT_IR_BAD_SCALE) > $(SHIFT_IR)/3_activity.log 2>&1 || { cat $(SHIFT_IR)/3_activity.log; exit 1; }
	cat $(SHIFT_IR)/3_activity.log

	status=0; \
	for corner in $(SHIFT_IR_CORNERS); do \
	    $(call shift_ir_check,shift_ir_$$corner,$(SHIFT_IR_PHASES),$$corner) || status=1; \
	    cat $(SHIFT_IR)/shift_ir_$$corner.rpt || status=1; \
	    tail -n 1 $(SHIFT_IR)/shift_ir_$$corner.rpt | grep -q "^PASS shift IR" \
	        || { echo "$(SHIFT_IR)/shift_ir_$$corner.rpt: no pass line"; status=1; }; \
	done; \
	for corner in $(SHIFT_IR_CORNERS); do \
	    if $(call shift_ir_check,bad_scaled_$$corner,$(addsuffix _x$(SHIFT_IR_BAD_SCALE),$(SHIFT_IR_PHASES)),$$corner); then \
	        echo "the shift IR check passed the shift activity times $(SHIFT_IR_BAD_SCALE) at the $$corner corner"; exit 1; fi; \
	    grep '^FAIL drop ' $(SHIFT_IR)/bad_scaled_$$corner.rpt \
	        || { echo "$(SHIFT_IR)/bad_scaled_$$corner.rpt: failed without a drop over the limit"; exit 1; }; \
	    tail -n 1 $(SHIFT_IR)/bad_scaled_$$corner.rpt | grep -q '^FAIL shift IR' \
	        || { echo "$(SHIFT_IR)/bad_scaled_$$corner.rpt: no FAIL line at the end"; exit 1; }; \
	    echo "shift IR: the activity times $(SHIFT_IR_BAD_SCALE) fails on the drop at the $$corner corner as it must"; \
	done; \
	exit $$status
