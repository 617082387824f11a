# Tarboro-MEDLL

Tarboro-MEDLL is a GPS L1 C/A code-tracking chip that estimates multipath.
Each channel mixes the 2-bit I/Q samples (40.96 MHz) with its carrier
replica and correlates them with its C/A code at nine taps a quarter chip
apart. At every epoch a shared fit engine fits three paths to the nine
complex taps against a table of band-limited reference shapes, and the
direct path's delay closes the channel's code loop. The host configures
channels and loads the table through in-band packets on a nibble-in,
byte-out link, and reads fits and raw taps back. The chip is built in IHP
SG13G2 as one flat level inside a ring of 68 pads, with a 100 MHz core
clock, eight SRAMs, a JTAG TAP with memory BIST, and scan in four staggered
groups.

Two parts are on offer from release 1.5, both laid out again from the frozen
RTL with four faults mended: revision B of the four-channel part (`medllb`,
IDCODE 0x24D11001) and revision C of the six-channel part (`medll6c`,
IDCODE 0x44D16001), so that two six-channel chips serve a twelve-satellite
receiver. They derive from the earlier layouts, which stay in the tree as
released: `medll` (release 1.0, four channels), `medll6` (release 1.1, the
six-channel derivative), `medll6_eco1` (release 1.2, its own IDCODE and the
channel count in `STATUS`, a functional ECO), `medll6b` (release 1.3,
revision B, with timing margin, a wire model that tracks sign-off and spare
cells) and `medll6b1` (release 1.4, revision B1, a metal-only change that
gives the memory BIST a checkerboard background).

![routed layout of revision C](doc/images/medll6c_routed.png)

The picture is revision C of the six-channel part (2,700 um die, 1,937 um
core, release 1.1's pad ring), with the top metals and the supply wiring
hidden: the reference SRAMs along the north edge, the fit engine in a block
below them, the dump, reference and state SRAMs in the middle row, the six
channels in the south and the outbound FIFO in the east (`make
routed-picture CHIP=medll6c`). `doc/images/medllb_routed.png` shows the
four-channel part's revision B in release 1.0's 2,605 um die, and the other
pictures in `doc/images/` the earlier layouts.

## Release 1.5

This is release 1.5. Both parts on offer are **signed off**: for each, the
whole sign-off of its layout ends `SIGNOFF PASS` and every own check passes
on the same layout, and the release run of each (`--release`, nothing
open) ends `SIGNOFF PASS` with 32 checks, lock and record included.

Why: four faults were found in the RTL that every earlier release carries,
each against the specification, the interface or IEEE 1149.1
(`doc/design_review.rst`, rows 98 to 101). A BIST start shifted in before
`tck` stopped started a whole run after every core reset; an epoch that
ended while the dump writer copied the previous dump tore the ring slot; a
4-bit generation that wraps after sixteen configuration writes decided
whether a fit or a stored state belonged to the current configuration; and
a write-side reset of `async_fifo` could pass one old word to the read side
when the pointer bits reached it before the hold flag.

What changed, each in `doc/plan.rst` ("Release 1.5: four faults mended in
both parts") and `runs/release_1_5.rst`:

- sources: `revision/medllb/rtl.patch` on the frozen RTL and
  `revision/medll6c/rtl.patch` after revision B1's patches mend each fault
  at its cause: `bist_controller`'s request synchronizer and acknowledge
  reset high; a channel's epoch end restarts the dump writer's copy from
  tap 0; flags that a configuration write clears replace the generation
  compare in the fit sequencer, fit queue, dump writer and fit engine; and
  no FIFO pointer moves at its own side's reset, a side restarting its
  pointer only while the other side is closed, with a restarted flag that
  keeps every pointer known after power-up. That handshake takes two round
  trips where the frozen one took one, so `host_rx_ready` now rises within
  twelve `host_clk` cycles of a reset's release, not eight
  (`doc/interface.rst`, "Resets at the ports"). The IDCODEs carry versions 2
  (0x24D11001) and 4 (0x44D16001), since each layout stitches its chains
  anew. `rtl/` and `tb/` equal the lock;
- tests: `bist_reset`, `torn_dump` and `generation_wrap` in the top-level
  bench (`revision/*/tb.patch`), each failing on the frozen sources, and
  `make check-fifo-reset`, `async_fifo` alone with its handshake
  synchronizers delayed by 0.1 ns, which the frozen FIFO fails (word 26
  popped after word 33); `make check-ready-time` (`host_rx_ready` after
  each reset's release, which must fail with the old bound of eight);
  sign-off's faults check takes each of the first three mends back and its
  bench run must fail;
- layouts: new runs, not ECOs, since the mends touch every FIFO and four
  units. `medllb` keeps release 1.0's outline, pad ring and settings;
  `medll6c` keeps revision B's outline, floorplan, wire model, timing
  session, spare cells, skew target and margin goals, adds a hold stage on
  extracted wires (`flow/hold_eco.tcl`, 254 buffers) and ends each scan
  chain on a flop of its group clock itself (`SCAN_END_CLOCK=root`), which
  took the func-mode `scan_out` path from +0.145 ns to +0.392 ns. The
  functional ECO stage of release 1.2 and the metal-only stage of release
  1.4 left the build; their scripts stay and run at `2732b2c`.

    make signoff CHIP=medllb
    make signoff CHIP=medll6c

build each part from its patched sources to a filled GDS, build the views
and run the whole sign-off of `signoff/medllb.toml` or
`signoff/medll6c.toml` and the own checks.

What was run, with eight threads each, side by side, on layouts built at
`6c8140a` with every stage from synthesis on (`medll6c` again from its scan
stage at `1638cf2`): routed databases `bc241880...` and `c39e39d9...`, views
committed at `44498eb` and `0e8be43`:

- the whole runs, `make signoff CHIP=medllb THREADS=8 SIGNOFF_FLAGS=--record`
  and the same for `medll6c`, at `0e8be43`: `SIGNOFF PASS`, 31 checks each
  (frozen, levels and record not applicable), both of revision C's margin
  goals among them, and every own check passed on the same layouts
  (`runs/signoff.csv` at `728230e`);
- the release runs, `signoff run signoff/medllb.toml --release` and the
  same for `medll6c`, at `728230e` on the same layouts: `SIGNOFF PASS`, 32
  checks each (frozen and levels not applicable), in 39 and 50 minutes side
  by side (`runs/medllb_signoff_excerpt.txt`,
  `runs/medll6c_signoff_excerpt.txt`);
- the hand-off reports, `make reports` and `make reports
  REPORT_LIBERTY=kit` for both parts, at `728230e`
  (`runs/medllb_handoff_timing.rst`, `runs/medll6c_handoff_timing.rst` and
  their `_kit` copies);
- releases 1.0, 1.1 and 1.3 after the scan stitcher's new setting: `make
  route` for `medll`, `medll6` (eight threads) and `medll6b` (six, as it was
  released) in a new build folder at `f717bfe` rebuilt the routed databases
  with their released checksums (`82b3194d...`, `5121ef75...`,
  `b24b3795...`) in 9, 9 and 11 minutes; no later commit changes a stage's
  inputs;
- CI, `make ci` through `.ci/run` with an empty `HOME` in clean clones:
  passed at `eb8adff`, the last commit before this README's CI lines, in 6
  minutes 37 seconds with nothing else running, and earlier at `607b276`
  (before `make check-ready-time` joined it) and `d57f879`.

| target | specification | `medllb` (revision B, four channels) | `medll6c` (revision C, six channels) | run |
|---|---|---|---|---|
| the four faults | interface, specification, IEEE 1149.1: each mended, with a test that fails before | each test passes; each fails on the frozen sources | each test passes; each fails on the frozen sources | sign-off bench and faults; `make check-fifo-reset` |
| `host_rx_ready` after a reset's release or a late `clk` | interface: within twelve `host_clk` cycles (eight before release 1.5) | 10 edges at worst (6 on the frozen RTL) | 10 edges at worst | `make check-ready-time` |
| IDCODE | a version of its own for each layout | 0x24D11001 | 0x44D16001 | sign-off bench; `make check-bist-netlist` |
| core clock | 100 MHz, slow corner, 3% uncertainty, 5% OCV | setup +0.179 ns (the fit sequencer into the multiplier) | setup +0.392 ns (`scan_out[1]`, func), +0.521 ns between registers | sign-off |
| hold | 50 ps uncertainty, slow and fast, every mode | +0.0185 ns (func, fast, into `u_ref_mem0`'s BIST address), +0.100 ns (shift and capture) | +0.0997 ns (func, fast, into `u_dump_mem`'s BIST address), +0.106 ns (shift and capture) | sign-off |
| margin goals | revision B, kept by C: setup at least +0.20 ns, hold at least +0.040 ns | none | +0.392 ns, +0.0997 ns | sign-off goals |
| the same chip with the kit's Liberty | revision B, kept by C: met in every mode | no target; setup -0.156 ns (the fit sequencer into the multiplier), hold -0.011 ns (func, fast, `u_ref_mem0`'s BIST address); +1.371 ns, +0.086 ns (shift and capture) | setup +0.258 ns, hold +0.094 ns (func); +2.010 ns, +0.095 ns (shift and capture) | `make reports REPORT_LIBERTY=kit` |
| shift and capture | 50 MHz test clock, four staggered groups | setup +1.423 ns | setup +2.068 ns | sign-off |
| `scan_en` | two `test_clk` periods by the scan protocol | setup +24.10 ns, hold +18.13 ns over 8,832 endpoints | setup +25.35 ns, hold +18.48 ns over 11,165 endpoints | `make reports` |
| fit cycles, dump to update, fits missed | at most 5,000; at most 32,000; 0 | 4,081; 16,286; 0 | 4,099; 24,431; 0 | sign-off bench |
| clock insertion, skew | 3.5 ns, 0.6 ns (revision B: 0.55 ns) | 3.071 ns, 0.570 ns | 3.106 ns, 0.533 ns | `make clock-report` |
| SRAM clock lead | 0.2 to 0.3 ns | 0.221 to 0.271 ns, 8 of 8 | 0.215 to 0.295 ns, 8 of 8 | `make clock-report` |
| clock slew at registers | 150 ps at the typical corner | 128.5 ps | 107.7 ps | sign-off |
| hold buffers | under 8% of cell area | 1.10% (0.65% into SRAM pins) | 1.18% (0.56% into SRAM pins) | `make hold-area` |
| shift-mode hold by group | met in every group, slow and fast | +0.301 ns slow, +0.087 ns fast | +0.278 ns slow, +0.096 ns fast | `make shift-hold` |
| static IR drop, func | 1.6% at the bench's peak workload | 0.196% (2.35 mV on VSS at 49.8 mW) | 0.284% (3.41 mV on VDD at 62.5 mW) | sign-off |
| static IR drop, shift | 2% in every phase | 0.312% (phase 1, VSS) | 0.525% typical, 0.518% slow (phase 1, VDD) | `make shift-ir` |
| scan | eight chains balanced within 1% | 8 x 1,101 flops | 3 x 1,391 and 5 x 1,392 flops, the 68 spare flops on none | `make check-scan-shift`, `make floorplan-check` |
| BIST on the netlist | passes; fails on a stuck bit (and, in C, on each bridge) | passes; fails as required | passes; fails as required | `make check-bist-netlist`; sign-off faults |
| four-state | no control output unknown after reset | passes on the routed netlist and the RTL | passes on the routed netlist and the RTL | `make check-four-state` |
| DRC, LVS, antennas | clean | clean | clean | sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.3%, 95.9%; 93.3% (28 of 30), 90.0% (18 of 20) | 98.9%, 96.5%; 93.3% (28 of 30), 90.0% (18 of 20) | sign-off |
| cells | at most 1.5 times the planned size (116,000; 135,000) | 54,958 without buffers and ties | 63,662 without buffers and ties | sign-off size |
| die | at most 6,786,025 um2; at most 7,290,000 um2 | 6,786,025 um2 (2,605 um) | 7,290,000 um2 (2,700 um) | sign-off goals |
| spare cells | revision B, kept by C: about 1%, grid pitch at most 200 um | none | 748 in 68 clusters, 0.93% of 80,781; pitch 193.9 um by 196.6 um | `make spare-list` |

The figures of release 1.5 come from the whole runs at `0e8be43` and their
own checks, the kit's Liberty and `scan_en` rows from the hand-off reports
at `728230e`. The bench figures come from sign-off's bench on the patched
copies with every channel tracking and dumping on the same sample. The
earlier releases' accounts, figures and runs are in
`runs/earlier_releases.md`.

## Closed and open

Closed: the specification (`doc/plan.rst`, with the sections on the
derivative, on functional ECO 1, on revisions B and B1 and on release 1.5,
and `doc/interface.rst`), the review table (`doc/design_review.rst`, cases
1 to 102), the integration notes (`doc/integration.rst`), the reference
models, the frozen RTL, the top-level testbench with twelve runs at four and
six channels, the FIFO reset bench, the constraints of the three modes, the
flow from synthesis to a filled GDS for both outlines with revision C's hold
stage and chain ends, the two parts of release 1.5 with their patches,
tests, sign-off configurations and goals (met), the hand-off views of every
build and the reports of the parts on offer, and the own checks.
`signoff/pending` is empty.

Open: nothing of the specification or of the parts' targets.

Known weaknesses, which no check fails on:
- the FIFO mend's handshake takes two round trips, so `host_rx_ready` rises
  up to 10 `host_clk` edges after a reset's release where the frozen FIFO
  took 6, and the interface's bound grew from eight cycles to twelve; a host
  that waited a fixed eight cycles on an earlier part must wait twelve;
- the FIFO mend rests on the skew between one FIFO's synchronizers staying
  below its handshake's round trip (two synchronizer delays on each side,
  at least 60 ns at the FIFOs' clocks), which the constraints' 10 ns bound
  on each crossing keeps; sign-off's crossing check passes each bit and does
  not judge the recombination (review rows 17 and 101), which the FIFO
  bench covers with delays of 0.1 ns on the handshake and, in runs that are
  not part of the check, up to 8 ns on every synchronizer;
- the mutants checks' new survivors, mutant 10 of both parts (a FIFO echo)
  and mutant 97 of `medll6c` (a register that loses its reset), are
  equivalent at the pins by inspection (review row 102); the others are
  those of rows 24 to 26;
- `medllb`'s hold margin is +0.0185 ns beyond the 50 ps uncertainty, into
  a reference SRAM's BIST address pin at the fast corner. It keeps release
  1.0's targets, which hold no margin goal and no timing with the kit's
  Liberty, and with the kit's Liberty it misses: setup -0.156 ns into the
  fit engine's multiplier and hold -0.011 ns at that SRAM pin (func;
  `runs/medllb_handoff_timing_kit.rst`). Release 1.0 was never timed with
  it. Revision C, which carries revision B's targets, meets both;
- sign-off's rtl check rests 200 of the compare points (of 27,988 in
  `medllb`, 34,963 in `medll6c`) on 20,000 random cycles rather than a
  proof, as it notes;
- revision C's wire model is revision B's, one value a layer fitted to
  release 1.1's extraction, and its session check holds the worst path of
  each mode and corner within 20 ps of sign-off's, not every path;
- revision C's spare flops are held in reset with their clocks tied low, so
  a change that uses one must connect its clock and reset as well;
- sign-off times with the platform's copy of the standard-cell Liberty and
  the flow with the kit's newer one;
- the bench's fixed waits in `reset_host` and `reconfigure` have little room
  at six channels, the runs that compare a flip, a refused load and a near
  tie with the model use channels 0 to 2 only, and no bench run makes every
  fit of a round full length;
- the fit engine is about 29.7k cells against its 12.5k budget, and a fit
  takes 4,389 cycles at W = 256 against the 4,000 target, within the 5,000
  limit (`runs/first_synthesis.rst`);
- the shift drop is static; the peak current of one shift edge is not
  measured;
- CI's equivalence proof covers `medllb`'s globally placed netlist; the
  routed netlists are proved by sign-off's equiv and rtl checks.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the models' unit tests, checks the committed bench cases against
their generator, checks the generated design files of the derivative,
revision B and the two parts on offer against their generator, and applies
the patches of `medllb` and `medll6c` to copies. Then four jobs run side by
side: sign-off's lock, design, bench, coverage and mutants checks of
`medllb`; `medllb`'s flow through placement with its checks (unconstrained
endpoints, unmatched constraints, legal macros, connected supplies), the
proof that the globally placed netlist equals the RTL, the floorplan, unit
and scan rule check, sign-off's early run on the placed design, the own
BIST, four-state and scan shift simulations with their bad inputs, and the
reference lane assertion with its bad input; `medll6c`'s lock, design and
bench checks and sign-off's early run on its synthesized netlist; and the
FIFO reset bench on the mended FIFO, which must pass, and on the frozen
one, which must fail, with the time from a reset's release to
`host_rx_ready`. It passed with an empty `HOME` in a clean clone of
`eb8adff` in 6 minutes 37 seconds with nothing else running; without the
ready-time bench, at `607b276` in 6 minutes 1 second alone and at `d57f879`
in 6 minutes 13 seconds beside the end of a whole sign-off run.

`CHIP` selects the build: `medllb` (revision B of the four-channel part)
and `medll6c` (revision C of the six-channel part), the parts on offer,
and `medll` (the default, release 1.0), `medll6` (the derivative, release
1.1) and `medll6b` (revision B, release 1.3), from which they derive, each
building into `build/CHIP`. `make signoff CHIP=medllb` builds the part to
GDS, writes the drop analysis' feed points and the views from that layout,
runs the whole sign-off and then the own checks (`make own-checks`); the
other builds do the same. Revision B's and C's own checks add the spare
list, the session check and the floorplan check. The builds of release 1.2
(`medll6_eco1`, a functional ECO stage) and release 1.4 (`medll6b1`, a
metal-only stage) left the Makefile in release 1.5; their scripts, patches
and make rules stay in the tree and run at commit `2732b2c`.

Release 1.5's builds ran on a 15-core machine with 47 GB, side by side
with eight threads each, every stage from synthesis on (`make gds`, then
`make signoff`), and took these times:

| step | `medllb` | `medll6c` |
|---|---|---|
| synthesis to routed DEF | 14 min | 16 min (12 min again from the scan stage) |
| GDS merge, seal ring and fill | 4 min | 4 to 5 min |
| feed points and views | under 1 min | under 1 min |
| sign-off command (`-j 8`) | 42 min | 52 min |
| own checks | 4 min | 6 min |

Plan for more on a busier machine. The earlier builds' times are in
`runs/earlier_releases.md`.

`make views` builds the hand-off views and `make reports` the hand-off
reports, both from the signed-off layout of the part that `CHIP` names.
Other targets: `make synth` (with `NUM_CHANNELS=N` for another channel
count), `make floorplan`, `make place`, `make cts`, `make route` (routing and
the ECO stage), `make gds`, `make clock-report`, `make hold-area`,
`make shift-hold`, `make shift-ir`, `make netlist-checks`,
`make floorplan-check`, `make picture`, `make routed-picture`,
`make units-picture`, `make views-commit`, each with `CHIP` for the other
builds, `make check-fifo-reset` (the FIFO reset bench, on the mended and
the frozen FIFO) and `make check-ready-time` with `CHIP=medllb` or
`CHIP=medll6c`, at `2732b2c` `make
eco-sources` and `make check-netlist-bench` (the top-level bench's BIST and
malformed-packet runs on a netlist) with `CHIP=medll6_eco1` for release
1.2, and with `CHIP=medll6b`, `medllb` or `medll6c` `make patched-sources`, `make spare-list` (the spare list and its
check), `make session-check` (the flow's timing session against sign-off's
figures of the same layout) and `make floorplan-check`, and at `2732b2c`
with `CHIP=medll6b1` for revision B1 `make eco-patch` (the patch on revision B's
routed netlist, with its bad input), `make eco-edits` (the spare assignment
and edit list), `make eco-route-check` (the routed chip against revision
B's, with its bad input), `make bridge-revision-b` (the bridged BIST runs on
revisions B and B1), `make spare-list`, `make eco-picture` and `make
eco-paths` (the worst paths through the used spares). `make CHIP=medll6
wire-model` fits revision B's wire model to sign-off's extraction of
release 1.1's layout and writes `flow/wire_model.tcl` and
`runs/wire_fit.txt`. `make reports REPORT_LIBERTY=kit HANDOFF=FOLDER`
times the layout with the kit's Liberty into a folder of its own.

The project needs the installed sign-off command `signoff` (its verdict is
the sign-off), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD and KLayout,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `build/` is made by the flow and never committed.

## Hand-off views

`make views` writes into `build/CHIP/views/`: the final GDS with seal ring
and fill, a LEF abstract, Liberty models at the slow, typical and fast
corners, the netlist with and without supply connections, SPEF at each
extraction corner and the SDC of each mode. The LEF, the three Liberty files
and the three SDCs are committed (by `make views-commit`) under
`views/medllb/` and `views/medll6c/` for the parts on offer, and, as
released, under `views/` for release 1.0, `views/medll6/` for release 1.1,
`views/medll6_eco1/` for release 1.2, `views/medll6b/` for revision B of
release 1.3 and `views/medll6b1/` for revision B1 of release 1.4.
Sign-off's rebuilt check of each build holds its views equal to a rebuild
(for `medll6_eco1` and `medll6b1` at `2732b2c`); the GDS, netlists and SPEF
are built, not committed. `doc/integration.rst` says what each view is
for.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `medll_pkg.sv` holds `NUM_CHANNELS` |
| `designs/` | the derivative's design description and channel package, and the design descriptions of the ECO, of revision B and of the two parts on offer, generated from `design.json` and `rtl/medll_pkg.sv` by `scripts/derive_design.py` |
| `eco/` | the functional ECO of release 1.2 (its RTL and bench patches and its layout stage) and revision B1 (its RTL, bridge and bench patches) |
| `revision/` | the RTL and bench patches of revision B of release 1.3 (the IDCODE's version), and of `medllb` and `medll6c` (the four mends, their tests and the IDCODEs' versions) |
| `tb/` | top-level testbench `medll_tb`; `tb/ref_lanes/` holds the reference lane assertion and its bad-input bench |
| `model/` | bit-exact Python models, case generator and unit tests |
| `tests/cases/` | generated bench inputs and bad inputs for own checks |
| `tests/faults/` | the planted faults that sign-off's faults check applies (among them each of the first three mends of release 1.5 taken back), and the script that moves a pin of the ECO's netlist |
| `constraints/` | one SDC per mode and their shared parts |
| `flow/` | floorplan, SRAM placement, scan swap and stitching, grid, unit regions, spare cells, placement, clock tree, routing, ECO, GDS, views and picture scripts, revision B's wire model and timing session, the make rules of a functional ECO, of patched sources and of revision B1's patch and metal-only routing stage |
| `scripts/` | own checks and reports: floorplan rules, clock report, hold-cell area, shift-mode hold, shift-mode IR drop, BIST, four-state and scan simulations, the FIFO reset bench (`scripts/sim/fifo_reset_tb.sv`, added by the bench patches), spare list, session check, stage timing, wire fit, hand-off timing and exception reports, the fit amplitudes' precision against least squares; revision B1's patch, spare assignment, DEF surgery and routing check, the bridge run and the wire length by class |
| `signoff/` | sign-off configuration of each build (`medllb`, `medll6c`, `medll`, `medll6`, `medll6b`, and `medll6_eco1` and `medll6b1`, which run at `2732b2c`), locked limits and open items |
| `views/` | committed hand-off views of release 1.0, and of the later parts in `views/medll6/`, `views/medll6_eco1/`, `views/medll6b/`, `views/medll6b1/`, `views/medllb/` and `views/medll6c/` (generated) |
| `doc/` | specification, interface, integration notes, review table, pictures |
| `runs/` | run table, records (release 1.5 in `runs/release_1_5.rst`), sign-off figures (`signoff.csv`), the wire fit, the spare lists of revisions B, B1 and C and revision B1's bridge run on revision B (generated) |
| `tools/` | tool-specific commands, versions and notes |
