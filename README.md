# Tarboro-MEDLL

Tarboro-MEDLL is a GPS L1 C/A code-tracking chip that estimates multipath.
Each channel mixes the 2-bit I/Q samples (40.96 MHz) with its carrier
replica and correlates them with its C/A code at nine taps a quarter chip
apart. At every epoch a shared fit engine fits three paths to the nine
complex taps against a table of band-limited reference shapes, and the
direct path's delay closes the channel's code loop. The host configures
channels and loads the table through in-band packets on a nibble-in,
byte-out link, and reads fits and raw taps back. The chip is built in IHP
SG13G2 as one flat level (`medll`) inside a ring of 68 pads, with a 100 MHz
core clock, eight SRAMs, a JTAG TAP with memory BIST, and scan in four
staggered groups.

![routed layout](doc/images/routed.png)

The picture is the routed chip of release 1.0 (2,605 um die, 1,842 um core),
with the top metals and the supply wiring hidden: the reference SRAMs along
the north edge, the fit engine below them, the dump, reference and state
SRAMs in the middle row, the channels in the south and the outbound FIFO in
the east (`make routed-picture`; `doc/images/placed_units.png` shows the
placed cells by unit).

## Release 1.0

This is release 1.0. The chip is **signed off**: the whole sign-off of a
clean rebuild ends `SIGNOFF PASS`, and every own check passes on the same
layout. The RTL is frozen at commit `8cb1477` (`doc/plan.rst`, "RTL freeze
and outline"). The release layout is the clean rebuild of commit `596be00`,
made in an empty build folder with eight threads; no later commit changes a
stage's inputs, so `make signoff` rebuilds the same layout. Unless a row says
otherwise, the figures below come from these runs on that layout:

- the whole sign-off, `make signoff SIGNOFF_FLAGS=--record` at commit
  `d1317d5`: `SIGNOFF PASS`, 30 checks passed (lock was not applicable in
  that clone, which has no lock to compare), recorded in `runs/signoff.csv`;
- the release run, `signoff run signoff/medll.toml --release` at commit
  `5bc56ed`: `SIGNOFF PASS`, 32 checks passed, lock and record included
  (`runs/signoff_excerpt.txt`);
- the own checks, `make own-checks` at commit `5bc56ed`: all pass;
- the hand-off reports, `make reports` at commit `5bc56ed`
  (`runs/handoff_timing.rst`).

The records are `runs/handoff_closure.rst` and `runs/handoff_timing.rst`;
`runs/runs.rst` lists every run that decided something.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz, slow corner, 3% uncertainty, 5% OCV | setup +0.381 ns worst (a `scan_out` port path in func mode), +0.574 ns between registers | sign-off |
| hold | 50 ps, slow and fast, every mode | +0.068 ns (func, fast), +0.053 ns (shift and capture, fast, a sample input) | sign-off |
| shift and capture | 50 MHz test clock, four staggered groups | setup +2.682 ns (recovery from `rst_n`), hold +0.053 ns | sign-off |
| `scan_en` | two `test_clk` periods by the scan protocol | setup +25.27 ns, hold +18.44 ns over 8,792 endpoints (capture mode) | sign-off; `make reports` |
| fit cycles | at most 5,000 a fit | 4,081 (bench workload), 4,389 worst at W = 256 | sign-off bench; fit unit bench (`runs/fit_area.rst`) |
| dump to code-NCO update | at most 32,000 cycles, all channels at once | 16,286 (4 channels); 28,352 for seven | sign-off bench; fit unit bench |
| fits missed | 0 | 0 | sign-off bench |
| cells | at most 1.5 times the planned 116,000 | 58,287 at four channels (55,004 without buffers and ties) | sign-off size; `runs/first_synthesis.rst` |
| die | at most 6,786,025 um2 (2,605 um square) | 6,786,025 um2 | sign-off goals |
| utilization | 53% at the start | 52.9% | `make floorplan-check` |
| clock insertion, skew | 3.5 ns from the pad, 0.6 ns | 2.995 ns, 0.595 ns | `make clock-report` |
| SRAM clock lead | 0.2 to 0.3 ns | 0.233 to 0.293 ns, 8 of 8 | `make clock-report` |
| clock slew at registers | 150 ps at the typical corner | 105.2 ps | sign-off |
| hold buffers | under 8% of cell area | 1.25% (0.68% into SRAM pins) | `make hold-area` |
| shift-mode hold by group | met in every group, slow and fast | +0.331 ns slow, +0.091 ns fast (worst groups) | `make shift-hold` |
| static IR drop, func | 1.6% at the bench's peak workload | 0.185% (2.22 mV on VSS at 49.03 mW) | sign-off |
| static IR drop, shift | 2% in every phase | 0.206% typical, 0.209% slow (phase 1, VSS) | `make shift-ir` |
| scan | eight chains balanced within 1% | 8 x 1,096 flops; the shift simulation passes on the routed netlist with the `scan_en` protocol | `make check-scan-shift` |
| BIST | passes on the final netlist, fails on a stuck bit | passes; fails as required on a stuck bit in each SRAM kind, and the bench fails on a planted stuck bit | `make check-bist-netlist`; sign-off faults |
| four-state | no control output unknown after reset | passes on the routed netlist and the RTL | `make check-four-state` |
| DRC, LVS, antennas | clean | DRC, LVS, routing and antennas clean | sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.1%, 95.5%; 96.7% (29 of 30), 90.0% (18 of 20) | sign-off |

Sign-off's clocks check reports a skew figure of its own (0.639 ns, over its
own set of clock pins); it holds no limit on it. The specification's 0.6 ns
is held by `make clock-report`, which measures every `clk` register and SRAM
clock pin at the midpoint of its early and late latency.

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`, cases 1 to 30), the integration notes
(`doc/integration.rst`), the reference models, the frozen RTL, the top-level
testbench with twelve runs, the constraints of the three modes with the
`scan_en` protocol timed in capture mode, the flow from synthesis to a
filled GDS with an ECO stage on the routed database for the SRAM clock
leads, slew and capacitance and the clock skew, the hand-off views and
reports, and the own checks. `signoff/pending` is empty.

Known weaknesses, which no check fails on:
- three mutants survive. Two cannot be seen at the pins (an SRAM read enable
  that the write path covers, a scorer register reloaded before use), and one
  shows only with a faulty SRAM, which the netlist BIST check catches
  (`doc/design_review.rst`, rows 24 to 26);
- the clock skew has 5 ps of margin (0.595 ns). It is set by `u_ref_mem4`,
  whose SRAM clock arrives late on its branch and whose registers follow it by
  the lead; a tree that gave that SRAM an earlier branch was not tried;
- the hold slack is +0.053 ns at the fast corner on a sample input port;
- the fit engine is 29.7k cells against its 12.5k budget, and a fit takes
  4,389 cycles at W = 256 against the 4,000 target (within the 5,000 limit);
  four channels were built, so a receiver needs three chips for twelve
  satellites (`runs/first_synthesis.rst`);
- sign-off times with the platform's copy of the standard-cell Liberty, and
  the flow with the kit's newer one. `make reports REPORT_LIBERTY=kit` times
  the layout with the kit's;
- the shift drop is static; the peak current of one shift edge is not
  measured;
- CI's equivalence proof covers the globally placed netlist; the routed
  netlist is proved by sign-off's equiv and rtl checks.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the models' unit tests, checks the committed bench cases against
their generator, runs sign-off's lock, design, bench, coverage and mutants
checks, then the flow through placement with its checks (unconstrained
endpoints, unmatched constraints, legal macros, connected supplies), the
proof that the globally placed netlist equals the RTL, the floorplan, unit
and scan rule check, sign-off's early run on the placed design, the own BIST,
four-state and scan shift simulations with their bad inputs, and the
reference lane assertion with its bad input. It passed in 12 minutes with
eight threads in a clean clone of commit `52c91e6`, with an empty `HOME`.

`make signoff` builds the chip to GDS (about 30 minutes with eight threads),
writes the drop analysis' feed points and the views from that layout, runs
the whole sign-off (40 minutes with eight jobs) and then the own checks
(`make own-checks`, about 10 minutes). `make views` builds the hand-off views
and `make reports` the hand-off reports, both from the signed-off layout.
Other targets: `make synth` (with `NUM_CHANNELS=N` for another channel
count), `make floorplan`, `make place`, `make cts`, `make route` (routing and
the ECO stage), `make gds`, `make clock-report`, `make hold-area`,
`make shift-hold`, `make shift-ir`, `make netlist-checks`, `make picture`,
`make routed-picture`, `make units-picture`, `make views-commit`.

The project needs the installed sign-off command `signoff` (its verdict is
the sign-off), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD and KLayout,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `build/` is made by the flow and never committed.

## Hand-off views

`make views` writes into `build/medll/views/`: the final GDS with seal ring
and fill, a LEF abstract, Liberty models at the slow, typical and fast
corners, the netlist with and without supply connections, SPEF at each
extraction corner and the SDC of each mode. The LEF, the three Liberty files
and the three SDCs are committed under `views/` (by `make views-commit`), and
sign-off's rebuilt check holds them equal to a rebuild; the GDS, netlists and
SPEF are built, not committed. `doc/integration.rst` says what each view is
for.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `medll_pkg.sv` holds `NUM_CHANNELS` |
| `tb/` | top-level testbench `medll_tb`; `tb/ref_lanes/` holds the reference lane assertion and its bad-input bench |
| `model/` | bit-exact Python models, case generator and unit tests |
| `tests/cases/` | generated bench inputs and bad inputs for own checks |
| `tests/faults/` | a planted fault that sign-off's faults check applies |
| `constraints/` | one SDC per mode and their shared parts |
| `flow/` | floorplan, SRAM placement, scan swap and stitching, grid, placement, clock tree, routing, ECO, GDS, views and picture scripts |
| `scripts/` | own checks and reports: floorplan rules, clock report, hold-cell area, shift-mode hold, shift-mode IR drop, BIST, four-state and scan simulations, hand-off timing and exception reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `views/` | committed hand-off views (generated) |
| `doc/` | specification, interface, integration notes, review table, pictures |
| `runs/` | run table and records |
| `tools/` | tool-specific commands, versions and notes |
