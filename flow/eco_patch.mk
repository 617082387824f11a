# Revision B1's logical patch on revision B's routed netlist, its spares and its checks' inputs
#
# Revision B is rebuilt by its own make from the frozen files. The patch is worked out
# from its routed netlist and compared with a synthesis of the patched copy, then each
# new cell is put on a spare and the edit list goes to the metal-only routing stage.

ECO_DIR := eco/$(CHIP)
ECO_BASE_RESULTS := $(BUILD)/$(ECO_BASE)
export CLOCK_MAX_SKEW := 0.55

.PHONY: eco-sources base-route base-gds eco-patch eco-edits

eco-sources: patched-sources

BASE_SETTINGS := DIE_SIDE CORE_WIDTH CORE_HEIGHT UNIT_REGIONS SRAM_READ_REGISTERS SRAM_CLOCK_BRANCH FIT_BAND FIT_WIDTH FLOW_WIRE_MODEL FLOW_SESSION SPARE_PITCH
base-route:
	env $(addprefix -u ,$(BASE_SETTINGS)) $(MAKE) CHIP=$(ECO_BASE) route

$(addprefix $(ECO_BASE_RESULTS)/,final.odb final.def final.v synth.v scan_chains.txt): base-route

# The GDS keeps the base part's fill on every layer above Metal3 and on the device layers,
# and fills Metal1 to Metal3 anew around the changed wires.
base-gds:
	env $(addprefix -u ,$(BASE_SETTINGS)) $(MAKE) CHIP=$(ECO_BASE) gds
$(ECO_BASE_RESULTS)/final.gds: base-gds
GDS_OPTIONS := -rd fill_from=$(ECO_BASE_RESULTS)/final.gds -rd fill_layers=8,10,30
$(RESULTS)/final.gds: $(ECO_BASE_RESULTS)/final.gds

# Synthesis of the patched copy, the reference that the patch is simulated against.
# Sign-off's equiv proves the routed netlist against revision B's synthesized netlist
# with the same patch, worked out again on it by the same script and checked against
# this synthesis in the same way, its new cells named after their spares. Sign-off's
# rtl check proves the routed netlist against the patched RTL itself.
$(RESULTS)/patched/synth.stamp: $(PATCHED_RTL) $(SDC) $(SDC_PARTS) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	$(call stamp)

$(RESULTS)/patched/synth.v: $(RESULTS)/patched/synth.stamp
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl
	cp $(PATCHED_RTL) $(@D)/rtl/
	printf '%s\n' $(addprefix $(@D)/rtl/,$(notdir $(PATCHED_RTL))) > $(@D)/sources.f
	$(call synthesize,$(@D),$(@D)/sources.f,$(SDC),$(@D)/1_synth.log)

$(RESULTS)/synth.stamp: $(ECO_BASE_RESULTS)/synth.v $(ECO_BASE_RESULTS)/final.def $(RESULTS)/patched/synth.v \
    $(RESULTS)/spare_use.csv scripts/eco_checkerboard.py scripts/eco_netlist.py FORCE | $(RESULTS)
	$(call stamp,$(PATCH_KEEP))
$(RESULTS)/synth.v: $(RESULTS)/synth.stamp
	python3 scripts/eco_checkerboard.py $(ECO_BASE_RESULTS)/synth.v $(RESULTS)/patched/synth.v $(PATCH_KEEP) \
	    --layers $(ECO_BASE_RESULTS)/final.def --out $(RESULTS)/synth_patch.txt --netlist-out $@ \
	    --names $(RESULTS)/spare_use.csv > $(RESULTS)/9_synth_patch.log 2>&1 || { tail -n 5 $(RESULTS)/9_synth_patch.log; exit 1; }
	tail -n 1 $(RESULTS)/9_synth_patch.log

synth: $(RESULTS)/synth.v

# The logical patch, simulated against the patched synthesis before it is written, and
# once against revision B's own synthesis, which must fail. Three compare bits stay,
# from trial routes: the output memory's bit 23, whose buffered copy (net12285) leaves
# its driver only by Metal1 across the compare pin that would move, under other nets'
# Metal2; its bit 25, whose pins sit among revision B's buffered copies of bits 23 to 26
# where no moved net found room beside net12288; and the reference memory 2's bit 17,
# whose net kept a Metal4 branch over its own compare pins and broke the antenna rule
# when they left. The reference memory 0's bit 6 reaches its two new compare pins, about
# 150 um from its old ones, through an inverter and a NOR2 placed by the old ones: its
# buffered copy (net14203) reaches its driver only through Metal4 and Metal5. On trial
# routes the new pins' branch, hung where the old pins were, gave the new gates an
# antenna ratio of 205.8 on Metal4 (limit 200); hung at the driver, it left the flop pin
# on that held wiring with too little gate area (210.3); with the keep, the new split
# of the collar's bits broke the rule on another bit's net.
PATCH_KEEP := --keep out:23 --keep out:25 --keep ref2:17 --relay ref0:6
$(RESULTS)/9_1_patch.stamp: $(ECO_BASE_RESULTS)/final.v $(ECO_BASE_RESULTS)/final.def $(RESULTS)/patched/synth.v \
    scripts/eco_checkerboard.py scripts/eco_netlist.py FORCE | $(RESULTS)
	$(call stamp,$(PATCH_KEEP))
$(RESULTS)/eco_patch.txt: $(RESULTS)/9_1_patch.stamp
	python3 scripts/eco_checkerboard.py $(ECO_BASE_RESULTS)/final.v $(RESULTS)/patched/synth.v $(PATCH_KEEP) \
	    --layers $(ECO_BASE_RESULTS)/final.def --out $@ > $(RESULTS)/9_1_patch.log 2>&1 || { tail -n 5 $(RESULTS)/9_1_patch.log; exit 1; }
	tail -n 1 $(RESULTS)/9_1_patch.log
	@if python3 scripts/eco_checkerboard.py $(ECO_BASE_RESULTS)/final.v $(ECO_BASE_RESULTS)/synth.v \
	    --layers $(ECO_BASE_RESULTS)/final.def --out $(RESULTS)/bad_patch.txt > $(RESULTS)/9_1_bad_patch.log 2>&1; then \
	    echo "the patch check passed against revision B's own synthesis"; exit 1; fi
	@grep -q "^eco_checkerboard: FAIL" $(RESULTS)/9_1_bad_patch.log
	@echo "patch check: revision B's synthesis, without the change, fails as it must"
eco-patch: $(RESULTS)/eco_patch.txt

# Spares for the new cells, the edit list and the chains with the new flop
$(RESULTS)/9_2_edits.stamp: $(RESULTS)/eco_patch.txt $(ECO_BASE_RESULTS)/final.v $(ECO_BASE_RESULTS)/final.def \
    $(ECO_BASE_RESULTS)/scan_chains.txt scripts/spare_assign.py scripts/eco_netlist.py FORCE
	$(call stamp)
$(RESULTS)/eco_edits.txt $(RESULTS)/spare_use.csv $(RESULTS)/scan_chains.txt &: $(RESULTS)/9_2_edits.stamp
	python3 scripts/spare_assign.py $(RESULTS)/eco_patch.txt $(ECO_BASE_RESULTS)/final.v $(ECO_BASE_RESULTS)/final.def \
	    --chains $(ECO_BASE_RESULTS)/scan_chains.txt --edits $(RESULTS)/eco_edits.txt --use $(RESULTS)/spare_use.csv \
	    --chains-out $(RESULTS)/scan_chains.txt --source $(RESULTS)/eco_patch.txt > $(RESULTS)/9_2_edits.log 2>&1 \
	    || { tail -n 5 $(RESULTS)/9_2_edits.log; exit 1; }
	cat $(RESULTS)/9_2_edits.log
eco-edits: $(RESULTS)/eco_edits.txt

# The own checks' bad inputs are revision B's databases before routing, which the
# metal-only change leaves as they are.
$(addprefix $(RESULTS)/,3_3_detailed.odb 4_1_tree.odb 4_cts.odb): $(RESULTS)/%: $(ECO_BASE_RESULTS)/final.odb
	cp $(ECO_BASE_RESULTS)/$* $@

SPARE_USE := $(RESULTS)/spare_use.csv
spare-list: $(SPARE_USE)

clock-report: $(RESULTS)/3_3_detailed.odb
shift-ir netlist-checks: $(RESULTS)/scan_chains.txt

signoff: $(RESULTS)/synth.v
