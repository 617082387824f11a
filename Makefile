# Tarboro-MEDLL build: synthesis to the routed, filled GDS of medll_chip, and its checks
#
# BUILD may point elsewhere for a private run, for example make BUILD=/tmp/medll place.

BUILD ?= build
THREADS ?= 4

# CHIP names the build: the parts on offer, medllb (the four-channel part, revision B) and
# medll6c (the six-channel part, revision C), and the layouts they derive from, medll
# (release 1.0), medll6 (release 1.1) and medll6b (release 1.3). Each builds into
# $(BUILD)/$(CHIP) and is judged by signoff/$(CHIP).toml.
CHIP ?= medll
ifeq ($(CHIP),medll)
# NUM_CHANNELS=N synthesizes a copy of the RTL with that channel count
NUM_CHANNELS ?=
COMMITTED_VIEWS_DIR := views
IMAGES := doc/images/
else ifeq ($(CHIP),medll6)
override NUM_CHANNELS := 6
# 53% starting utilization of the six-channel cells and the SRAMs (doc/plan.rst,
# "Six-channel derivative"): 4,035 sites by 512 rows inside the same pad margins
DIE_SIDE ?= 2700
CORE_WIDTH ?= 1936.80
CORE_HEIGHT ?= 1935.36
# units placed by the data flow, and SRAM read registers in the group of their SRAM's
# clock gate. Early SRAM branches (SRAM_CLOCK_BRANCH=early) were tried and left the
# skew at 0.78 ns, against 0.52 ns from the leaves (runs/derivative.rst).
UNIT_REGIONS ?= dataflow
SRAM_READ_REGISTERS ?= gate
SRAM_CLOCK_BRANCH ?= tree
COMMITTED_VIEWS_DIR := views/medll6
IMAGES := doc/images/medll6_
else ifeq ($(CHIP),medll6b)
# Revision B of the six-channel part: a new layout of the sources of release 1.2 with
# the IDCODE's version 2, in release 1.1's outline and pad ring (doc/plan.rst,
# "Revision B of the six-channel part")
override NUM_CHANNELS :=
PATCH_BASE := medll6
SOURCE_PATCHES := eco/medll6_eco1/rtl.patch revision/medll6b/rtl.patch
BENCH_PATCHES := eco/medll6_eco1/tb.patch revision/medll6b/tb.patch
COMMITTED_VIEWS_DIR := views/medll6b
IMAGES := doc/images/medll6b_
else ifeq ($(CHIP),medllb)
# Revision B of the four-channel part: a new layout of release 1.0's sources with the
# four mends, the FIFO reset of release 1.6 and the IDCODE's version 3, in release 1.0's
# outline and with its settings (doc/plan.rst, "Release 1.5: four faults mended in both
# parts" and "Release 1.6: host_rx_ready within eight cycles again")
override NUM_CHANNELS :=
PATCH_BASE := medll
SOURCE_PATCHES := revision/medllb/rtl.patch
BENCH_PATCHES := revision/medllb/tb.patch
COMMITTED_VIEWS_DIR := views/medllb
IMAGES := doc/images/medllb_
# The ECO stage's skew steps of release 1.6 (flow/eco.tcl): the first run of this
# layout missed the skew limit, 0.633 ns against 0.6 ns
export ECO_SKEW_STEPS := 1
else ifeq ($(CHIP),medll6c)
# Revision C of the six-channel part: a new layout of revision B1's sources with the four
# mends, the FIFO reset of release 1.6 and the IDCODE's version 5, with revision B's
# floorplan, wire model, timing session, spare cells and skew target (doc/plan.rst,
# "Release 1.5: four faults mended in both parts" and "Release 1.6: host_rx_ready within
# eight cycles again")
override NUM_CHANNELS :=
PATCH_BASE := medll6
SOURCE_PATCHES := eco/medll6_eco1/rtl.patch revision/medll6b/rtl.patch eco/medll6b1/rtl.patch revision/medll6c/rtl.patch
BENCH_PATCHES := eco/medll6_eco1/tb.patch revision/medll6b/tb.patch eco/medll6b1/bridge_tb.patch eco/medll6b1/tb.patch \
    revision/medll6c/tb.patch
# Hold on the routed chip's extracted wires (flow/hold_eco.tcl). The session read
# 0.025 ns less than sign-off at the worst SRAM data input, so 0.05 ns of margin aims
# above the goal of +0.040 ns; 0.1 ns took 1,844 hold buffers.
HOLD_ECO_MARGIN ?= 0.05
# The flop that drives each scan_out pad hangs on its group clock itself: behind a
# channel's clock gate its subtree added 1.4 ns of latency to the func-mode port path,
# which then read +0.145 ns against the goal of +0.20 ns.
SCAN_END_CLOCK ?= root
# Each chain of the dump SRAM's group ends on one of its read registers, the only flops
# on that group's clock itself. The ECO stage clocks those from in front of their SRAM
# lead buffers (flow/eco.tcl): with the buffers, and the skew steps that moved them with
# the SRAM, the first layout of release 1.6 read +0.127 ns on scan_out[1] (func) against
# the goal of +0.20 ns. The tree stage was tried without their lead buffers and gave a
# tree whose skew the ECO stage took from 0.592 to 0.705 ns.
SCAN_END_LEAD ?= none
# The ECO stage's skew steps of release 1.6 (flow/eco.tcl), aimed at revision B's 0.55 ns:
# the first run of this layout read 0.573 ns
export ECO_SKEW_STEPS := 1
COMMITTED_VIEWS_DIR := views/medll6c
IMAGES := doc/images/medll6c_
else
$(error CHIP is medll, medll6, medll6b, medllb or medll6c)
endif

ifneq ($(filter medll medllb,$(CHIP)),)
# the four-channel outline frozen with the RTL, and the utilization that it gave at the
# start; placement without unit regions, SRAM read registers in the group of their
# stripe, SRAM clocks from the nearest tree branch
DIE_SIDE ?= 2605
CORE_WIDTH ?= 1842.24
CORE_HEIGHT ?= 1844.64
UNIT_REGIONS ?= none
SRAM_READ_REGISTERS ?= stripe
SRAM_CLOCK_BRANCH ?= tree
endif

ifneq ($(filter medll6b medll6c,$(CHIP)),)
# Revision B's layout, which revision C keeps: release 1.1's outline, the fit engine in
# a block 1,150 um wide in a band of 680 um between the SRAM rows, in place of release
# 1.1's band across the die (doc/plan.rst, "Revision B ..."), wires fitted to sign-off's
# extraction, extracted wires for every scene of a corner, a grid of spare cells after
# scan stitching and the revision's own skew target, inside the specification's 0.6 ns
DIE_SIDE ?= 2700
CORE_WIDTH ?= 1936.80
CORE_HEIGHT ?= 1935.36
FIT_BAND ?= 680
UNIT_REGIONS ?= block
FIT_WIDTH ?= 1150
SRAM_READ_REGISTERS ?= gate
SRAM_CLOCK_BRANCH ?= tree
FLOW_WIRE_MODEL := flow/wire_model.tcl
FLOW_SESSION := per_scene
STAGE_SCRIPTS := $(FLOW_WIRE_MODEL) flow/session.tcl
SPARE_PITCH ?= 200
export CLOCK_MAX_SKEW := 0.55
endif
RESULTS := $(BUILD)/$(CHIP)
REPORTS := $(RESULTS)/reports

FROZEN_RTL := $(filter-out rtl/medll_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ifeq ($(PATCH_BASE),)
RTL := rtl/medll_pkg.sv $(FROZEN_RTL)
else
# the base part's package and the frozen RTL, patched, in the build folder
PATCHED_SOURCES := $(RESULTS)/src
PATCHED_RTL := $(PATCHED_SOURCES)/rtl/medll_pkg.sv $(addprefix $(PATCHED_SOURCES)/,$(FROZEN_RTL))
RTL := $(PATCHED_RTL)
BIST_TB := $(PATCHED_SOURCES)/scripts/sim/bist_tb.sv
TOP_BENCH := $(PATCHED_SOURCES)/tb/medll_tb.sv
endif
EXTRA_RTL ?=
SDC := constraints/func.sdc
SDC_PARTS := $(sort $(wildcard constraints/*.tcl))

CORE_UTILIZATION ?= 53
PLACE_DENSITY ?= 0.65

comma := ,
space := $(subst ,, )

include tools/tools.mk
include scripts/checks.mk
include scripts/shift_ir.mk
include scripts/shift_hold.mk
include scripts/session_check.mk
include scripts/reports.mk
include flow/views.mk
ifneq ($(PATCH_BASE),)
include flow/sources.mk
endif

export FLOW_THREADS := $(THREADS)
export FLOW_SDC := $(SDC)
export DIE_SIDE CORE_WIDTH CORE_HEIGHT PLACE_DENSITY UNIT_REGIONS SRAM_READ_REGISTERS SRAM_CLOCK_BRANCH FIT_BAND FIT_WIDTH
export FLOW_WIRE_MODEL FLOW_SESSION SPARE_PITCH SCAN_END_CLOCK


.PHONY: ci ci-designs ci-function ci-release ci-revision ci-fifo all synth floorplan place cts route gds signoff clock-report hold-area shift-hold own-checks netlist-checks report checks def power-sources equivalence early picture floorplan-check ci-flow spare-list session-check wire-model clean FORCE
all: place

$(RESULTS) $(REPORTS):
	mkdir -p $@

# A stage's stamp holds the checksums of its inputs and settings, and changes only
# when their content does, so make redoes exactly the stages behind a real change.
define stamp
@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

synth: $(RESULTS)/synth.v

# synthesis
$(RESULTS)/synth.stamp: $(RTL) $(EXTRA_RTL) $(SDC) $(SDC_PARTS) tools/synth.tcl tools/tools.mk FORCE | $(RESULTS)
	$(call stamp,$(NUM_CHANNELS))

# Synthesis and the equivalence reference read a copy of the RTL, so that both see
# the same text while the sources are being edited.
$(RESULTS)/synth.v: $(RESULTS)/synth.stamp
	rm -rf $(RESULTS)/rtl && mkdir -p $(RESULTS)/rtl
	cp $(RTL) $(EXTRA_RTL) $(RESULTS)/rtl/
	$(if $(NUM_CHANNELS),sed -i -E 's/(localparam int NUM_CHANNELS = )[0-9]+;/\1$(NUM_CHANNELS);/' $(RESULTS)/rtl/medll_pkg.sv)
	$(if $(NUM_CHANNELS),grep -q 'NUM_CHANNELS = $(NUM_CHANNELS);' $(RESULTS)/rtl/medll_pkg.sv)
	printf '%s\n' $(addprefix $(RESULTS)/rtl/,$(notdir $(RTL) $(EXTRA_RTL))) > $(RESULTS)/sources.f
	$(call synthesize,$(RESULTS),$(RESULTS)/sources.f,$(SDC),$(RESULTS)/1_synth.log)

# floorplan stages: die and pads, SRAMs, scan flops, power grid
$(RESULTS)/2_1_floorplan.stamp: $(RESULTS)/synth.v flow/setup.tcl flow/floorplan.tcl FORCE
	$(call stamp,$(DIE_SIDE) $(CORE_WIDTH) $(CORE_HEIGHT))
$(RESULTS)/2_2_macros.stamp: $(RESULTS)/2_1_floorplan.odb flow/setup.tcl flow/macros.tcl FORCE
	$(call stamp,$(FIT_BAND))
$(RESULTS)/2_3_scan.stamp: $(RESULTS)/2_2_macros.odb flow/setup.tcl flow/scan_swap.tcl FORCE
	$(call stamp)
$(RESULTS)/2_4_pdn.stamp: $(RESULTS)/2_3_scan.odb flow/setup.tcl flow/pdn.tcl FORCE
	$(call stamp)

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/2_1_floorplan.stamp
	FLOW_INPUT=$(RESULTS)/synth.v FLOW_OUTPUT=$@ $(call layout,flow/floorplan.tcl) > $(RESULTS)/2_1_floorplan.log 2>&1
$(RESULTS)/2_2_macros.odb: $(RESULTS)/2_2_macros.stamp
	FLOW_INPUT=$(RESULTS)/2_1_floorplan.odb FLOW_OUTPUT=$@ $(call layout,flow/macros.tcl) > $(RESULTS)/2_2_macros.log 2>&1
$(RESULTS)/2_3_scan.odb: $(RESULTS)/2_3_scan.stamp
	FLOW_INPUT=$(RESULTS)/2_2_macros.odb FLOW_OUTPUT=$@ $(call layout,flow/scan_swap.tcl) > $(RESULTS)/2_3_scan.log 2>&1
$(RESULTS)/2_4_pdn.odb: $(RESULTS)/2_4_pdn.stamp
	FLOW_INPUT=$(RESULTS)/2_3_scan.odb FLOW_OUTPUT=$@ $(call layout,flow/pdn.tcl) > $(RESULTS)/2_4_pdn.log 2>&1

floorplan: $(RESULTS)/2_4_pdn.odb

# placement stages: global, scan chains by location, repair and detailed
$(RESULTS)/3_1_global.stamp: $(RESULTS)/2_4_pdn.odb flow/setup.tcl flow/global_place.tcl flow/regions.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(PLACE_DENSITY) $(UNIT_REGIONS) $(FIT_WIDTH))
$(RESULTS)/3_2_scan.stamp: $(RESULTS)/3_1_global.odb flow/setup.tcl flow/scan_stitch.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(SRAM_READ_REGISTERS) $(SCAN_END_CLOCK))
ifeq ($(SPARE_PITCH),)
PLACE_INPUT := $(RESULTS)/3_2_scan.odb
else
# spare cells on a grid, after the chains are stitched so that no spare flop joins one
PLACE_INPUT := $(RESULTS)/3_2_spares.odb
$(RESULTS)/3_2_spares.stamp: $(RESULTS)/3_2_scan.odb flow/setup.tcl flow/spares.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(SPARE_PITCH))
$(RESULTS)/3_2_spares.odb: $(RESULTS)/3_2_spares.stamp
	FLOW_INPUT=$(RESULTS)/3_2_scan.odb FLOW_OUTPUT=$@ $(call layout,flow/spares.tcl) > $(RESULTS)/3_2_spares.log 2>&1
endif
$(RESULTS)/3_3_detailed.stamp: $(PLACE_INPUT) flow/setup.tcl flow/place.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp)

$(RESULTS)/3_1_global.odb: $(RESULTS)/3_1_global.stamp
	FLOW_INPUT=$(RESULTS)/2_4_pdn.odb FLOW_OUTPUT=$@ $(call layout,flow/global_place.tcl) > $(RESULTS)/3_1_global.log 2>&1
$(RESULTS)/3_2_scan.odb: $(RESULTS)/3_2_scan.stamp
	FLOW_INPUT=$(RESULTS)/3_1_global.odb FLOW_OUTPUT=$@ $(call layout,flow/scan_stitch.tcl) > $(RESULTS)/3_2_scan.log 2>&1
$(RESULTS)/scan_chains.txt: $(RESULTS)/3_2_scan.odb
$(RESULTS)/3_3_detailed.odb: $(RESULTS)/3_3_detailed.stamp
	FLOW_INPUT=$(PLACE_INPUT) FLOW_OUTPUT=$@ $(call layout,flow/place.tcl) > $(RESULTS)/3_3_detailed.log 2>&1

place: $(RESULTS)/3_3_detailed.odb

# Clock tree and routing are timed in all three modes at the slow and fast corners.
LATE_CORNERS := slow fast

# clock tree, with timing repair on it
$(RESULTS)/4_cts.stamp: $(RESULTS)/3_3_detailed.odb flow/setup.tcl flow/modes.tcl flow/sram_lead.tcl flow/cts.tcl $(SDC_PARTS) constraints/shift.sdc constraints/capture.sdc $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(LATE_CORNERS) $(SRAM_CLOCK_BRANCH))
$(RESULTS)/4_cts.odb: $(RESULTS)/4_cts.stamp | $(REPORTS)
	FLOW_CORNERS="$(LATE_CORNERS)" FLOW_INPUT=$(RESULTS)/3_3_detailed.odb FLOW_OUTPUT=$@ $(call layout,flow/cts.tcl) > $(RESULTS)/4_cts.log 2>&1

cts: $(RESULTS)/4_cts.odb

# routing: global, repair, antennas, fill, detailed
$(RESULTS)/5_route.stamp: $(RESULTS)/4_cts.odb flow/setup.tcl flow/modes.tcl flow/sram_lead.tcl flow/route.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(LATE_CORNERS))
$(RESULTS)/5_3_route.odb: $(RESULTS)/5_route.stamp | $(REPORTS)
	FLOW_CORNERS="$(LATE_CORNERS)" FLOW_INPUT=$(RESULTS)/4_cts.odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(REPORTS) \
	    $(call layout,flow/route.tcl) > $(RESULTS)/5_route.log 2>&1

# ECO on the routed chip: SRAM clock leads on extracted wires
$(RESULTS)/6_eco.stamp: $(RESULTS)/5_3_route.odb flow/setup.tcl flow/modes.tcl flow/sram_lead.tcl flow/extraction.tcl flow/lead_measure.tcl flow/eco.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(LATE_CORNERS) $(ECO_SKEW_STEPS) $(SCAN_END_LEAD))
ifeq ($(HOLD_ECO_MARGIN),)
$(RESULTS)/final.odb: $(RESULTS)/6_eco.stamp | $(REPORTS)
	FLOW_CORNERS="$(LATE_CORNERS)" FLOW_INPUT=$(RESULTS)/5_3_route.odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(REPORTS) \
	    SCAN_END_LEAD=$(SCAN_END_LEAD) $(call layout,flow/eco.tcl) > $(RESULTS)/6_eco.log 2>&1
else
# hold repaired once more on the extracted wires of the lead stage's result
$(RESULTS)/6_1_leads.odb: $(RESULTS)/6_eco.stamp | $(REPORTS)
	FLOW_CORNERS="$(LATE_CORNERS)" FLOW_INPUT=$(RESULTS)/5_3_route.odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(REPORTS) \
	    SCAN_END_LEAD=$(SCAN_END_LEAD) $(call layout,flow/eco.tcl) > $(RESULTS)/6_eco.log 2>&1
$(RESULTS)/6_2_hold.stamp: $(RESULTS)/6_1_leads.odb flow/setup.tcl flow/modes.tcl flow/extraction.tcl flow/hold_eco.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(LATE_CORNERS) $(HOLD_ECO_MARGIN))
$(RESULTS)/final.odb: $(RESULTS)/6_2_hold.stamp | $(REPORTS)
	FLOW_CORNERS="$(LATE_CORNERS)" FLOW_INPUT=$(RESULTS)/6_1_leads.odb FLOW_OUTPUT=$@ FLOW_REPORTS=$(REPORTS) \
	    HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN) $(call layout,flow/hold_eco.tcl) > $(RESULTS)/6_2_hold.log 2>&1
endif
$(RESULTS)/final.def: $(RESULTS)/final.odb

route: $(RESULTS)/final.odb

# GDS: the kit's layouts merged into the routed DEF, seal ring and fill
KLAYOUT_ENV := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2
GDS_OPTIONS ?=
$(RESULTS)/final.gds: $(RESULTS)/final.def flow/gds.py
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow/gds.py -rd def_path=$< -rd gds_path=$@ $(GDS_OPTIONS) > $(RESULTS)/7_gds.log 2>&1
gds: $(RESULTS)/final.gds

# The whole sign-off of the routed chip, then the own checks on it. Both always run.
# The drop analysis' feed points are written from this layout first, so that no run
# reads another layout's points, and the views are built for sign-off to hold the
# committed ones to. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(RESULTS)/final.gds
	$(MAKE) power-sources views
	status=0; \
	signoff run signoff/$(CHIP).toml -D build=$(BUILD) -j 8 $(SIGNOFF_FLAGS) --out $(RESULTS)/signoff || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# own checks on the routed chip and its netlist
own-checks: clock-report hold-area shift-hold shift-ir netlist-checks
ifneq ($(filter medll6b medll6c,$(CHIP)),)
# revision B's and C's spares, their sessions against sign-off's, and their placement and chains
own-checks: spare-list session-check floorplan-check
endif

netlist-checks: $(RESULTS)/final.odb
	$(MAKE) check-bist-netlist check-four-state check-scan-shift NETLIST=$(RESULTS)/final.v

# Hold cells' share of the cell area on the routed design, and once on the tree's
# database with hold padded to 1.5 ns, which must fail.
hold-area: $(RESULTS)/final.odb $(RESULTS)/4_cts.odb scripts/hold_area.tcl | $(REPORTS)
	FLOW_INPUT=$< HOLD_AREA_REPORT=$(REPORTS)/hold_area.rpt $(call layout,scripts/hold_area.tcl) > $(RESULTS)/7_hold_area.log 2>&1
	@if FLOW_INPUT=$(RESULTS)/4_cts.odb HOLD_AREA_PAD_MARGIN=1.5 HOLD_AREA_REPORT=$(REPORTS)/hold_area_padded.rpt \
	    $(call layout,scripts/hold_area.tcl) > $(RESULTS)/7_hold_area_padded.log 2>&1; then \
	    echo "the hold area check passed a layout padded for 1.5 ns of hold"; exit 1; fi
	@grep -q "^FAIL hold cells" $(REPORTS)/hold_area_padded.rpt
	@echo "hold area: the padded layout fails as it must"

# Clock insertion and skew on the routed design, and once on the placed design before
# its tree, which must fail.
clock-report: $(RESULTS)/final.odb scripts/clock_report.tcl scripts/parasitics.tcl | $(REPORTS)
	FLOW_INPUT=$< CLOCK_REPORT=$(REPORTS)/clock.rpt $(call layout,scripts/clock_report.tcl) > $(RESULTS)/7_clock.log 2>&1
	@if FLOW_INPUT=$(RESULTS)/3_3_detailed.odb CLOCK_REPORT=$(REPORTS)/clock_untreed.rpt \
	    $(call layout,scripts/clock_report.tcl) > $(RESULTS)/7_clock_untreed.log 2>&1; then \
	    echo "the clock report passed a design with no tree"; exit 1; fi
	@grep -q "^FAIL skew" $(REPORTS)/clock_untreed.rpt
	@echo "clock report: the untreed placement fails as it must"

# Revision B's wire model, fitted to sign-off's extraction of the six-channel part's
# routed chip (make CHIP=medll6 wire-model): capacitance on the global route's layer
# lengths, resistance on the routed wires, the placement estimate on the tree stage's
# Steiner lengths. The fit runs once more on the DEF with its Metal1 wires moved to
# Metal2, which must fail, because a layer without wire cannot be fitted.
WIRE_FIT := $(RESULTS)/wire_fit
WIRE_FIT_ARGS = --def $(RESULTS)/final.def --spef $(WIRE_FIT)/signoff/parasitics/typ_1p20V_25C.spef \
    --corner slow=$(WIRE_FIT)/signoff/parasitics/slow_1p08V_125C.spef --corner fast=$(WIRE_FIT)/signoff/parasitics/fast_1p32V_m40C.spef \
    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --lengths $(WIRE_FIT)/placement_lengths.spef \
    --global-lengths $(WIRE_FIT)/global_lengths
wire-model: $(RESULTS)/final.def $(RESULTS)/5_2_repaired.odb $(RESULTS)/4_cts.odb scripts/wire_fit.py scripts/wire_check.tcl
	rm -rf $(WIRE_FIT) && mkdir -p $(WIRE_FIT)
	signoff run signoff/$(CHIP).toml --only slack -D build=$(BUILD) -j $(THREADS) --out $(WIRE_FIT)/signoff > $(WIRE_FIT)/signoff.log
	FLOW_WIRE_MODEL= FLOW_CORNERS=slow FLOW_INPUT=$(RESULTS)/5_2_repaired.odb WIRE_CHECK_LENGTHS=global WIRE_CHECK_OUT=$(WIRE_FIT)/global_lengths \
	    $(call layout,scripts/wire_check.tcl) > $(WIRE_FIT)/global_lengths.log 2>&1
	FLOW_WIRE_MODEL= FLOW_CORNERS=slow FLOW_INPUT=$(RESULTS)/4_cts.odb WIRE_CHECK_LENGTHS=placement WIRE_CHECK_OUT=$(WIRE_FIT)/placement_lengths \
	    $(call layout,scripts/wire_check.tcl) > $(WIRE_FIT)/placement_lengths.log 2>&1
	python3 scripts/wire_fit.py $(WIRE_FIT_ARGS) --tcl flow/wire_model.tcl --record runs/wire_fit.txt
	sed -E '/^ *(\+ ROUTED|NEW) Metal1 /s/ Metal1 / Metal2 /' $(RESULTS)/final.def > $(WIRE_FIT)/no_metal1.def
	@if python3 scripts/wire_fit.py $(subst $(RESULTS)/final.def,$(WIRE_FIT)/no_metal1.def,$(WIRE_FIT_ARGS)) \
	    > $(WIRE_FIT)/no_metal1.log 2>&1; then echo "the wire fit passed a layout with no Metal1 wire"; exit 1; fi
	@grep -q "wire_fit: FAIL" $(WIRE_FIT)/no_metal1.log
	@echo "wire model: the layout without Metal1 fails as it must"

# Spare cells of the routed chip, listed by name, kind and place into runs/, and once a
# bad input whose clusters stand too far apart, which must fail. After a metal-only
# change the list marks the spares it took (SPARE_USE), and that change's own list of
# them goes into runs/ beside it.
spare-list: $(RESULTS)/final.def scripts/spare_list.py
	python3 scripts/spare_list.py $< --csv runs/$(CHIP)_spares.csv $(if $(SPARE_USE),--used $(SPARE_USE))
	$(if $(SPARE_USE),cp $(SPARE_USE) runs/$(CHIP)_spare_use.csv)
	@if python3 scripts/spare_list.py tests/cases/spares_wide_pitch.def --csv $(RESULTS)/bad_spares.csv \
	    > $(RESULTS)/bad_spares.log 2>&1; then echo "the spare check passed clusters 250 um apart"; exit 1; fi
	@grep -q "^spare check: FAIL" $(RESULTS)/bad_spares.log
	@echo "spare list: the wide grid fails as it must"

# reports and checks on the placed design
$(REPORTS)/slack.rpt: $(RESULTS)/3_3_detailed.odb flow/report.tcl | $(REPORTS)
	FLOW_INPUT=$< FLOW_REPORTS=$(REPORTS) $(call layout,flow/report.tcl) > $(RESULTS)/4_report.log 2>&1
report: $(REPORTS)/slack.rpt

$(RESULTS)/checks.ok: $(RESULTS)/3_3_detailed.odb flow/checks.tcl | $(REPORTS)
	FLOW_INPUT=$< FLOW_REPORTS=$(REPORTS) $(call layout,flow/checks.tcl) > $(RESULTS)/4_checks.log 2>&1
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(RESULTS)/*.log; then \
	    echo "constraints that match nothing, in the logs above"; exit 1; fi
	touch $@
checks: $(RESULTS)/checks.ok

$(RESULTS)/placed.def: $(RESULTS)/3_3_detailed.odb flow/export.tcl
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(call layout,flow/export.tcl) > $(RESULTS)/5_export.log 2>&1
def: $(RESULTS)/placed.def

# drop analysis feed points of the routed chip, committed beside the sign-off configuration
power-sources: $(RESULTS)/final.odb flow/power_sources.tcl
	FLOW_INPUT=$< FLOW_OUTPUT=signoff/$(CHIP).power.toml $(call layout,flow/power_sources.tcl) > $(RESULTS)/7_power_sources.log 2>&1

# placed netlist against the RTL
# Globally placed netlist against the RTL. It is the last netlist before the scan
# stitching moves flops onto the four group gates, whose enables the RTL does not
# share; the stitched and routed netlists are proved by sign-off's own equivalence.
$(RESULTS)/global.def: $(RESULTS)/3_1_global.odb flow/export.tcl
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(call layout,flow/export.tcl) > $(RESULTS)/3_1_export.log 2>&1
$(RESULTS)/equivalence/equivalence.log: $(RESULTS)/global.def
	$(call equivalence,$(RESULTS)/equivalence,$(RESULTS)/global_functional.v,-f $(abspath $(RESULTS)/sources.f),$(RESULTS)/stages)
equivalence: $(RESULTS)/equivalence/equivalence.log

# sign-off's early look at constraints and placement
early: $(RESULTS)/placed.def
	signoff run signoff/$(CHIP).toml --early $< -j $(THREADS) --out $(RESULTS)/signoff-early

# Layout pictures for the documents. Each PNG is a generated file, drawn by its rule
# from the build that BUILD names and committed with the script that draws it. The
# layout viewer only warns when it cannot write an image, so the log is searched.
picture: $(RESULTS)/placed.def flow/picture.tcl
	rm -f $(IMAGES)placed.png
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(IMAGES)placed.png openroad -gui -exit -no_init flow/picture.tcl > $(RESULTS)/6_picture.log 2>&1
	@! grep "Failed to write image" $(RESULTS)/6_picture.log && test -s $(IMAGES)placed.png

routed-picture: $(RESULTS)/final.def flow/picture.tcl
	rm -f $(IMAGES)routed.png
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(IMAGES)routed.png openroad -gui -exit -no_init flow/picture.tcl > $(RESULTS)/7_picture.log 2>&1
	@! grep "Failed to write image" $(RESULTS)/7_picture.log && test -s $(IMAGES)routed.png

# placed cells coloured by unit
units-picture: $(RESULTS)/placed.def flow/picture_units.py
	rm -f $(IMAGES)placed_units.png
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture_units.py -rd def_path=$< -rd image_path=$(IMAGES)placed_units.png > $(RESULTS)/6_units_picture.log 2>&1
	@test -s $(IMAGES)placed_units.png

# Floorplan and scan targets and the units' places on the placed design, and once on
# a bad input. That input holds no standard cells, so every unit must be reported empty.
floorplan-check: $(RESULTS)/placed.def
	python3 scripts/check_floorplan.py $< --netlist $(RESULTS)/synth.v --chains $(RESULTS)/scan_chains.txt --utilization $(CORE_UTILIZATION)
	@if python3 scripts/check_floorplan.py tests/cases/rotated_sram.def > $(RESULTS)/bad_floorplan.log 2>&1; then \
	    echo "the floorplan check passed a rotated SRAM"; exit 1; fi
	@grep -q "u_ref_mem2: turned by 90 degrees" $(RESULTS)/bad_floorplan.log
	@grep -q "FAIL units: u_core.u_fit_engine has no placed cells" $(RESULTS)/bad_floorplan.log

ci-flow: checks equivalence floorplan-check

# Continuous integration: the models' unit tests, the committed bench cases against
# their generator, and the design files of the parts against their generator with the
# patches applied to copies. Then, side by side as make jobs: sign-off's function checks
# of the four-channel part, its flow through placement with its checks, equivalence and
# sign-off's early look, the six-channel part's lock, design and bench checks and early
# look at its synthesized netlist, and the FIFO reset bench on the frozen and the mended
# FIFO with the time from a reset's release to host_rx_ready. Output is grouped by job (-O).
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 4
CI_SIDE_THREADS ?= 2
CI_FOUR := medllb
CI_SIX := medll6c
ci:
	mkdir -p $(BUILD)
	python3 -m pytest -q model
	python3 -m model.cases > $(BUILD)/cases.log
	git diff --exit-code --stat tests/cases
	$(MAKE) -j1 ci-designs
	$(MAKE) -j $(CI_JOBS) -Orecurse ci-function ci-release ci-revision ci-fifo

ci-designs:
	python3 scripts/derive_design.py medll6 6
	python3 scripts/derive_design.py --eco medll6b medll6 build/medll6b/src
	python3 scripts/derive_design.py --eco medllb medll build/medllb/src
	python3 scripts/derive_design.py --eco medll6c medll6 build/medll6c/src --run "+test=bist" "+test=bist +bridge_run=4"
	git diff --exit-code --stat designs
	@test -z "$$(git status --porcelain designs)" || { git status --porcelain designs; exit 1; }
	$(MAKE) -j1 CHIP=$(CI_FOUR) patched-sources
	$(MAKE) -j1 CHIP=$(CI_SIX) patched-sources

ci-function:
	signoff run signoff/$(CI_FOUR).toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff-function

ci-release:
	$(MAKE) -j1 CHIP=$(CI_FOUR) ci-flow
	$(MAKE) -j1 CHIP=$(CI_FOUR) early
	$(MAKE) -j1 CHIP=$(CI_FOUR) check-bist-netlist check-four-state check-bad-inputs check-ref-lanes check-ref-lanes-bad
	$(MAKE) -j1 CHIP=$(CI_FOUR) check-scan-shift NETLIST=$(BUILD)/$(CI_FOUR)/placed.v

# The six-channel part in CI: its lock, design and bench checks, and sign-off's early
# look at its synthesized netlist.
ci-revision:
	signoff run signoff/$(CI_SIX).toml --only lock,design,bench -j $(CI_SIDE_THREADS) --out $(BUILD)/signoff-function-six
	$(MAKE) -j1 CHIP=$(CI_SIX) synth
	signoff run signoff/$(CI_SIX).toml --early $(BUILD)/$(CI_SIX)/synth.v -j $(CI_SIDE_THREADS) --out $(BUILD)/$(CI_SIX)/signoff-early

ci-fifo:
	$(MAKE) -j1 CHIP=$(CI_SIX) check-fifo-reset check-ready-time

clean:
	rm -rf $(RESULTS)
