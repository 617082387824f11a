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

## Release 1.2

This is release 1.2. All three builds are **signed off**: for each, the
whole sign-off of a clean build ends `SIGNOFF PASS`, and every own check
passes on the same layout. The RTL is frozen at commit `8cb1477`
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

| target | specification | `medll` (1.0) | `medll6` (1.1) | `medll6_eco1` (1.2) | run |
|---|---|---|---|---|---|
| IDCODE | a part number of its own | 0x14D11001 | 0x14D11001 | 0x14D16001 | sign-off bench, BIST run; `make check-bist-netlist` |
| `STATUS` byte 9 | the channel count (0 in release 1.0) | 0 | 0 | 6 in every `STATUS` | sign-off bench |
| ECO size | goals: at most 15 cells added, none removed or moved, at most 55 nets rerouted | | | 15 added, 0 removed, 0 moved, 45 nets rerouted; `frozen` passes | sign-off frozen, goals |
| core clock | 100 MHz, slow corner, 3% uncertainty, 5% OCV | setup +0.381 ns (a `scan_out` port path in func mode), +0.574 ns between registers | setup +0.028 ns (between registers, into the fit engine's multiplier), +0.302 ns at the `scan_out` ports | setup +0.028 ns, on release 1.1's worst path into the fit engine's multiplier | sign-off |
| hold | 50 ps, slow and fast, every mode | +0.068 ns (func), +0.053 ns (shift and capture, a sample input) | +0.021 ns (func, fast, a packet parser register into `u_ref_mem2`'s data input), +0.104 ns (shift and capture) | +0.021 ns (func, fast), +0.104 ns (shift and capture), as release 1.1 | sign-off |
| shift and capture | 50 MHz test clock, four staggered groups | setup +2.682 ns (recovery from `rst_n`) | setup +2.580 ns | setup +2.580 ns | sign-off |
| `scan_en` | two `test_clk` periods by the scan protocol | setup +25.27 ns, hold +18.44 ns over 8,792 endpoints (capture mode) | setup +24.34 ns, hold +18.17 ns over 11,122 endpoints | setup +24.34 ns, hold +18.17 ns over 11,122 endpoints | `make reports` |
| fit cycles | at most 5,000 a fit | 4,081 | 4,099 | 4,099 | sign-off bench |
| dump to code-NCO update | at most 32,000 cycles, all channels at once | 16,286 (4 channels) | 24,431 (6 channels) | 24,431 (6 channels) | sign-off bench |
| fits missed | 0 | 0 | 0 | 0 | sign-off bench |
| cells | at most 1.5 times the planned size (116,000; 135,000) | 58,287 (55,004 without buffers and ties) | 67,475 (63,849 without buffers and ties) | 67,468 (63,874 without buffers and ties), the synthesized netlist of units; 15 more placed than release 1.1 | sign-off size |
| die | at most 6,786,025 um2; at most 7,290,000 um2 | 6,786,025 um2 (2,605 um) | 7,290,000 um2 (2,700 um) | 7,290,000 um2 (2,700 um) | sign-off goals |
| utilization | 53% at the start | 52.9% | 52.7% | release 1.1's placement | `make floorplan-check` |
| clock insertion, skew | 3.5 ns from the pad, 0.6 ns | 2.995 ns, 0.595 ns | 3.127 ns, 0.519 ns | 3.127 ns, 0.519 ns | `make clock-report` |
| SRAM clock lead | 0.2 to 0.3 ns | 0.233 to 0.293 ns, 8 of 8 | 0.247 to 0.272 ns, 8 of 8 | 0.247 to 0.272 ns, 8 of 8 | `make clock-report` |
| clock slew at registers | 150 ps at the typical corner | 105.2 ps | 66.6 ps | 66.6 ps | sign-off |
| hold buffers | under 8% of cell area | 1.25% (0.68% into SRAM pins) | 0.88% (0.46% into SRAM pins) | 0.88% (0.46% into SRAM pins) | `make hold-area` |
| shift-mode hold by group | met in every group, slow and fast | +0.303 ns slow, +0.091 ns fast (host group) | +0.301 ns slow (group 0), +0.089 ns fast (sample group) | +0.301 ns slow (group 0), +0.089 ns fast (sample group) | `make shift-hold` |
| static IR drop, func | 1.6% at the bench's peak workload | 0.185% (2.22 mV on VSS at 49.03 mW) | 0.256% (3.08 mV on VDD at 62.64 mW) | 0.256% (3.07 mV on VDD at 62.64 mW) | sign-off |
| static IR drop, shift | 2% in every phase | 0.206% typical, 0.209% slow | 0.348% typical, 0.350% slow (phase 2, VDD) | 0.348% typical, 0.350% slow (phase 2, VDD) | `make shift-ir` |
| scan | eight chains balanced within 1% | 8 x 1,096 flops | 6 x 1,386 and 2 x 1,387 flops | the same chains, two scan inputs behind a buffer | `make check-scan-shift`, `make floorplan-check` |
| BIST | passes on the final netlist, fails on a stuck bit | passes; fails as required | passes; fails as required | passes (IDCODE 0x14D16001); fails as required | `make check-bist-netlist`; sign-off faults |
| four-state | no control output unknown after reset | passes | passes | passes | `make check-four-state` |
| DRC, LVS, antennas | clean | clean | clean | clean | sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.1%, 95.5%; 96.7% (29 of 30), 90.0% (18 of 20) | 98.2%, 95.9%; 96.7% (29 of 30), 85.0% (17 of 20) | 98.2%, 95.9%; 96.7% (29 of 30), 85.0% (17 of 20) | sign-off |

The figures of releases 1.0 and 1.1 are those of their whole runs at
`7040023` and their own checks, which equal the releases' own. Those of
release 1.2 come from its whole run at `63ca08f` and its own checks at
`b5a5c87`, and the bench figures from sign-off's bench on the patched copy
with all six channels tracking and dumping on the same sample.
Sign-off's clocks check reports a skew of its own (0.639 ns for `medll`,
0.624 ns for `medll6`, 0.624 ns for `medll6_eco1`, over its own set of
clock pins) and holds no limit on it. The specification's 0.6 ns is held by
`make clock-report`, which measures every `clk` register and SRAM clock pin
at the midpoint of its early and late latency.

## Closed and open

Closed: the specification (`doc/plan.rst`, with the sections on the
derivative and on functional ECO 1, and `doc/interface.rst`), the review
table (`doc/design_review.rst`, cases 1 to 56), the integration notes
(`doc/integration.rst`), the reference models, the frozen RTL, the
top-level testbench with twelve runs at four and six channels, the
constraints of the three modes, the flow from synthesis to a filled GDS
with its ECO stage for both parts, the functional ECO of release 1.2 with
its patch, stage and sign-off configuration, the hand-off views and reports
of all three builds, and the own checks. `signoff/pending` is empty.

Open, for the next rebuild of the base layouts: `constraints/board.tcl`
sources the sign-off command's SDC helper although none of its procedures
is used. The constraints stay as they are while releases 1.0 and 1.1 are
frozen.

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
- the ECO stage's own timing session, with both corners loaded, reads
  -0.263 ns of func hold at a data input of `u_ref_mem4` before and after
  the ECO; sign-off, one corner at a time, reads +0.021 ns. The stage stops
  only on misses at the registers that it watches;
- the derivative's setup slack is +0.028 ns and its hold slack +0.021 ns
  (func, fast corner), both thinner than release 1.0's, in releases 1.1 and
  1.2 alike;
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
  derivative's draw has the same three and mutant 94, which is equivalent
  in every reachable state (row 47);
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
  the layout with the kit's;
- the shift drop is static; the peak current of one shift edge is not
  measured;
- CI's equivalence proof covers the globally placed netlist of release 1.0;
  the routed netlists are proved by sign-off's equiv and rtl checks.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the models' unit tests, checks the committed bench cases against
their generator, runs sign-off's lock, design, bench, coverage and mutants
checks, then the flow of release 1.0 through placement with its checks
(unconstrained endpoints, unmatched constraints, legal macros, connected
supplies), the proof that the globally placed netlist equals the RTL, the
floorplan, unit and scan rule check, sign-off's early run on the placed
design, the own BIST, four-state and scan shift simulations with their bad
inputs, and the reference lane assertion with its bad input. For the
derivative it then checks the generated design files against their
generator and runs sign-off's lock, design and bench checks and its early
run on the synthesized netlist, and for release 1.2 it checks the ECO's
design file against its generator, applies the ECO's patches to a copy and
runs sign-off's lock, design and bench checks of the ECO's configuration.
It passed with eight threads and an empty `HOME` in a clean clone of
commit `d1e8eaa` in 16 minutes with nothing else running, of `63ca08f` in
15 minutes with one whole sign-off beside it, and of `50cd42f` in 30
minutes with two beside it.

`CHIP` selects the build: `medll` (the default, release 1.0), `medll6`
(the derivative, release 1.1) or `medll6_eco1` (the derivative with
functional ECO 1, release 1.2), each building into `build/CHIP`.
`make signoff` builds release 1.0 to GDS, writes the drop analysis' feed
points and the views from that layout, runs the whole sign-off and then the
own checks (`make own-checks`); `make signoff CHIP=medll6` and
`make signoff CHIP=medll6_eco1` do the same for the derivative and for
release 1.2, whose build first makes the derivative's routed database.

The clean builds of releases 1.1 and 1.2 ran on a 15-core machine with
47 GB, each with eight threads and never alone: one or two other builds or
whole sign-offs of eight threads ran beside each. The steps took the
following times, the range covering every clean build of that part. Plan
for the longer figure.

| step | `medll` | `medll6` | `medll6_eco1` |
|---|---|---|---|
| synthesis to routed DEF | 14 min | 13 to 26 min | the derivative's, then synthesis of the units and the ECO stage, 2 min |
| GDS merge, seal ring and fill | 6 to 7 min | 6 to 12 min | 7 min |
| feed points and views | 1 to 5 min | 1 to 3 min | 2 min |
| sign-off command (`-j 8`) | 43 to 54 min | 53 to 68 min | 50 min |
| own checks | 7 to 11 min | 7 to 8 min | 7 min |
| `make signoff` from an empty build folder | 75 to 90 min | 84 to 105 min | 85 to 105 min |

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
derivative, and `make eco-sources` and `make check-netlist-bench` (the
top-level bench's BIST and malformed-packet runs on a netlist) with
`CHIP=medll6_eco1` for release 1.2.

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
`views/medll6/` for the derivative of release 1.1 and `views/medll6_eco1/`
for release 1.2, which replaces it (by `make views-commit`), and
sign-off's rebuilt check holds them equal to a rebuild; the GDS, netlists and
SPEF are built, not committed. `doc/integration.rst` says what each view is
for.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `medll_pkg.sv` holds `NUM_CHANNELS` |
| `designs/` | the derivative's design description and channel package, and the ECO's design description, generated from `design.json` and `rtl/medll_pkg.sv` by `scripts/derive_design.py` |
| `eco/` | the functional ECO of release 1.2: its RTL and bench patches and its layout stage |
| `tb/` | top-level testbench `medll_tb`; `tb/ref_lanes/` holds the reference lane assertion and its bad-input bench |
| `model/` | bit-exact Python models, case generator and unit tests |
| `tests/cases/` | generated bench inputs and bad inputs for own checks |
| `tests/faults/` | the planted faults that sign-off's faults check applies, and the script that moves a pin of the ECO's netlist |
| `constraints/` | one SDC per mode and their shared parts |
| `flow/` | floorplan, SRAM placement, scan swap and stitching, grid, unit regions, placement, clock tree, routing, ECO, GDS, views and picture scripts, and the make rules of a functional ECO |
| `scripts/` | own checks and reports: floorplan rules, clock report, hold-cell area, shift-mode hold, shift-mode IR drop, BIST, four-state and scan simulations, hand-off timing and exception reports |
| `signoff/` | sign-off configuration of each build (`medll`, `medll6`, `medll6_eco1`), locked limits and open items |
| `views/` | committed hand-off views of release 1.0, and of the derivative in `views/medll6/` and `views/medll6_eco1/` (generated) |
| `doc/` | specification, interface, integration notes, review table, pictures |
| `runs/` | run table and records |
| `tools/` | tool-specific commands, versions and notes |
