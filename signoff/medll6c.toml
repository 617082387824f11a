# Tarboro-MEDLL six-channel part, revision C: revision B1's sources with the four mends and
# the IDCODE's version 4, a new layout with revision B's floorplan, and revision B's margin
# goals.
include = ["signoff/medll6.limits.toml", "signoff/medll6c.power.toml"]
design = "designs/medll6c.json"

[vars]
build = "build"

[files]
synth = "$build/medll6c/synth.v"
def = "$build/medll6c/final.def"
gds = "$build/medll6c/final.gds"

# Revision B's margins beyond the specification's, kept by revision C: setup in every
# mode at the slow corner, and hold in every mode at both corners (make reports
# REPORT_LIBERTY=kit).
[[goal]]
figure = "setup_slack_ns"
min = 0.20

[[goal]]
figure = "hold_slack_ns"
min = 0.040

# A whole run on a DEF reads only the cell and macro LEFs, so the pad ring's and
# the bond pads' are named here, after the kit's own technology and cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# the pad ring's Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Generated clocks at the test muxes and group gates carry their master's limits.
# In shift each group gate passes one test_clk edge in four, so its clock has four
# times the period, with test_clk's uncertainty.
[[timing.clock]]
name = ["clk_mux", "clk_group0", "clk_group1", "clk_group2", "clk_group3"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["sample_mux", "sample_group"]
modes = ["func"]
period_ns = 24.414
uncertainty_ns = [0.05, 0.733]

[[timing.clock]]
name = ["host_mux", "host_group"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["test_mux", "test_sample_mux", "test_host_mux"]
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["test_group0", "test_group1", "test_group2", "test_group3", "test_sample_group", "test_host_group"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["test_group0", "test_group1", "test_group2", "test_group3", "test_sample_group", "test_host_group"]
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# The output pads' own Liberty limits (1.2 ns, 0.7 to 2.6 pF) lie below the board's load.
# Their tables reach 15 pF (16 mA), 30 pF (30 mA) and 10 pF (every tri-state and
# bidirectional pad), and the board loads tdo with 9.5 pF and every other output with 10 pF.
[[timing.macro_pin]]
name = ["u_pad_tdo.u_cell/pad", "u_pad_fe_enable.u_cell/pad", "u_pad_host_rx_ready.u_cell/pad",
        "u_pad_host_tx_valid.u_cell/pad", "u_pad_host_tx_data_*.u_cell/pad", "u_pad_scan_out_*.u_cell/pad"]
reason = "an output pad drives the board's load (9.5 pF on tdo, 10 pF elsewhere), beyond its Liberty limits and within its tables"

# Each SRAM runs the project's model of the kit macro's function, in which the bench's BIST
# test plants a bridge between bits 16 and 17 of one word (+bridge_run), with no reference
# inside the design.
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["scripts/sim/bridge_sram.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["scripts/sim/bridge_sram.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["scripts/sim/bridge_sram.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["scripts/sim/bridge_sram.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, and the chains are stitched after a first placement"

[power]
workload = "test=workload"

# The kit's extra rules run on one core and take over an hour on this die, so the
# decks run as at a release. The run prints that it left them out.
[decks]
extra_rules = false

# crossings between the asynchronous domains and from the reset pads
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_shift_phase.*"]
modes = ["func"]
reason = "the scan phase counter is reset straight from the pin and clocked by test_clk; in func mode every group gate is open whatever the phase, so its value reaches no functional register"

[[crossing]]
scheme = "reset"
from = ["rst_n", "sample_rst_n", "host_rst_n", "trst_n"]
modes = ["func"]
reason = "each domain's reset pad, asserted asynchronously and released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds the resets inactive while it shifts and captures"

# Both FIFO pointers reset on the OR of the two sides' resets: only while both sides are in
# reset, when neither reads the other's pointer. The release comes with the first side's
# release, while neither pointer can move, since neither side takes or gives a word before
# its hold falls. Reset-domain crossings are not judged here; make check-fifo-reset and the
# four-state check test the FIFO through such resets.
[[crossing]]
scheme = "other"
from = ["u_core.u_core_reset_sync.stage2_q", "u_core.u_host_reset_sync.stage2_q",
        "u_core.u_sample_port.u_sample_reset_sync.stage2_q"]
to = ["u_core.*.wr_gray", "u_core.*.rd_gray"]
reason = "each FIFO's pointers are reset while both of its sides are in reset, when neither side reads a pointer; released with the first side's release, when no pointer moves"

[[crossing]]
scheme = "reset"
from = ["u_core.u_host_reset_sync.stage2_q", "u_core.u_sample_port.u_sample_reset_sync.stage2_q"]
reason = "a domain's synchronized reset, which also clears the other side of each FIFO that touches it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*.wr_gray", "u_core.*.rd_gray", "u_core.*.wr_hold", "u_core.*.rd_hold",
        "u_core.*.wr_settled"]
reason = "Gray-coded FIFO pointers and the FIFO sides' reset handshake (each side's hold, and the write side's report that it has seen the read side's hold), each bit through a bit_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap_controller.bist_request", "u_core.u_tap_controller.bist_status_acknowledge",
        "u_core.u_bist_controller.start_acknowledge", "u_core.u_bist_controller.tap_status_toggle"]
reason = "BIST request and status toggles between tck and clk, each through a bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.*.storage"]
to = ["u_core.*.rd_data"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_bist_controller.tap_status"]
to = ["u_core.u_tap_controller.status"]
reason = "BIST status, held until the TAP acknowledges it and loaded on the synchronized toggle"

# A scan chain that passes from a core group into the sample or host tree does so
# through a lockup latch, which holds the last bit of the first tree for half a cycle.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock trees on the scan chains, transparent while the launching group's clock is low"

# Views of the signed-off chip, built by make views and copied by make views-commit
[[rebuilt]]
committed = "views/medll6c/medll_chip.lef"
built = "$build/medll6c/views/medll_chip.lef"

[[rebuilt]]
committed = "views/medll6c/medll_chip_slow_1p08V_125C.lib"
built = "$build/medll6c/views/medll_chip_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/medll6c/medll_chip_typ_1p20V_25C.lib"
built = "$build/medll6c/views/medll_chip_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/medll6c/medll_chip_fast_1p32V_m40C.lib"
built = "$build/medll6c/views/medll_chip_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/medll6c/medll_chip_func.sdc"
built = "$build/medll6c/views/medll_chip_func.sdc"

[[rebuilt]]
committed = "views/medll6c/medll_chip_shift.sdc"
built = "$build/medll6c/views/medll_chip_shift.sdc"

[[rebuilt]]
committed = "views/medll6c/medll_chip_capture.sdc"
built = "$build/medll6c/views/medll_chip_capture.sdc"

# A stuck bit in the state memory of the patched copy, which the bench must see through BIST
[[fault]]
patch = "tests/faults/medll6c_state_mem_stuck_bit.patch"
fails = "bench:run/test=bist,bridge_run=4"

# The output memory's collar gives its odd bits the solid background again, so a bridge
# between bits 16 and 17 of that memory goes unseen
[[fault]]
patch = "tests/faults/medll6c_odd_solid.patch"
fails = "bench:run/test=bist,bridge_run=4"

# Revision C's version field lost, so the part captures revision B1's IDCODE
[[fault]]
patch = "tests/faults/medll6c_idcode_version.patch"
fails = "bench:run/test=bist,bridge_run=4"

# Each mend taken back in turn, which the bench run holding its test must catch: the
# start acknowledge resetting low (bist_reset in reset_core), the dump writer's copy not
# restarted at an epoch end (torn_dump in sample_gap), and a queued fit started whatever
# configuration writes came after its dump (generation_wrap in reconfigure)
[[fault]]
patch = "tests/faults/medll6c_bist_restart.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/medll6c_torn_dump.patch"
fails = "bench:run/test=sample_gap"

[[fault]]
patch = "tests/faults/medll6c_generation_wrap.patch"
fails = "bench:run/test=reconfigure"
