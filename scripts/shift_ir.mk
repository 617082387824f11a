# Static drop of each scan shift phase on the routed chip

BUILD ?= build
RESULTS ?= $(BUILD)/medll
# routed layout to read: final.odb, final.v and scan_chains.txt
SHIFT_IR_INPUT ?= $(RESULTS)
SHIFT_IR := $(RESULTS)/shift_ir
SHIFT_IR_SHIFTS ?= 64
SHIFT_IR_BAD_SCALE ?= 16
SHIFT_IR_PHASES := phase0 phase1 phase2 phase3
SHIFT_IR_SRAMS = $(SIM_SRAM_CORE) $(foreach kind,1024x32 256x48 256x32 512x32,$(call SIM_SRAM_MODEL,$(kind)))

# The check on a set of activity files: $(call shift_ir_check,NAME,RUNS)
# The report is $(SHIFT_IR)/NAME.rpt, the feed points and pin voltages are in $(SHIFT_IR)/NAME.
shift_ir_check = SHIFT_IR_DB=$(SHIFT_IR)/in/final.odb SHIFT_IR_ACTIVITY=$(SHIFT_IR)/activity \
    SHIFT_IR_WORK=$(SHIFT_IR)/$(1) SHIFT_IR_RUNS="$(2)" SHIFT_IR_REPORT=$(SHIFT_IR)/$(1).rpt \
    $(call layout,scripts/shift_ir.tcl) > $(SHIFT_IR)/$(1).log 2>&1

.PHONY: shift-ir
shift-ir: SIM_THREADS = $(THREADS)

# The inputs are copied first, because a new layout may replace them during the run.
# The check is then run again with every toggle count SHIFT_IR_BAD_SCALE times, and must
# fail on the drop. That run goes ahead even when the real one fails. The activity folder
# also holds all_groups.saif, every group shifting on every edge as if the shift were
# not staggered, which the check reads with SHIFT_IR_RUNS=all_groups.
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
	$(call shift_ir_check,shift_ir,$(SHIFT_IR_PHASES)) || status=1; \
	cat $(SHIFT_IR)/shift_ir.rpt || status=1; \
	if [ $$status = 0 ] && ! tail -n 1 $(SHIFT_IR)/shift_ir.rpt | grep -q '^PASS shift IR'; then \
	    echo "$(SHIFT_IR)/shift_ir.rpt: no pass line"; status=1; fi; \
	if $(call shift_ir_check,bad_scaled,$(addsuffix _x$(SHIFT_IR_BAD_SCALE),$(SHIFT_IR_PHASES))); then \
	    echo "the shift IR check passed the shift activity times $(SHIFT_IR_BAD_SCALE)"; exit 1; fi; \
	grep '^FAIL drop ' $(SHIFT_IR)/bad_scaled.rpt || { echo "$(SHIFT_IR)/bad_scaled.rpt: failed without a drop over the limit"; exit 1; }; \
	tail -n 1 $(SHIFT_IR)/bad_scaled.rpt | grep -q '^FAIL shift IR' || { echo "$(SHIFT_IR)/bad_scaled.rpt: no FAIL line at the end"; exit 1; }; \
	echo "shift IR: the activity times $(SHIFT_IR_BAD_SCALE) fails on the drop as it must"; \
	exit $$status
