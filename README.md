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
release 1.1), so that two chips serve a twelve-satellite receiver.

![routed layout of the derivative](doc/images/medll6_routed.png)

The picture is the routed derivative (2,700 um die, 1,937 um core), with the
top metals and the supply wiring hidden: the reference SRAMs along the north
edge, the fit engine in the band below them, the dump, reference and state
SRAMs in the middle row, the six channels in the south and the outbound FIFO
in the east (`make routed-picture CHIP=medll6`). `doc/images/routed.png` is
release 1.0's, and `doc/images/medll6_placed_units.png` shows the
derivative's placed cells by unit.

## Release 1.1

This is release 1.1. Both parts are **signed off**: for each, the whole
sign-off of a clean build ends `SIGNOFF PASS`, and every own check passes
on the same layout. The RTL is frozen at commit `8cb1477` (`doc/plan.rst`,
"RTL freeze and outline"); the derivative sets `NUM_CHANNELS` to 6 from the
build and changes no RTL.

Release 1.0 (`medll`) is unchanged. Its layout was rebuilt from commit
`1d8c788` in an empty build folder with eight threads, and its routed DEF
equals that of release 1.0's layout (the clean rebuild of `596be00`) once
the header is set aside. On it, `make signoff` at commit `1d8c788` ended
`SIGNOFF PASS` with 32 checks, lock and record included (every figure
within 2% of `runs/signoff.csv`), and `make own-checks` passed. The release
1.0 figures below are those of that run, which equal release 1.0's own.
`make reports` at commit `b78335c` wrote `runs/handoff_timing.rst` from the
rebuilt layout, whose database has the same checksum as release 1.0's.

The derivative (`medll6`) was built from commit `1d8c788` in an empty build
folder with eight threads (`make CHIP=medll6`); no later commit changes a
stage's inputs. On it:

- the whole sign-off, `make CHIP=medll6 signoff SIGNOFF_FLAGS=--record` at
  commit `1d8c788`: `SIGNOFF PASS`, 31 checks passed (record not applicable
  in a recording run), recorded in `runs/signoff.csv`;
- the release run, `signoff run signoff/medll6.toml --release` at commit
  `c5aa9e4`: `SIGNOFF PASS`, 32 checks passed, lock and record included
  (`runs/medll6_signoff_excerpt.txt`);
- the own checks, `make own-checks CHIP=medll6` as part of that whole run:
  all pass;
- the hand-off reports, `make reports CHIP=medll6` at commit `c5aa9e4`
  (`runs/medll6_handoff_timing.rst`).

`runs/derivative.rst` records the runs that decided the derivative's layout,
and `runs/runs.rst` lists every run that decided something.

| target | specification | `medll` (release 1.0) | `medll6` (derivative) | run |
|---|---|---|---|---|
| core clock | 100 MHz, slow corner, 3% uncertainty, 5% OCV | setup +0.381 ns (a `scan_out` port path in func mode), +0.574 ns between registers | setup +0.028 ns (between registers, into the fit engine's multiplier), +0.302 ns at the `scan_out` ports | sign-off |
| hold | 50 ps, slow and fast, every mode | +0.068 ns (func), +0.053 ns (shift and capture, a sample input) | +0.021 ns (func, fast, a packet parser register into `u_ref_mem2`'s data input), +0.104 ns (shift and capture) | sign-off |
| shift and capture | 50 MHz test clock, four staggered groups | setup +2.682 ns (recovery from `rst_n`) | setup +2.580 ns | sign-off |
| `scan_en` | two `test_clk` periods by the scan protocol | setup +25.27 ns, hold +18.44 ns over 8,792 endpoints (capture mode) | setup +24.34 ns, hold +18.17 ns over 11,122 endpoints | `make reports` |
| fit cycles | at most 5,000 a fit | 4,081 | 4,099 | sign-off bench |
| dump to code-NCO update | at most 32,000 cycles, all channels at once | 16,286 (4 channels) | 24,431 (6 channels) | sign-off bench |
| fits missed | 0 | 0 | 0 | sign-off bench |
| cells | at most 1.5 times the planned size (116,000; 135,000) | 58,287 (55,004 without buffers and ties) | 67,475 (63,849 without buffers and ties) | sign-off size |
| die | at most 6,786,025 um2; at most 7,290,000 um2 | 6,786,025 um2 (2,605 um) | 7,290,000 um2 (2,700 um) | sign-off goals |
| utilization | 53% at the start | 52.9% | 52.7% | `make floorplan-check` |
| clock insertion, skew | 3.5 ns from the pad, 0.6 ns | 2.995 ns, 0.595 ns | 3.127 ns, 0.519 ns | `make clock-report` |
| SRAM clock lead | 0.2 to 0.3 ns | 0.233 to 0.293 ns, 8 of 8 | 0.247 to 0.272 ns, 8 of 8 | `make clock-report` |
| clock slew at registers | 150 ps at the typical corner | 105.2 ps | 66.6 ps | sign-off |
| hold buffers | under 8% of cell area | 1.25% (0.68% into SRAM pins) | 0.88% (0.46% into SRAM pins) | `make hold-area` |
| shift-mode hold by group | met in every group, slow and fast | +0.303 ns slow, +0.091 ns fast (host group) | +0.301 ns slow (group 0), +0.089 ns fast (sample group) | `make shift-hold` |
| static IR drop, func | 1.6% at the bench's peak workload | 0.185% (2.22 mV on VSS at 49.03 mW) | 0.256% (3.08 mV on VDD at 62.64 mW) | sign-off |
| static IR drop, shift | 2% in every phase | 0.206% typical, 0.209% slow | 0.348% typical, 0.350% slow (phase 2, VDD) | `make shift-ir` |
| scan | eight chains balanced within 1% | 8 x 1,096 flops | 6 x 1,386 and 2 x 1,387 flops | `make check-scan-shift`, `make floorplan-check` |
| BIST | passes on the final netlist, fails on a stuck bit | passes; fails as required | passes; fails as required | `make check-bist-netlist`; sign-off faults |
| four-state | no control output unknown after reset | passes | passes | `make check-four-state` |
| DRC, LVS, antennas | clean | clean | clean | sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.1%, 95.5%; 96.7% (29 of 30), 90.0% (18 of 20) | 98.2%, 95.9%; 96.7% (29 of 30), 85.0% (17 of 20) | sign-off |

For the derivative, every own-check figure comes from the own checks that
ended its whole run, and the bench figures from sign-off's bench with all
six channels tracking and dumping on the same sample. Sign-off's clocks
check reports a skew of its own (0.639 ns for `medll`, 0.624 ns for
`medll6`, over its own set of clock pins) and holds no limit on it. The
specification's 0.6 ns is held by `make clock-report`, which measures every
`clk` register and SRAM clock pin at the midpoint of its early and late
latency.

## Closed and open

Closed: the specification (`doc/plan.rst`, with the derivative's section,
and `doc/interface.rst`), the review table (`doc/design_review.rst`, cases
1 to 47), the integration notes (`doc/integration.rst`), the reference
models, the frozen RTL, the top-level testbench with twelve runs at four and
six channels, the constraints of the three modes, the flow from synthesis
to a filled GDS with its ECO stage for both parts, the hand-off views and
reports of both parts, and the own checks. `signoff/pending` is empty.

Known weaknesses, which no check fails on:
- the derivative's setup slack is +0.028 ns and its hold slack +0.021 ns
  (func, fast corner), both thinner than release 1.0's;
- feeding the SRAM clocks from early branches of the tree was built and
  measured, and left: on this tree a join from an earlier net reached an
  SRAM no earlier than the leaves, and the skew came out at 0.763 ns. The
  derivative's skew margin (0.081 ns) comes instead from stitching each
  SRAM's read registers onto its clock gate's group. Release 1.0 keeps its
  5 ps of skew margin, set by `u_ref_mem4`'s late SRAM clock branch;
- the derivative's unit regions cost 6.5% of wire length at global route
  (`runs/derivative.rst`); they gain 0.74 ns of setup there;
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
run on the synthesized netlist. It passed in 13 minutes with eight threads
in a clean clone of commit `dc7bbb8`, with an empty `HOME`.

`CHIP` selects the part: `medll` (the default, release 1.0) or `medll6`
(the derivative), each building into `build/CHIP`. `make signoff` builds
release 1.0 to GDS, writes the drop analysis' feed points and the views
from that layout, runs the whole sign-off and then the own checks
(`make own-checks`); `make signoff CHIP=medll6` does the same for the
derivative. The clean builds of release 1.1, each with eight threads on a
15-core machine while the other part's build ran beside it, took:

| step | `medll` | `medll6` |
|---|---|---|
| synthesis to routed DEF | 14 min | 14 min |
| GDS merge, seal ring and fill | 6 min | 6 min |
| feed points and views | 5 min | 3 min |
| sign-off command (`-j 8`) | 43 min | 53 min |
| own checks | 7 min | 8 min |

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
derivative.

The project needs the installed sign-off command `signoff` (its verdict is
the sign-off), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD and KLayout,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `build/` is made by the flow and never committed.

## Hand-off views

`make views` writes into `build/CHIP/views/`: the final GDS with seal ring
and fill, a LEF abstract, Liberty models at the slow, typical and fast
corners, the netlist with and without supply connections, SPEF at each
extraction corner and the SDC of each mode. The LEF, the three Liberty files
and the three SDCs are committed under `views/` for release 1.0 and
`views/medll6/` for the derivative (by `make views-commit`), and
sign-off's rebuilt check holds them equal to a rebuild; the GDS, netlists and
SPEF are built, not committed. `doc/integration.rst` says what each view is
for.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `medll_pkg.sv` holds `NUM_CHANNELS` |
| `designs/` | the derivative's design description and channel package, generated from `design.json` and `rtl/medll_pkg.sv` by `scripts/derive_design.py` |
| `tb/` | top-level testbench `medll_tb`; `tb/ref_lanes/` holds the reference lane assertion and its bad-input bench |
| `model/` | bit-exact Python models, case generator and unit tests |
| `tests/cases/` | generated bench inputs and bad inputs for own checks |
| `tests/faults/` | a planted fault that sign-off's faults check applies |
| `constraints/` | one SDC per mode and their shared parts |
| `flow/` | floorplan, SRAM placement, scan swap and stitching, grid, unit regions, placement, clock tree, routing, ECO, GDS, views and picture scripts |
| `scripts/` | own checks and reports: floorplan rules, clock report, hold-cell area, shift-mode hold, shift-mode IR drop, BIST, four-state and scan simulations, hand-off timing and exception reports |
| `signoff/` | sign-off configuration of each level (`medll`, `medll6`), locked limits and open items |
| `views/` | committed hand-off views of release 1.0, and of the derivative in `views/medll6/` (generated) |
| `doc/` | specification, interface, integration notes, review table, pictures |
| `runs/` | run table and records |
| `tools/` | tool-specific commands, versions and notes |
