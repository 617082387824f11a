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
groups. It comes in two parts from the same frozen RTL: `medll` with four
channels (release 1.0) and `medll6` with six (the derivative, new in
release 1.1), so that two chips serve a twelve-satellite receiver. Release
1.2 gives the derivative an IDCODE of its own and puts the channel count
into the `STATUS` packet, as a functional ECO on its routed layout
(`medll6_eco1`). Release 1.3 lays the six-channel part out again as
revision B (`medll6b`), with timing margin against both copies of the
standard-cell Liberty, a wire model that tracks sign-off, and spare cells.

![routed layout of revision B](doc/images/medll6b_routed.png)

The picture is revision B of the six-channel part (2,700 um die, 1,937 um
core, release 1.1's pad ring), with the top metals and the supply wiring
hidden: the reference SRAMs along the north edge, the fit engine in a block
below them with the packet parser and builder east of it, the dump,
reference and state SRAMs in the middle row, the six channels in the south
and the outbound FIFO in the east (`make routed-picture CHIP=medll6b`).
`doc/images/medll6b_placed_units.png` shows its placed cells by unit,
`doc/images/medll6_routed.png` and `doc/images/medll6_placed_units.png`
release 1.1's layout, which release 1.2 keeps, and `doc/images/routed.png`
release 1.0's.

## Revision B1 (release 1.4, not released)

Revision B1 (`medll6b1`) gives the memory BIST a second, checkerboard
background, as a metal-only change of revision B's routed chip from its
spare cells. With the solid background alone a bridge between two
neighbouring bits of a word is never sensitized; on revision B's sources the
bench's BIST test with a bridge between bits 16 and 17 in one memory of
each kind reads four passes and fails
(`runs/medll6b1_bridge_revision_b.txt`, `make CHIP=medll6b1
bridge-revision-b`). On B1 each bridge reads as its memory and word. A run
applies the six March C- elements twice and takes 20,540 core cycles; the
IDCODE's version is 3 (0x34D16001). The plan is `doc/plan.rst`, "Revision
B1: checkerboard background in the memory BIST", and the record
`runs/medll6b1.rst`.

Release 1.4 is **not signed off**. What stands at commit `07c2d71`
(the later commits change documents only):

- the RTL and bench patches, the SRAM models that plant the bridges, the
  three faults, and sign-off's lock, design, bench and faults checks of
  `signoff/medll6b1.toml`, which pass on the patched copy (12 runs, bench
  figures unchanged);
- the patch on revision B's routed netlist (`make CHIP=medll6b1
  eco-patch`), 82 spare cells and 475 moved pins, simulated register by
  register against a synthesis of the patched copy; sign-off's `equiv` and
  `rtl` passed on an earlier trial layout;
- the metal-only routing stage (`make CHIP=medll6b1 route`), which holds
  every other net and Via3 and above. On the latest trial layout (attempt
  12 of `runs/medll6b1.rst`, made by these scripts) sign-off's `frozen`,
  `electrical`, `routing` and `slack` pass (setup +0.406 ns, hold +0.050
  ns), while `antenna` fails on one net (ratio 205.8 against 200).

Open for release 1.4: that antenna net, then the clean rebuild with its
whole sign-off run, every own check
on that layout, the views, the hand-off reports with both Liberty copies,
the spare lists, the release run and the rebuild of releases 1.0 to 1.3 at
the release commit. Known weaknesses so far: sign-off's bench and gate
simulations of revision B1 run the project's SRAM models (the kit macros'
function and a planted bridge) instead of the kit's; the bench bridges bits
16 and 17 only; the patch keeps the output memory's compare bits 23 and 25
where the trial routes found no room; and the spare flop is a new sink on
one clock leaf. Releases 1.0 to 1.3 below are unchanged, and were rebuilt
by make at `405fdac` to their checksums (`runs/medll6b1.rst`).

## Release 1.3

This is release 1.3. All four builds are **signed off**: for each, the
whole sign-off of a clean build ends `SIGNOFF PASS`, and every own check
passes on the same layout. Releases 1.0, 1.1 and 1.2 stay as they were
released; release 1.3 adds revision B of the six-channel part (`medll6b`),
a new layout of release 1.2's sources (`doc/plan.rst`, "Revision B of the
six-channel part"; `runs/medll6b.rst`).

Why: releases 1.1 and 1.2 pass sign-off at +0.028 ns of setup and
+0.021 ns of func hold with the platform's copy of the standard-cell
Liberty, while the kit's current copy, which the flow reads, put the same
chip at -0.268 ns of setup. The flow could not see it, because the
platform's wire model priced Metal1 at almost nothing, and the fit engine's
worst paths crossed a band 1,900 um wide. No release had spare cells.

What changed, each in `doc/plan.rst` and `runs/medll6b.rst`:

- sources: release 1.2's patched sources and one more patch
  (`revision/medll6b/rtl.patch`) that sets the IDCODE's version field to 2,
  0x24D16001, since a new layout re-stitches the scan chains and a tester
  must know which pattern set it holds. `STATUS` byte 9 stays 6. The bench
  changes go as `revision/medll6b/tb.patch` onto the same copy;
- wire model: every routing layer's capacitance and resistance fitted to
  sign-off's extraction of release 1.1's routed chip, which make rebuilds
  (`make CHIP=medll6 wire-model`, `runs/wire_fit.txt`, `flow/wire_model.tcl`);
- timing session: the flow gives each corner's SPEF to every scene of that
  corner (`flow/session.tcl`), so that its repairs see sign-off's figures;
  `make session-check CHIP=medll6b` holds every mode's worst setup and hold
  path at each corner to within 20 ps of sign-off's;
- floorplan: the same outline, pad ring and pin order as release 1.1; the
  middle row of SRAMs 260 um lower, the fit engine in a block 1,150 um wide
  and 640 um tall, and the packet parser and builder east of it;
- spare cells: 748 in 68 clusters on a grid of 193.7 um by 193.5 um, 0.93%
  of the routed chip's standard cells (1.00% of those placed when the spare
  stage ran), inputs tied low, kept from optimization
  (`flow/spares.tcl`); `make spare-list CHIP=medll6b` writes
  `runs/medll6b_spares.csv`;
- `constraints/board.tcl` no longer sources the sign-off command's SDC
  helper. Releases 1.0, 1.1 and 1.2 were rebuilt by make after that change
  with their routed databases' checksums unchanged (`82b3194d...`,
  `5121ef75...`, `8f9ce467...`).

    make signoff CHIP=medll6b

builds revision B from its patched sources to a filled GDS, builds the
views and runs the whole sign-off of `signoff/medll6b.toml` and the own
checks. `make signoff`, `make signoff CHIP=medll6` and
`make signoff CHIP=medll6_eco1` still build and sign off releases 1.0, 1.1
and 1.2.

What was run, each in a clean checkout with eight threads, on layouts built
in empty build folders:

- release 1.3 (`medll6b`): `make signoff CHIP=medll6b SIGNOFF_FLAGS=--record`
  at commit `3019b76` built the layout from an empty build folder (routed
  database `b24b3795...`; sign-off's rebuilt check held its views equal to
  those committed from the build at `fb69d5f`, from which the pictures were
  also drawn): `SIGNOFF PASS`, 31 checks passed, both margin goals among
  them (record, frozen and levels not applicable), and every own check
  passed on the same layout. The release run, `signoff run
  signoff/medll6b.toml --release` at commit `2fe89b8`: `SIGNOFF PASS`, 32
  checks passed, lock and record included
  (`runs/medll6b_signoff_excerpt.txt`). The hand-off reports, `make reports
  CHIP=medll6b` and `make reports CHIP=medll6b REPORT_LIBERTY=kit` in the
  same checkout at commits `3019b76`, `2fe89b8` and `2d45da3`, which their
  headers name (`runs/medll6b_handoff_timing.rst`,
  `runs/medll6b_handoff_timing_kit.rst`);
- releases 1.0, 1.1 and 1.2: `make route`, `make CHIP=medll6 route` and
  `make CHIP=medll6_eco1 route` at commits `a514fb8` and `fb69d5f` rebuilt
  their routed databases with the released checksums (`82b3194d...`,
  `5121ef75...`, `8f9ce467...`). No commit after `fb69d5f` changes a
  stage's inputs of any part. Their sign-off figures stand as released,
  from the runs named below.

| target | specification | `medll` (1.0) | `medll6` (1.1) | `medll6_eco1` (1.2) | `medll6b` (1.3) | run |
|---|---|---|---|---|---|---|
| IDCODE | a part number of its own | 0x14D11001 | 0x14D11001 | 0x14D16001 | 0x24D16001 (version 2) | sign-off bench, BIST run; `make check-bist-netlist` |
| `STATUS` byte 9 | the channel count (0 in release 1.0) | 0 | 0 | 6 in every `STATUS` | 6 in every `STATUS` | sign-off bench |
| ECO size | goals: at most 15 cells added, none removed or moved, at most 55 nets rerouted | | | 15 added, 0 removed, 0 moved, 45 nets rerouted; `frozen` passes | a new layout | sign-off frozen, goals |
| core clock | 100 MHz, slow corner, 3% uncertainty, 5% OCV | setup +0.381 ns (a `scan_out` port path in func mode), +0.574 ns between registers | setup +0.028 ns (between registers, into the fit engine's multiplier), +0.302 ns at the `scan_out` ports | setup +0.028 ns, on release 1.1's worst path into the fit engine's multiplier | setup +0.402 ns (a `scan_out` port path in func mode), +1.097 ns between registers, +1.239 ns into the multiplier | sign-off |
| hold | 50 ps, slow and fast, every mode | +0.068 ns (func), +0.053 ns (shift and capture, a sample input) | +0.021 ns (func, fast, a packet parser register into `u_ref_mem2`'s data input), +0.104 ns (shift and capture) | +0.021 ns (func, fast), +0.104 ns (shift and capture), as release 1.1 | +0.050 ns (func, fast, a packet builder register into `u_out_mem`'s data input), +0.109 ns (shift and capture) | sign-off |
| shift and capture | 50 MHz test clock, four staggered groups | setup +2.682 ns (recovery from `rst_n`) | setup +2.580 ns | setup +2.580 ns | setup +1.628 ns (recovery from `rst_n`) | sign-off |
| `scan_en` | two `test_clk` periods by the scan protocol | setup +25.27 ns, hold +18.44 ns over 8,792 endpoints (capture mode) | setup +24.34 ns, hold +18.17 ns over 11,122 endpoints | setup +24.34 ns, hold +18.17 ns over 11,122 endpoints | setup +23.36 ns, hold +18.74 ns over 11,122 endpoints | `make reports` |
| fit cycles | at most 5,000 a fit | 4,081 | 4,099 | 4,099 | 4,099 | sign-off bench |
| dump to code-NCO update | at most 32,000 cycles, all channels at once | 16,286 (4 channels) | 24,431 (6 channels) | 24,431 (6 channels) | 24,431 (6 channels) | sign-off bench |
| fits missed | 0 | 0 | 0 | 0 | 0 | sign-off bench |
| cells | at most 1.5 times the planned size (116,000; 135,000) | 58,287 (55,004 without buffers and ties) | 67,475 (63,849 without buffers and ties) | 67,468 (63,874 without buffers and ties), the synthesized netlist of units; 15 more placed than release 1.1 | 67,377 (63,680 without buffers and ties) | sign-off size |
| die | at most 6,786,025 um2; at most 7,290,000 um2 | 6,786,025 um2 (2,605 um) | 7,290,000 um2 (2,700 um) | 7,290,000 um2 (2,700 um) | 7,290,000 um2 (2,700 um) | sign-off goals |
| utilization | 53% at the start | 52.9% | 52.7% | release 1.1's placement | 52.7% | `make floorplan-check` |
| clock insertion, skew | 3.5 ns from the pad, 0.6 ns | 2.995 ns, 0.595 ns | 3.127 ns, 0.519 ns | 3.127 ns, 0.519 ns | 3.210 ns, 0.498 ns | `make clock-report` |
| SRAM clock lead | 0.2 to 0.3 ns | 0.233 to 0.293 ns, 8 of 8 | 0.247 to 0.272 ns, 8 of 8 | 0.247 to 0.272 ns, 8 of 8 | 0.223 to 0.272 ns, 8 of 8 | `make clock-report` |
| clock slew at registers | 150 ps at the typical corner | 105.2 ps | 66.6 ps | 66.6 ps | 112.8 ps | sign-off |
| hold buffers | under 8% of cell area | 1.25% (0.68% into SRAM pins) | 0.88% (0.46% into SRAM pins) | 0.88% (0.46% into SRAM pins) | 1.01% (0.40% into SRAM pins) | `make hold-area` |
| shift-mode hold by group | met in every group, slow and fast | +0.303 ns slow, +0.091 ns fast (host group) | +0.301 ns slow (group 0), +0.089 ns fast (sample group) | +0.301 ns slow (group 0), +0.089 ns fast (sample group) | +0.311 ns slow (group 0), +0.094 ns fast (host group) | `make shift-hold` |
| static IR drop, func | 1.6% at the bench's peak workload | 0.185% (2.22 mV on VSS at 49.03 mW) | 0.256% (3.08 mV on VDD at 62.64 mW) | 0.256% (3.07 mV on VDD at 62.64 mW) | 0.245% (2.94 mV on VDD at 61.96 mW) | sign-off |
| static IR drop, shift | 2% in every phase | 0.206% typical, 0.209% slow | 0.348% typical, 0.350% slow (phase 2, VDD) | 0.348% typical, 0.350% slow (phase 2, VDD) | 0.351% typical, 0.356% slow (phase 2, VDD) | `make shift-ir` |
| scan | eight chains balanced within 1% | 8 x 1,096 flops | 6 x 1,386 and 2 x 1,387 flops | the same chains, two scan inputs behind a buffer | 6 x 1,386 and 2 x 1,387 flops, a pattern load of 5,548 `test_clk` cycles; the 68 spare flops on no chain | `make check-scan-shift`, `make floorplan-check` |
| BIST | passes on the final netlist, fails on a stuck bit | passes; fails as required | passes; fails as required | passes (IDCODE 0x14D16001); fails as required | passes (IDCODE 0x24D16001); fails as required | `make check-bist-netlist`; sign-off faults |
| four-state | no control output unknown after reset | passes | passes | passes | passes | `make check-four-state` |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.1%, 95.5%; 96.7% (29 of 30), 90.0% (18 of 20) | 98.2%, 95.9%; 96.7% (29 of 30), 85.0% (17 of 20) | 98.2%, 95.9%; 96.7% (29 of 30), 85.0% (17 of 20) | 98.2%, 95.9%; 96.7% (29 of 30), 85.0% (17 of 20) | sign-off |
| setup, every mode, slow corner | revision B: at least +0.20 ns | +0.381 ns | +0.028 ns | +0.028 ns | +0.402 ns | sign-off goals |
| hold, every mode, slow and fast | revision B: at least +0.040 ns | +0.053 ns | +0.021 ns | +0.021 ns | +0.050 ns | sign-off goals |
| the same chip with the kit's Liberty | revision B: setup and hold met in every mode, slow and fast | not measured | setup -0.268 ns (func, slow; `runs/derivative.rst`) | not measured | setup +0.327 ns and hold +0.029 ns (func), +1.573 ns and +0.095 ns (shift and capture): met | `make reports REPORT_LIBERTY=kit` |
| core clock skew, insertion | revision B: at most 0.55 ns, 3.5 ns | 0.595 ns, 2.995 ns | 0.519 ns, 3.127 ns | 0.519 ns, 3.127 ns | 0.498 ns, 3.210 ns | `make clock-report` |
| spare cells | revision B: about 1% of the standard cells, grid pitch at most 200 um | none | none | none | 748 in 68 clusters, 0.93% of 80,498; pitch 193.9 um by 196.6 um as placed | `make spare-list` |
| global-route setup against sign-off | revision B: within 0.10 ns | not measured | +0.283 ns against +0.028 ns (sign-off's Liberty, the platform's wire model; `runs/derivative.rst`) | not measured | +0.380 ns against +0.402 ns, same endpoint | `runs/medll6b.rst`, stage table |

The figures of release 1.3 come from its whole run at `3019b76` and the own
checks of that run, the kit's Liberty and `scan_en` rows from the hand-off
reports; `runs/medll6b.rst` gives each with its path. The figures of
releases 1.0 and 1.1 are those of their whole runs at `7040023` and their
own checks, which equal the releases' own, and those of release 1.2 come
from its whole run at `63ca08f` and its own checks at `b5a5c87`. The bench
figures come from sign-off's bench on the patched copies with all six
channels tracking and dumping on the same sample. Sign-off's clocks check
reports a skew of its own (0.639 ns for `medll`, 0.624 ns for `medll6` and
`medll6_eco1`, 0.616 ns for `medll6b`, over its own set of clock pins)
and holds no limit on it. The specification's 0.6 ns and the revision's 0.55 ns are held by `make
clock-report`, which measures every `clk` register and SRAM clock pin at
the midpoint of its early and late latency.

## Releases 1.0 to 1.2

The RTL is frozen at commit `8cb1477`
(`doc/plan.rst`, "RTL freeze and outline") and is now one of the locked
files, so the lock check fails on any edit of `rtl/`. The derivative sets
`NUM_CHANNELS` to 6 from the build, and release 1.2's change is a patch
that make applies to a copy.

Both earlier parts shared the IDCODE 0x14D11001, so a test program or a
board's JTAG chain could not tell which part it held, and a host could tell
them apart only by configuring channel 4 or 5 and reading the malformed
count. Release 1.2 gives the six-channel part the IDCODE 0x14D16001 (part
number 0x4D16) and sends the channel count, 6, in byte 9 of `STATUS`, where
release 1.0 sends 0 (`doc/interface.rst`, `doc/integration.rst`, "Telling
the parts apart"). It is built as a functional ECO on release 1.1's routed
database: the patch in `eco/medll6_eco1/` goes onto a copy of the sources,
and the ECO stage corrects the inputs of the five registers whose next state
changes with 15 new cells, leaving every existing cell in place and routing
again only the nets whose pins changed (`doc/plan.rst`, "Functional ECO 1 of
the derivative"; `runs/medll6_eco1.rst`).

    make signoff CHIP=medll6_eco1

rebuilds release 1.1's routed database by its own rules, synthesizes the
patched copy, runs the ECO stage on that database, fills and streams the
GDS, builds the views and runs the whole sign-off of
`signoff/medll6_eco1.toml` and the own checks. `make signoff` and
`make signoff CHIP=medll6` still build and sign off releases 1.0 and 1.1.

What was run, each in a clean checkout with eight threads, on layouts built
in empty build folders:

- release 1.2 (`medll6_eco1`): `make CHIP=medll6_eco1` at commit `c8f8e92`
  rebuilt the derivative's routed database with release 1.1's checksum
  (`5121ef75...`) and ran the ECO stage on it. The whole sign-off,
  `make signoff CHIP=medll6_eco1 SIGNOFF_FLAGS=--record` at commit
  `63ca08f`: `SIGNOFF PASS`, 32 checks passed (record not applicable in a
  recording run), `frozen` and the ECO's goals among them. The own checks
  that end that target stopped on a fault of the make rules (the clock
  report's bad input had not been copied from the derivative), which
  `b5a5c87` mended; `make own-checks CHIP=medll6_eco1` at `b5a5c87` then
  passed on the same layout, and `make check-netlist-bench` passed on its
  netlist. The release run, `signoff run signoff/medll6_eco1.toml
  --release` at commit `5f4c2be`: `SIGNOFF PASS`, 33 checks passed, lock and record included
  (`runs/medll6_eco1_signoff_excerpt.txt`). The hand-off reports,
  `make reports CHIP=medll6_eco1` at commits `5f4c2be` and `b5a5c87`
  (`runs/medll6_eco1_handoff_timing.rst`);
- release 1.1 (`medll6`): `make CHIP=medll6 route` at commit `7040023`
  rebuilt the routed database with the checksum of release 1.1's hand-off
  report, and its routed DEF equals release 1.1's once the header is set
  aside. `make signoff CHIP=medll6` at `7040023`: `SIGNOFF PASS`, 32 checks
  with the lock (now covering `rtl/`) and the record; the own checks passed
  with release 1.1's figures. `make reports CHIP=medll6` at `7040023` wrote
  `runs/medll6_handoff_timing.rst`;
- release 1.0 (`medll`): `make signoff` at commit `7040023` on the layout
  rebuilt from `1d8c788` (checksum `82b3194d...`): `SIGNOFF PASS`, 32
  checks with the lock and the record; the own checks passed with release
  1.0's figures. `make reports` at `7040023` wrote
  `runs/handoff_timing.rst`.

No commit after `7040023` changes a stage's inputs of releases 1.0 and 1.1,
and none after `c8f8e92` those of the ECO stage.

`runs/medll6_eco1.rst` records the ECO (patch, trials, cells, nets and
timing), `runs/derivative.rst` the runs that decided the derivative's
layout, and `runs/runs.rst` lists every run that decided something.

## Closed and open

Closed: the specification (`doc/plan.rst`, with the sections on the
derivative, on functional ECO 1, on revision B and on revision B1, and
`doc/interface.rst`), the review table (`doc/design_review.rst`, cases 1
to 96), the integration
notes (`doc/integration.rst`), the reference models, the frozen RTL, the
top-level testbench with twelve runs at four and six channels, the
constraints of the three modes, the flow from synthesis to a filled GDS
with its ECO stage for both outlines, the functional ECO of release 1.2,
revision B of release 1.3 with its patches, wire model, timing session,
floorplan, spare cells and sign-off configuration, its two margin goals
(met, no attempt listed), the hand-off views and reports of all four
builds, and the own checks. `constraints/board.tcl` no longer sources the
sign-off command's SDC helper, and releases 1.0 to 1.2 were rebuilt to
their checksums. `signoff/pending` is empty.

Open: nothing of the specification or of revision B's targets for
releases 1.0 to 1.3. Revision B1 (release 1.4) is open as its section above
says.

Known weaknesses, which no check fails on:
- the ECO's synthesized netlist, which sign-off's equiv proves the routed
  netlist against, takes the TAP controller and the packet builder from a
  synthesis of the patched copy and every other unit from a synthesis of
  the derivative's own sources. A whole synthesis of the patched copy draws
  every unit anew, and equiv left 42 of the fit engine's accumulator bits
  undecided against it (`runs/medll6_eco1.rst`). Sign-off's rtl check
  proves the routed netlist against the patched RTL directly;
- the ECO's two netlist faults are judged by the own short form of the
  bench on the netlist (its BIST and malformed-packet runs), because
  sign-off's gatesim runs every run from four starts whatever item a fault
  names, which took hours a fault;
- releases 1.1 and 1.2 keep their layout and its session: the ECO stage's
  own timing session, with both corners loaded, reads -0.263 ns of func hold
  at a data input of `u_ref_mem4` where sign-off reads +0.021 ns, because
  each SPEF reached only the scene named after its corner. Revision B's
  stages give it to every scene (`flow/session.tcl`); the released parts'
  stages are unchanged, so that they rebuild to their checksums;
- releases 1.1 and 1.2 have +0.028 ns of setup and +0.021 ns of hold (func,
  fast corner) with sign-off's Liberty and -0.268 ns of setup with the kit's;
  revision B is the part with margin;
- revision B's hold margin is thin: +0.050 ns with sign-off's Liberty
  against its goal of +0.040 ns, and +0.029 ns with the kit's, both into
  SRAM data inputs from the packet builder;
- revision B's wire model is one value a layer, fitted to release 1.1's
  extraction: the fast scenes get the slow corner's wires, as they got the
  platform's before; crowded wires extract up to twice a lone wire's
  capacitance, so single nets stray (on nets over 200 um, 65% within 15%);
  the global route read 0.19 ns less than sign-off at the scorer's endpoint,
  which the lead and skew rounds after it partly explain, not separated
  (`runs/medll6b.rst`, "Wire model" and "Trials and the release layout");
- `make session-check` compares the worst path of each mode and corner; on
  the top 100 endpoints the session agreed within 18 ps on release 1.1's
  layout, a study that is not part of the check;
- revision B's spare flop is held in reset with its clock tied low, so a
  change that uses it must connect its clock and reset as well, and a
  change that puts it on a scan chain needs a new IDCODE version; the spare
  share is 0.93% of the routed chip's cells;
- revision B's clock slew at registers rose to 112.8 ps (limit 150 ps),
  against 66.6 ps in release 1.1, at `u_state_mem`'s read register; not
  traced;
- sign-off's rtl check of revision B rests 220 of its 34,834 compare points
  on 20,000 random cycles rather than a proof, as it notes;
- feeding the SRAM clocks from early branches of the tree was built and
  measured, and left: on this tree a join from an earlier net reached an
  SRAM no earlier than the leaves, and the skew came out at 0.763 ns. The
  derivative's skew margin (0.081 ns) comes instead from stitching each
  SRAM's read registers onto its clock gate's group. Release 1.0 keeps its
  5 ps of skew margin, set by `u_ref_mem4`'s late SRAM clock branch;
- the derivative's unit regions cost 6.5% of wire length at global route
  (`runs/derivative.rst`); they gain 0.74 ns of setup there. The flow's
  setup figure at global route was 0.87 ns above sign-off's on the same
  endpoint, mostly Metal1 capacitance that the platform's RC settings leave
  out; the corrected figure tracks sign-off within 0.05 ns
  (`runs/derivative.rst`, "Setup from global route to sign-off");
- mutants that survive: in release 1.0, two that cannot be seen at the pins
  and one that shows only with a faulty SRAM (rows 24 to 26); the
  derivative's draw, which releases 1.2 and 1.3 share, has the same three
  and mutant 94, which is equivalent in every reachable state (row 47);
- the bench's fixed waits in `reset_host` and `reconfigure` have little
  room at six channels (the six-channel `reset_host` run meets its count
  of fits partly with fits from before the reset), and the runs that
  compare a flip, a refused load and a near tie with the model use
  channels 0 to 2 only. No bench run makes every fit of a round full
  length (the whole table and every channel past its initial state), the
  case that the plan's bound of about 26,457 cycles for six channels
  covers;
- the fit engine is 29.7k cells against its 12.5k budget, and a fit takes
  4,389 cycles at W = 256 against the 4,000 target (within the 5,000
  limit) (`runs/first_synthesis.rst`);
- sign-off times with the platform's copy of the standard-cell Liberty, and
  the flow with the kit's newer one. `make reports REPORT_LIBERTY=kit` times
  the layout with the kit's; it was run for revision B and, in the study of
  `runs/derivative.rst`, for release 1.1, not for release 1.0;
- the shift drop is static; the peak current of one shift edge is not
  measured;
- CI's equivalence proof covers the globally placed netlist of release 1.0;
  the routed netlists are proved by sign-off's equiv and rtl checks.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the models' unit tests, checks the committed bench cases against
their generator, and checks the generated design files of the derivative,
release 1.2 and revisions B and B1 against their generator, applying the
patches of releases 1.2, 1.3 and 1.4 to copies. Then six jobs run side by
side:
sign-off's lock, design, bench, coverage and mutants checks of release
1.0; release 1.0's flow through placement with its checks (unconstrained
endpoints, unmatched constraints, legal macros, connected supplies), the
proof that the globally placed netlist equals the RTL, the floorplan, unit
and scan rule check, sign-off's early run on the placed design, the own
BIST, four-state and scan shift simulations with their bad inputs, and the
reference lane assertion with its bad input; the derivative's lock, design
and bench checks and sign-off's early run on its synthesized netlist;
the lock, design and bench checks of releases 1.2 and 1.3 on their patched
copies; and revision B1's lock, design and bench checks with the bridge run
on revision B, which must fail there and leave its record unchanged. With
revision B1's checks it passed with an empty `HOME` in a clean clone of
`40c5159` in 12 minutes 30 seconds with nothing else running but the end of
one partial sign-off run, and of `9bfaab9` in 18 minutes beside two sign-off
runs of twelve threads in all.
Without them it passed in clean clones of commit `2d45da3` in 13 minutes
with nothing else running, and of `2afa387` in 15 minutes with one layout
build of eight threads beside it. Before the jobs ran side by side it took
16 minutes alone at `d1e8eaa`, when it held neither release 1.2's nor 1.3's
checks. No run of the current `make ci` on an idle machine has been timed.

`CHIP` selects the build: `medll` (the default, release 1.0), `medll6`
(the derivative, release 1.1), `medll6_eco1` (the derivative with
functional ECO 1, release 1.2), `medll6b` (revision B, release 1.3) or
`medll6b1` (revision B1, not released), each building into `build/CHIP`. `make signoff` builds release 1.0 to GDS,
writes the drop analysis' feed points and the views from that layout, runs
the whole sign-off and then the own checks (`make own-checks`); `make
signoff CHIP=medll6`, `CHIP=medll6_eco1` and `CHIP=medll6b` do the same for
the later parts. Release 1.2's build first makes the derivative's routed
database; revision B's own checks add the spare list, the session check and
the floorplan check.

The clean builds of releases 1.1, 1.2 and 1.3 ran on a 15-core machine
with 47 GB, each with eight threads and never alone: one or two other
builds or whole sign-offs of eight threads ran beside each, and a CI run,
the kit-Liberty timing sessions and a stage timing session beside revision
B's one clean build at `3019b76`. The steps took the
following times, the range covering every clean build of that part. Plan
for the longer figure.

| step | `medll` | `medll6` | `medll6_eco1` | `medll6b` |
|---|---|---|---|---|
| synthesis to routed DEF | 14 min | 13 to 26 min | the derivative's, then synthesis of the units and the ECO stage, 2 min | 18 min |
| GDS merge, seal ring and fill | 6 to 7 min | 6 to 12 min | 7 min | 10 min |
| feed points and views | 1 to 5 min | 1 to 3 min | 2 min | 1 min |
| sign-off command (`-j 8`) | 43 to 54 min | 53 to 68 min | 50 min | 62 min |
| own checks | 7 to 11 min | 7 to 8 min | 7 min | 17 min |
| `make signoff` from an empty build folder | 75 to 90 min | 84 to 105 min | 85 to 105 min | 108 min |

The GDS step took 42 minutes before release 1.1, almost all of it in sizing
every device shape of the die for the fill's keep-outs; it now reads only
the shapes near the free area and writes the same fill
(`runs/derivative.rst`, "GDS fill time").

`make views` builds the hand-off views and `make reports` the hand-off
reports, both from the signed-off layout of the part that `CHIP` names.
Other targets: `make synth` (with `NUM_CHANNELS=N` for another channel
count), `make floorplan`, `make place`, `make cts`, `make route` (routing and
the ECO stage), `make gds`, `make clock-report`, `make hold-area`,
`make shift-hold`, `make shift-ir`, `make netlist-checks`,
`make floorplan-check`, `make picture`, `make routed-picture`,
`make units-picture`, `make views-commit`, each with `CHIP=medll6` for the
derivative, `make eco-sources` and `make check-netlist-bench` (the
top-level bench's BIST and malformed-packet runs on a netlist) with
`CHIP=medll6_eco1` for release 1.2, and with `CHIP=medll6b` for revision
B `make patched-sources`, `make spare-list` (the spare list and its
check), `make session-check` (the flow's timing session against sign-off's
figures of the same layout) and `make floorplan-check`. `make CHIP=medll6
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
and the three SDCs are committed under `views/` for release 1.0,
`views/medll6/` for the derivative of release 1.1, `views/medll6_eco1/`
for release 1.2, which replaces it, and `views/medll6b/` for revision B of
release 1.3, a new layout with other pin timing (by `make views-commit`), and
sign-off's rebuilt check holds them equal to a rebuild; the GDS, netlists and
SPEF are built, not committed. `doc/integration.rst` says what each view is
for.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `medll_pkg.sv` holds `NUM_CHANNELS` |
| `designs/` | the derivative's design description and channel package, and the design descriptions of the ECO and of revision B, generated from `design.json` and `rtl/medll_pkg.sv` by `scripts/derive_design.py` |
| `eco/` | the functional ECO of release 1.2 (its RTL and bench patches and its layout stage) and revision B1 (its RTL, bridge and bench patches) |
| `revision/` | revision B of release 1.3: its RTL and bench patches (the IDCODE's version) |
| `tb/` | top-level testbench `medll_tb`; `tb/ref_lanes/` holds the reference lane assertion and its bad-input bench |
| `model/` | bit-exact Python models, case generator and unit tests |
| `tests/cases/` | generated bench inputs and bad inputs for own checks |
| `tests/faults/` | the planted faults that sign-off's faults check applies, and the script that moves a pin of the ECO's netlist |
| `constraints/` | one SDC per mode and their shared parts |
| `flow/` | floorplan, SRAM placement, scan swap and stitching, grid, unit regions, spare cells, placement, clock tree, routing, ECO, GDS, views and picture scripts, revision B's wire model and timing session, the make rules of a functional ECO, of patched sources and of revision B1's patch and metal-only routing stage |
| `scripts/` | own checks and reports: floorplan rules, clock report, hold-cell area, shift-mode hold, shift-mode IR drop, BIST, four-state and scan simulations, spare list, session check, stage timing, wire fit, hand-off timing and exception reports; revision B1's patch, spare assignment, DEF surgery and routing check, the bridge run and the wire length by class |
| `signoff/` | sign-off configuration of each build (`medll`, `medll6`, `medll6_eco1`, `medll6b`, `medll6b1`), locked limits and open items |
| `views/` | committed hand-off views of release 1.0, and of the later parts in `views/medll6/`, `views/medll6_eco1/` and `views/medll6b/` (generated) |
| `doc/` | specification, interface, integration notes, review table, pictures |
| `runs/` | run table, records, sign-off figures (`signoff.csv`), the wire fit, revision B's spare list and revision B1's bridge run on revision B (generated) |
| `tools/` | tool-specific commands, versions and notes |
