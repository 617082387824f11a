# Releases 1.0 to 1.5

The README's account of releases 1.0 to 1.4 as it stood at release 1.4
(commit `9458592`), kept here as their record when release 1.5 replaced the
parts on offer, and release 1.5's as it stood at commit `ad32912`, kept
when release 1.6 laid the parts out again. Its figures come from the runs and commits that it names.
Since release 1.5 the builds `medll6_eco1` (release 1.2) and `medll6b1`
(release 1.4) are not in the Makefile; their commands below run at commit
`2732b2c`. `runs/release_1_5.rst` and the section below give release 1.5, `runs/release_1_6.rst` and the README release 1.6.

## Release 1.5

Release 1.5 as released, from the README at commit `ad32912`. Release 1.6
lays both parts out again with a new FIFO reset, under the same names
`medllb` and `medll6c`; the layouts, views and figures below are those of
`0e8be43` and `728230e`, and the commands of this section rebuild them at
`728230e`. The IDCODEs 0x24D11001 and 0x44D16001 are those of these
layouts.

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

## Release 1.4

Release 1.4 as released. It added revision B1 of the six-channel part
(`medll6b1`): a metal-only change of revision B's routed chip, built from
its spare cells, that gives the memory BIST a second, checkerboard
background. Revision B1 was **signed off**: the release run of
`signoff/medll6b1.toml` on a clean build ended `SIGNOFF PASS`, and every own
check passed on the same layout. Release 1.5's revision C replaces it. Its
build left the Makefile in release 1.5: its scripts and patches stay in the
tree, and the `CHIP=medll6b1` commands of this section run at commit
`2732b2c`.

![the nets that revision B1 changes](../doc/images/medll6b1_changed_nets.png)

The picture shows revision B1's routed chip with every signal net hidden
but the 401 nets whose pins the change adds or moves, drawn with all their
wiring, the held upper layers too (`make eco-picture CHIP=medll6b1`): the
background's tree from the controller to the eight collars, the collars'
compares beside the SRAMs and the odd write data into them.
`doc/images/medll6b1_routed.png` draws the whole routed chip as revision
B's above (`make routed-picture CHIP=medll6b1`); at that scale it cannot be
told apart from revision B's.

Why: each collar wrote and compared every bit of a word with the same
value, so a bridge between two neighbouring bits of one word was never
sensitized. On revision B's sources the bench's BIST test with a wired-AND
between bits 16 and 17 of one word, in one memory of each kind in turn,
reads four passes and fails; on revision B1 each bridge reads as its memory
and word (`runs/medll6b1_bridge_revision_b.txt`, `make CHIP=medll6b1
bridge-revision-b`).

What changed, each in `doc/plan.rst` ("Revision B1: checkerboard
background in the memory BIST") and `runs/medll6b1.rst`:

- sources: `eco/medll6b1/rtl.patch` on revision B's patched copy. One BIST
  run applies the six March C- elements with the solid background and
  again with the checkerboard (bit i of every written and expected word
  inverted for odd i), 20,540 core cycles in all. The IDCODE's version is
  3 (0x34D16001); the status word, the refusal rules, the datapath hold
  and `STATUS` byte 9 stay. `doc/interface.rst` and `doc/integration.rst`
  give the four IDCODEs and the tester's wait (250 us). The bench patches
  (`eco/medll6b1/bridge_tb.patch`, `eco/medll6b1/tb.patch`) add the
  bridged runs, with SRAM models that plant the bridge
  (`scripts/sim/bridge_sram.v`), the new run length, a core reset in the
  checkerboard pass and a second timing phase for the answer after a run;
  `rtl/` and `tb/` equal the lock;
- patch: `scripts/eco_checkerboard.py` (`make CHIP=medll6b1 eco-patch`)
  maps the change onto revision B's routed netlist, 84 spare cells and 475
  moved pins, and simulates every register of the BIST units and the TAP
  against a synthesis of the patched copy before it writes the patch. The
  compares get no new gate: the wrong-parity bits exchange compare pins
  between nodes, and the odd nodes' expected value becomes the read value
  XOR the background;
- spares: `scripts/spare_assign.py` puts each new cell on the nearest free
  spare of its kind; the background flop is a spare scan flop on the
  nearest controller leaf and on its chain (chain 2, 1,388 flops);
  `runs/medll6b1_spare_use.csv` and `runs/medll6b1_spares.csv` (`make
  spare-list CHIP=medll6b1`);
- metal only: `flow/eco_metal.mk` routes the changed nets on Metal1 to
  Metal3 with every other net, and every shape on Via3 and above, held,
  splices them into revision B's DEF and checks the result against it
  (`make CHIP=medll6b1 route`). The GDS keeps revision B's fill above
  Metal3 and on the device layers. Antennas were met by choosing the
  compares' exchanges and, for one bit, a relay of two spares; no diode;
- sign-off: `signoff/medll6b1.toml` includes the locked limits, revision
  B's two margin goals and the frozen check (revision B's base layers,
  ports, pins, pin order, outline and clock tree, the spare flop's clock
  pin its one exception; Via3 and every layer above held), with goals of no
  cell added, removed, resized or moved and at most 441 nets rerouted (the
  401 nets whose pins change, and 10%).

    make signoff CHIP=medll6b1

(at `2732b2c`) builds revision B if it is not built, the patched copy and its synthesis,
the patch, the spare assignment, the metal-only route and the GDS, the
views, and runs the whole sign-off of `signoff/medll6b1.toml` and the own
checks.

What was run, in one clean checkout with eight threads; revision B was
built there from an empty folder at `405fdac` (with six threads, routed
database `b24b3795...`), and revision B1 from an empty folder of its own:

- `make route gds views CHIP=medll6b1 THREADS=8` at `a4bee84`: routed
  database `825d24da...`, whose DEF equals the last trial route's byte for
  byte; its views are committed (`9175b07`);
- the whole run, `make signoff CHIP=medll6b1 THREADS=8
  SIGNOFF_FLAGS=--record` at `9175b07`: `SIGNOFF PASS`, 32 checks passed
  (levels and record not applicable), both margin goals and the five
  frozen goals among them, and every own check passed on the same layout.
  Its mutants check passed with mutant 14 (a run one core cycle shorter)
  among the survivors; the bench now kills it (`ad5e397`, review row 97),
  and the release run judged that bench;
- the release run, `signoff run signoff/medll6b1.toml --release` at
  `d65136d` on the same layout: `SIGNOFF PASS`, 33 checks passed, lock,
  frozen, goals and record included (levels not applicable); mutants 29 of
  30 and 18 of 20, mutant 14 caught
  (`runs/medll6b1_signoff_excerpt.txt`);
- the hand-off reports, `make reports CHIP=medll6b1` and `make reports
  CHIP=medll6b1 REPORT_LIBERTY=kit` at `d65136d`, on the whole run's
  extraction (`runs/medll6b1_handoff_timing.rst`,
  `runs/medll6b1_handoff_timing_kit.rst`);
- the paths through the 84 used spares, `make eco-paths CHIP=medll6b1` at
  `ef72d35` on the whole run's extraction: worst setup +1.183 ns (slow,
  the background into reference memory 3's compare) and worst hold +0.187 ns
  (fast, the dump memory's odd write data into its BIST data pin)
  (`runs/medll6b1.rst`);
- releases 1.0 to 1.3: at `ef72d35`, the last commit that changes a
  file of the flow, `make route` for `medll`,
  `medll6` and `medll6_eco1` in the checkout of their rebuild at `405fdac`,
  and for `medll6b` in this one, found every stage up to date, and the
  routed databases keep their checksums (`82b3194d...`, `5121ef75...`,
  `8f9ce467...`, `b24b3795...`).

| target | specification | `medll6b` (1.3) | `medll6b1` (1.4) | run |
|---|---|---|---|---|
| IDCODE | revision B1: version 3 | 0x24D16001 | 0x34D16001 | sign-off bench; `make check-bist-netlist` |
| a bridge between bits 16 and 17 of a word | revision B1: BIST reports the memory, in one memory of each kind | missed in all four; the bench's test fails | each found, status 0x00018b36, 0x000053d6, 0x000025e6, 0x0000e976 | `make CHIP=medll6b1 bridge-revision-b`; `make check-bist-netlist` (wired-OR bridges) |
| BIST run | revision B1: about 20,500 core cycles | 10,276 cycles | 20,540 cycles | bench on the RTL; `make check-bist-netlist` |
| metal-only change | revision B1: no cell added, removed, resized or moved; base layers and Via3 up unchanged | a new layout | 0, 0, 0, 0; `frozen` passes, 15 of 15 | sign-off frozen, goals |
| nets rerouted | revision B1: at most the changed nets and an allowance (441) | | 401 | sign-off frozen, goals |
| spares | revision B1: new logic from spares only | 748 spares, none used | 84 used (37 buffers, 21 inverters, 19 MUX2, 4 NOR2, one NAND2, one OAI21, one scan flop), 664 free | `make spare-list` |
| core clock | 100 MHz, slow corner, 3% uncertainty, 5% OCV | setup +0.402 ns | setup +0.405 ns (a `scan_out` port path in func mode) | sign-off |
| hold | every mode, slow and fast | +0.050 ns (func, fast, into `u_out_mem`'s data input), +0.109 ns (shift and capture) | +0.050 ns (func, fast, the same path), +0.109 ns (shift and capture) | sign-off |
| shift and capture | 50 MHz test clock, four staggered groups | setup +1.628 ns | setup +1.619 ns (recovery from `rst_n`) | sign-off |
| `scan_en` | two `test_clk` periods by the scan protocol | setup +23.36 ns, hold +18.74 ns over 11,122 endpoints | setup +23.38 ns, hold +18.73 ns over 11,123 endpoints (the new flop's too) | `make reports` |
| margin goals | revision B: setup at least +0.20 ns, hold at least +0.040 ns | +0.402 ns, +0.050 ns | +0.405 ns, +0.050 ns | sign-off goals |
| the same chip with the kit's Liberty | revision B: met in every mode | setup +0.327 ns, hold +0.029 ns (func); +1.573 ns, +0.095 ns (shift and capture) | setup +0.330 ns, hold +0.029 ns (func); +1.564 ns, +0.096 ns (shift and capture) | `make reports REPORT_LIBERTY=kit` |
| fit cycles, dump to update, fits missed | at most 5,000; at most 32,000; 0 | 4,099; 24,431; 0 | 4,099; 24,431; 0 | sign-off bench |
| clock insertion, skew | 3.5 ns, 0.6 ns (revision B: 0.55 ns) | 3.210 ns, 0.498 ns | 3.226 ns, 0.510 ns | `make clock-report` |
| SRAM clock lead | 0.2 to 0.3 ns | 0.223 to 0.272 ns | 0.225 to 0.286 ns, 8 of 8 | `make clock-report` |
| clock slew at registers | 150 ps at the typical corner | 112.8 ps | 114.5 ps, at `u_state_mem`'s read register | sign-off |
| hold buffers | under 8% of cell area | 1.01% (0.40% into SRAM pins) | 1.01% (0.40% into SRAM pins), unchanged | `make hold-area` |
| shift-mode hold by group | met in every group, slow and fast | +0.311 ns slow, +0.094 ns fast | +0.311 ns slow, +0.095 ns fast (group 0) | `make shift-hold` |
| static IR drop, func | 1.6% at the bench's peak workload | 0.245% (2.94 mV on VDD at 61.96 mW) | 0.246% (2.95 mV at 62.01 mW) | sign-off |
| static IR drop, shift | 2% in every phase | 0.351% typical, 0.356% slow | 0.352% typical, 0.357% slow (phase 2, VDD) | `make shift-ir` |
| scan | eight chains within 1%; every chain traced with the new flop | 6 x 1,386 and 2 x 1,387 flops, 5,548 `test_clk` cycles a pattern load | 6 x 1,386, 1,387 and 1,388 flops (0.14%), 5,552 cycles a pattern load | `make check-scan-shift` |
| BIST on the netlist | passes; fails on a stuck bit and on each bridge | passes; fails as required | passes; stuck bits and the four bridges reported | `make check-bist-netlist`; sign-off faults |
| four-state | no control output unknown after reset | passes | passes | `make check-four-state` |
| DRC, LVS, antennas | clean | clean | clean | sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.2%, 95.9%; 96.7%, 85.0% | 98.7%, 96.2%; 96.7% (29 of 30), 90.0% (18 of 20) | sign-off (release run) |
| cells | at most 1.5 times the planned size (135,000) | 67,377 | 67,460 in the patched synthesis (63,726 without buffers and ties); the routed chip keeps revision B's 80,498 standard cells | sign-off size |

The figures of release 1.4 come from the whole run at `9175b07` and its own
checks, the kit's Liberty row from the hand-off reports, and coverage and
mutants from the release run, whose bench is the one released; the release
run's figures equal the whole run's within its record check. The bench
figures come from sign-off's bench on the patched copy.

## Release 1.3

Release 1.3 as released. All four builds are **signed off**: for each, the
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
checks. `make signoff` and `make signoff CHIP=medll6` build and sign off
releases 1.0 and 1.1; `make signoff CHIP=medll6_eco1` did so for release
1.2 up to commit `2732b2c`.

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

(at `2732b2c`, the last commit whose Makefile builds it) rebuilds release 1.1's routed database by its own rules, synthesizes the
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

## Closed and open at release 1.4

Closed: the specification (`doc/plan.rst`, with the sections on the
derivative, on functional ECO 1, on revision B and on revision B1, and
`doc/interface.rst`), the review table (`doc/design_review.rst`, cases 1
to 97), the integration
notes (`doc/integration.rst`), the reference models, the frozen RTL, the
top-level testbench with twelve runs at four and six channels, the
constraints of the three modes, the flow from synthesis to a filled GDS
with its ECO stage for both outlines, the functional ECO of release 1.2,
revision B of release 1.3 with its patches, wire model, timing session,
floorplan, spare cells and sign-off configuration, its two margin goals
(met, no attempt listed), revision B1 of release 1.4 with its patches, its
bridged BIST runs, its patch on the routed netlist, its spare assignment,
its metal-only routing stage and its frozen check and goals (met), the
hand-off views and reports of all five builds, and the own checks.
`constraints/board.tcl` no longer sources the sign-off command's SDC
helper, and releases 1.0 to 1.3 were rebuilt to their checksums.
`signoff/pending` is empty.

Open: nothing of the specification or of the revisions' targets for
releases 1.0 to 1.4.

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
  SRAM data inputs from the packet builder; revision B1 reads the same;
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
- revision B's spare flops are held in reset with their clocks tied low,
  so a change that uses one must connect its clock and reset as well (as
  revision B1 does, with a new IDCODE version for the longer chain); the
  spare share is 0.93% of the routed chip's cells;
- revision B's clock slew at registers rose to 112.8 ps (limit 150 ps),
  against 66.6 ps in release 1.1, at `u_state_mem`'s read register: one
  lead buffer drives eight read registers in two groups 300 um apart
  (`runs/medll6b1.rst`, review row 80). Revision B1 keeps that tree and
  reads 114.5 ps; a next layout would split the lead net;
- revision B1's bench and gate simulations in sign-off run the project's
  SRAM models (the kit macros' function and a planted bridge, named under
  `[[macro]] model`), not the kit's own models; the bench plants wired-ANDs
  between bits 16 and 17 and the netlist check wired-ORs, one memory of
  each kind, and no other bit pair is simulated;
- revision B1's spare flop is a new sink on one clock leaf, the frozen
  check's one exception; its compares keep three bits where the trial
  routes found no room or broke the antenna rule (the output memory's 23
  and 25, reference memory 2's 17), and reference memory 0's bit 6 reaches
  its new compare pins through a relay of two spares
  (`flow/eco_patch.mk`);
- revision B1's spare assignment placed cells by the pins around them but
  left out drivers that the DEF marks as the flow's timing buffers, so four
  write-value copies stand 558 to 1,224 um from the hold buffers that drive
  them and one MUX2 537 um; their long input wires load taps of the SRAMs'
  BIST write data, which pass sign-off's slack and electrical checks. The
  spare use list gives the true distances; mending the anchors moves about
  twenty cells and needs a new route (`runs/medll6b1.rst`, "Spare use");
- revision B1's mutants check drew mutant 14 (a BIST run one core cycle
  shorter), which survived the whole run at `9175b07`; the bench now times
  the answer after a run at a second phase of the TAP clock and kills it
  (review row 97). Its other survivors are those of rows 24, 25 and 47;
- sign-off's rtl check of revision B rests 220 of its 34,834 compare points
  on 20,000 random cycles rather than a proof, as it notes, and that of
  revision B1 223 of 34,837 (the gold generators' chip registers among
  them);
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

## Build times of releases 1.0 to 1.4

The clean builds of releases 1.1 to 1.4 ran on a 15-core machine
with 47 GB, each with eight threads and never alone: one or two other
builds or whole sign-offs of eight threads ran beside each, and a CI run,
the kit-Liberty timing sessions and a stage timing session beside revision
B's one clean build at `3019b76`; a partial sign-off run and the layout
picture's session ran beside revision B1's build, and the hand-off reports
and the release run beside its own checks. The steps took the
following times, the range covering every clean build of that part. Plan
for the longer figure.

| step | `medll` | `medll6` | `medll6_eco1` | `medll6b` | `medll6b1` |
|---|---|---|---|---|---|
| synthesis to routed DEF | 14 min | 13 to 26 min | the derivative's, then synthesis of the units and the ECO stage, 2 min | 18 min | revision B's, then synthesis of the patched copy, the patch, the spares and the metal-only route, 7 min |
| GDS merge, seal ring and fill | 6 to 7 min | 6 to 12 min | 7 min | 10 min | revision B's GDS (10 min), then B1's (8 min) |
| feed points and views | 1 to 5 min | 1 to 3 min | 2 min | 1 min | 1 min |
| sign-off command (`-j 8`) | 43 to 54 min | 53 to 68 min | 50 min | 62 min | 65 min |
| own checks | 7 to 11 min | 7 to 8 min | 7 min | 17 min | 13 min |
| `make signoff` from an empty build folder | 75 to 90 min | 84 to 105 min | 85 to 105 min | 108 min | 103 min with revision B routed (route, GDS and views 25 min, sign-off and own checks 78 min) |

The GDS step took 42 minutes before release 1.1, almost all of it in sizing
every device shape of the die for the fill's keep-outs; it now reads only
the shapes near the free area and writes the same fill
(`runs/derivative.rst`, "GDS fill time").
