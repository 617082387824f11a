# Own checks on the chip netlist: memory BIST, known control outputs after reset, scan shift
#
# make check-bist-netlist NETLIST=build/medll/placed.v, for example. check-bad-inputs runs
# each check once on an input it must reject.

BUILD ?= build
RESULTS ?= $(BUILD)/medll
NETLIST ?= $(RESULTS)/synth.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
SCAN_CHAIN_NUMBERS ?= 0,1,2,3,4,5,6,7
CHECKS := $(RESULTS)/checks
comma := ,

include tools/sim.mk

# the RTL at the part's channel count: the derivative's package is generated (designs/),
# and a functional ECO reads its patched copy, BIST bench included
CHECK_PACKAGE := $(if $(filter medll6,$(CHIP)),designs/medll6/medll_pkg.sv,rtl/medll_pkg.sv)
CHECK_RTL := $(or $(PATCHED_RTL),$(CHECK_PACKAGE) $(filter-out rtl/medll_pkg.sv,$(sort $(wildcard rtl/*.sv))))
BIST_TB ?= scripts/sim/bist_tb.sv
CHECK_SRAMS := $(SIM_SRAM_CORE) $(foreach kind,1024x32 256x48 256x32 512x32,$(call SIM_SRAM_MODEL,$(kind)))
# The kit's models with one kind swapped for its stuck-bit model: $(call faulty_srams,KIND)
faulty_srams = $(filter-out %_$(1)_c2_bm_bist.v,$(CHECK_SRAMS)) scripts/sim/faulty_sram_$(1).v
# Models of the four kinds with the kit's function and a bridge that plusargs plant
BRIDGE_SRAMS := scripts/sim/bridge_sram.v

# Run a bench and require its pass line: $(call bench,NAME,TOP,PLUSARGS,FILES...)
# The file list and log are $(CHECKS)/NAME.f and $(CHECKS)/NAME.log.
define bench
printf '%s\n' $(4) > $(CHECKS)/$(1).f
$(call simulate,$(CHECKS)/$(1).f,$(2),$(CHECKS)/$(1).log,$(3)) || { tail -n 20 $(CHECKS)/$(1).log; exit 1; }
tail -n 5 $(CHECKS)/$(1).log
grep -q 'CHECK PASS' $(CHECKS)/$(1).log
endef

# A bench that must fail, with a given line in its log: $(call bench_rejects,NAME,TOP,PLUSARGS,FILES,LINE)
define bench_rejects
printf '%s\n' $(4) > $(CHECKS)/$(1).f
if $(call simulate,$(CHECKS)/$(1).f,$(2),$(CHECKS)/$(1).log,$(3)); then \
    echo "$(CHECKS)/$(1).log: the bench passed a bad input"; exit 1; fi
grep -q '$(5)' $(CHECKS)/$(1).log || { echo "$(CHECKS)/$(1).log: failed without '$(5)'"; exit 1; }
@echo "$(1): rejected as expected ($(5))"
endef

# Trace the chains, then shift through them: $(call scan_shift,NAME,NETLIST,CHAIN_LIST,CHAIN_NUMBERS,PLUSARGS)
scan_shift = python3 scripts/scan_chains.py $(2) --chains $(4) $(if $(3),--list $(3)) \
        --out $(CHECKS)/$(1).chains --plusargs $(CHECKS)/$(1).args > $(CHECKS)/$(1).trace.log \
    && printf '%s\n' scripts/sim/scan_shift_tb.sv $(2) $(CHECK_SRAMS) > $(CHECKS)/$(1).f \
    && $(call simulate,$(CHECKS)/$(1).f,scan_shift_tb,$(CHECKS)/$(1).log,$$(cat $(CHECKS)/$(1).args) $(5)) \
    && grep -q 'SCAN SHIFT PASS' $(CHECKS)/$(1).log

# The two-chain netlist or a broken copy of it, which must fail with a given line in its
# trace or bench log: $(call scan_rejects,NAME,NETLIST,PLUSARGS,LOG,LINE)
define scan_rejects
if $(call scan_shift,$(1),$(2),tests/cases/scan_pair_chains.txt,0$(comma)2,$(3)); then \
    echo "$(CHECKS)/$(1): the scan check passed a bad input"; exit 1; fi
grep -qF '$(5)' $(CHECKS)/$(1).$(4) || { echo "$(CHECKS)/$(1).$(4): failed without '$(5)'"; exit 1; }
@echo "$(1): rejected as expected ($(5))"
endef

.PHONY: check-bist-netlist check-four-state check-scan-shift check-bad-inputs

$(CHECKS):
	mkdir -p $@

# March C- through the TAP, once on the kit's SRAM models and then with a stuck bit in one
# memory of each kind, which must read back as that memory's number and the word's address:
# u_ref_mem3 (3, 0x2C7), u_dump_mem (5, 0x3C), u_state_mem (6, 0xFF) and u_out_mem (7, 0x1A5).
check-bist-netlist: $(NETLIST) $(BIST_TB) | $(CHECKS)
	$(call bench,bist_pass,bist_tb,,$(BIST_TB) $(NETLIST) $(CHECK_SRAMS))
	$(call bench,bist_stuck_ref,bist_tb,+fail_memory=3 +fail_address=2C7,$(BIST_TB) $(NETLIST) $(call faulty_srams,1024x32))
	$(call bench,bist_stuck_dump,bist_tb,+fail_memory=5 +fail_address=3C,$(BIST_TB) $(NETLIST) $(call faulty_srams,256x48))
	$(call bench,bist_stuck_state,bist_tb,+fail_memory=6 +fail_address=FF,$(BIST_TB) $(NETLIST) $(call faulty_srams,256x32))
	$(call bench,bist_stuck_bit,bist_tb,+fail_memory=7 +fail_address=1A5,$(BIST_TB) $(NETLIST) $(call faulty_srams,512x32))
	$(bist_bridge_runs)

# The six-channel part's checkerboard background sees a bridge between bits 16 and 17 of
# one word, which the solid one misses, in one memory of each kind: u_ref_mem3 (3, 0x316),
# u_dump_mem (5, 0xA7), u_state_mem (6, 0x4B) and u_out_mem (7, 0x1D2), as a wired-OR
# here (the bench's BIST test plants wired-ANDs).
ifeq ($(CHIP),medll6c)
define bist_bridge_runs
$(call bench,bist_bridge_ref,bist_tb,+bridge_run=1 +bridge_kind=0 +bridge_or +fail_memory=3 +fail_address=316,$(BIST_TB) $(NETLIST) $(BRIDGE_SRAMS))
$(call bench,bist_bridge_dump,bist_tb,+bridge_run=1 +bridge_kind=1 +bridge_or +fail_memory=5 +fail_address=A7,$(BIST_TB) $(NETLIST) $(BRIDGE_SRAMS))
$(call bench,bist_bridge_state,bist_tb,+bridge_run=1 +bridge_kind=2 +bridge_or +fail_memory=6 +fail_address=4B,$(BIST_TB) $(NETLIST) $(BRIDGE_SRAMS))
$(call bench,bist_bridge_out,bist_tb,+bridge_run=1 +bridge_kind=3 +bridge_or +fail_memory=7 +fail_address=1D2,$(BIST_TB) $(NETLIST) $(BRIDGE_SRAMS))
endef
endif

check-four-state: $(NETLIST) | $(CHECKS)
	$(call bench,four_state_netlist,four_state_tb,,scripts/sim/four_state_tb.sv $(NETLIST) $(CHECK_SRAMS))
	$(call bench,four_state_rtl,four_state_tb,,scripts/sim/four_state_tb.sv $(CHECK_RTL) $(CHECK_SRAMS))

check-scan-shift: $(NETLIST) | $(CHECKS)
	$(call scan_shift,scan_shift,$(NETLIST),$(SCAN_CHAINS),$(SCAN_CHAIN_NUMBERS)) \
	    || { cat $(CHECKS)/scan_shift.trace.log; tail -n 20 $(CHECKS)/scan_shift.log 2>/dev/null; exit 1; }
	cat $(CHECKS)/scan_shift.trace.log
	grep '^scan_en' $(CHECKS)/scan_shift.log
	grep -A9 '^chain group' $(CHECKS)/scan_shift.log

# Each check on a bad input, and the scan check on a good two-chain netlist as well. The BIST
# pass case meets each stuck-bit model, and a stuck-bit case whose memory it does not name.
check-bad-inputs: $(NETLIST) $(BIST_TB) | $(CHECKS)
	$(call bench_rejects,bad_bist_stuck_ref,bist_tb,,$(BIST_TB) $(NETLIST) $(call faulty_srams,1024x32),status 0x000163b6$(comma) expected 0x00000002)
	$(call bench_rejects,bad_bist_stuck_dump,bist_tb,,$(BIST_TB) $(NETLIST) $(call faulty_srams,256x48),status 0x00001e56$(comma) expected 0x00000002)
	$(call bench_rejects,bad_bist_stuck_state,bist_tb,,$(BIST_TB) $(NETLIST) $(call faulty_srams,256x32),status 0x00007fe6$(comma) expected 0x00000002)
	$(call bench_rejects,bad_bist_stuck_bit,bist_tb,,$(BIST_TB) $(NETLIST) $(call faulty_srams,512x32),status 0x0000d2f6$(comma) expected 0x00000002)
	$(call bench_rejects,bad_bist_wrong_memory,bist_tb,+fail_memory=0 +fail_address=2C7,$(BIST_TB) $(NETLIST) $(call faulty_srams,1024x32),status 0x000163b6$(comma) expected 0x00016386)
	$(call bench_rejects,bad_four_state,four_state_tb,,scripts/sim/four_state_tb.sv tests/cases/four_state_unreset.v,host_rx_ready is x)
	$(call scan_shift,scan_pair,tests/cases/scan_pair.v,tests/cases/scan_pair_chains.txt,0$(comma)2)
	@echo "scan_pair: two chains traced and shifted"
	$(call scan_rejects,bad_scan_broken,tests/cases/scan_broken.v,,trace.log,chain 2: stops after u_chain2_1)
	$(call scan_rejects,bad_scan_wrong_phase,tests/cases/scan_wrong_phase.v,,log,chain 2 (group 1) changed on a phase 0 edge)
	$(call scan_rejects,bad_scan_en_settle,tests/cases/scan_pair.v,+scan_en_settle=1,log,16.0 ns after scan_en changed)
	$(call scan_rejects,bad_scan_en_edge_before,tests/cases/scan_pair.v,+scan_en_settle=0,log,4.0 ns before scan_en changed)
	$(call scan_rejects,bad_scan_en_late,tests/cases/scan_pair.v,+scan_en_offset=8,log,changed 8.0 ns into its tester cycle)
	$(call scan_rejects,bad_scan_en_phase,tests/cases/scan_pair.v,+extra_load_edges=1,log,shift phase is 1 when scan_en changes)

# The reference lane checker bound into the RTL core for the bench runs that load the
# table, and on writes that reach lane 3 a cycle late, which it must refuse.
REF_LANE_RUNS := workload multipath refusals reconfigure
REF_LANE_FILES := $(CHECK_RTL) $(CHECK_SRAMS) $(or $(TOP_BENCH),tb/medll_tb.sv) tb/ref_lanes/ref_lanes_check.sv tb/ref_lanes/ref_lanes_bind.sv

define ref_lanes_run
printf '%s\n' $(REF_LANE_FILES) > $(CHECKS)/ref_lanes_$(1).f
$(call simulate,$(CHECKS)/ref_lanes_$(1).f,medll_tb,$(CHECKS)/ref_lanes_$(1).log,+test=$(1)) || { tail -n 20 $(CHECKS)/ref_lanes_$(1).log; exit 1; }
grep -q 'BENCH PASS' $(CHECKS)/ref_lanes_$(1).log
grep 'reference lanes:' $(CHECKS)/ref_lanes_$(1).log

endef

# The top-level bench on a netlist, in its runs that read IDCODE (bist) and STATUS
# (malformed asks for thirteen). Sign-off's gatesim runs every run from four starts;
# this short form lets a fault of one netlist bit be judged in a minute.
TOP_BENCH ?= tb/medll_tb.sv
NETLIST_BENCH_RUNS := bist malformed

define netlist_bench_run
printf '%s\n' $(firstword $(CHECK_RTL)) $(TOP_BENCH) $(NETLIST) $(CHECK_SRAMS) > $(CHECKS)/netlist_bench_$(1).f
$(call simulate,$(CHECKS)/netlist_bench_$(1).f,medll_tb,$(CHECKS)/netlist_bench_$(1).log,+test=$(1) +period_ns=10) \
    || { tail -n 20 $(CHECKS)/netlist_bench_$(1).log; exit 1; }
grep -q 'BENCH PASS' $(CHECKS)/netlist_bench_$(1).log || { grep -m5 -E 'ERROR|FAIL' $(CHECKS)/netlist_bench_$(1).log; exit 1; }
@echo "netlist bench, $(1) run: BENCH PASS"

endef

.PHONY: check-netlist-bench
check-netlist-bench: $(TOP_BENCH) | $(CHECKS)
	@test -s $(NETLIST) || { echo "check-netlist-bench: there is no netlist $(NETLIST)"; exit 1; }
	$(foreach run,$(NETLIST_BENCH_RUNS),$(call netlist_bench_run,$(run)))

# The FIFO alone through resets of either side, with the synchronizers of its reset
# handshake skewed against its pointer bits: the mended FIFO of the patched copy must pass,
# and the frozen one must fail with an old word popped after a later one.
FIFO_RESET_TB = $(PATCHED_SOURCES)/scripts/sim/fifo_reset_tb.sv

.PHONY: check-fifo-reset
check-fifo-reset: $(PATCHED_RTL) | $(CHECKS)
	@test -n "$(PATCHED_SOURCES)" || { echo "check-fifo-reset needs a part with a patched copy (CHIP=medllb or medll6c)"; exit 1; }
	$(call bench,fifo_reset,fifo_reset_tb,,$(PATCHED_SOURCES)/rtl/async_fifo.sv $(FIFO_RESET_TB))
	printf '%s\n' rtl/async_fifo.sv $(FIFO_RESET_TB) > $(CHECKS)/bad_fifo_reset.f
	$(call simulate,$(CHECKS)/bad_fifo_reset.f,fifo_reset_tb,$(CHECKS)/bad_fifo_reset.log,) || true
	@if grep -q 'CHECK PASS' $(CHECKS)/bad_fifo_reset.log; then \
	    echo "$(CHECKS)/bad_fifo_reset.log: the frozen FIFO passed"; exit 1; fi
	@grep -q 'popped after word' $(CHECKS)/bad_fifo_reset.log \
	    || { echo "$(CHECKS)/bad_fifo_reset.log: failed without an old word"; tail -n 5 $(CHECKS)/bad_fifo_reset.log; exit 1; }
	@echo "bad_fifo_reset: rejected as expected ($$(grep -m1 'popped after word' $(CHECKS)/bad_fifo_reset.log))"

# host_rx_ready after each reset's release, in host_clk edges, on the part's RTL: the
# interface's bound of eight must hold, and the FIFO of release 1.5, whose reset handshake
# took two round trips after the release (tests/faults/async_fifo_two_round_trips.patch on
# the patched copy), must fail it.
READY_BOUND ?= 8
SLOW_FIFO = $(CHECKS)/two_round_trips/async_fifo.sv
.PHONY: check-ready-time
check-ready-time: $(CHECK_RTL) scripts/sim/ready_time_tb.sv tests/faults/async_fifo_two_round_trips.patch | $(CHECKS)
	$(call bench,ready_time,ready_time_tb,+bound=$(READY_BOUND),scripts/sim/ready_time_tb.sv $(CHECK_RTL) $(CHECK_SRAMS))
	@test -n "$(PATCHED_SOURCES)" || { echo "check-ready-time needs a part with a patched copy (CHIP=medllb or medll6c)"; exit 1; }
	mkdir -p $(dir $(SLOW_FIFO))
	patch -s -o - $(PATCHED_SOURCES)/rtl/async_fifo.sv tests/faults/async_fifo_two_round_trips.patch > $(SLOW_FIFO)
	$(call bench_rejects,bad_ready_time,ready_time_tb,+bound=$(READY_BOUND),scripts/sim/ready_time_tb.sv $(filter-out %/async_fifo.sv,$(CHECK_RTL)) $(SLOW_FIFO) $(CHECK_SRAMS),host_rx_ready rose)

.PHONY: check-ref-lanes check-ref-lanes-bad
check-ref-lanes: $(CHECK_RTL) | $(CHECKS)
	$(foreach run,$(REF_LANE_RUNS),$(call ref_lanes_run,$(run)))

check-ref-lanes-bad: | $(CHECKS)
	$(call bench_rejects,bad_ref_lanes_late,ref_lanes_late_tb,,tb/ref_lanes/ref_lanes_late_tb.sv tb/ref_lanes/ref_lanes_check.sv,reference lanes written apart)
