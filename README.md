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

The picture is the routed chip (2,605 um die, 1,842 um core, SRAMs in the
north and middle rows, channels and fit engine between them), from the
layout of commit `88c002a`.

## Status

The chip is routed, filled and streamed to GDS, and the whole sign-off has
run in all three modes: 27 checks pass, drc and electrical are open, and the
chip is **not signed off**.
The open items are in `signoff/pending`. Unless a row says
otherwise, figures come from the sign-off run on the layout of commit
`88c002a` (`runs/routing.rst`); `runs/` keeps every record.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz, slow corner, 3% uncertainty, 5% OCV | setup +0.272 ns (func, slow) | sign-off, `88c002a` |
| hold | 50 ps, slow and fast, every mode | +0.015 ns worst (func, fast) | sign-off, `88c002a` |
| shift and capture | 50 MHz test clock, four staggered groups | setup +2.842, hold +0.038 ns | sign-off, `88c002a` |
| fit cycles | at most 5,000 a fit | 4,081 (bench workload), 4,389 worst at W = 256 | sign-off bench; fit unit bench (`runs/fit_area.rst`) |
| dump to code-NCO update | at most 32,000 cycles, all channels at once | 16,286 (4 channels); 28,352 for seven | sign-off bench; fit unit bench |
| fits missed | 0 | 0 | sign-off bench |
| cells | about 33,000 (locked planned size 66,000) | 58,287 at four channels | sign-off size, `88c002a` (`runs/first_synthesis.rst`) |
| utilization | 53% at the start | 52.9% | floorplan check |
| clock insertion, skew | 3.5 ns, 0.6 ns | 2.553 ns, 0.562 ns | `make clock-report`, `88c002a` |
| SRAM clock lead | 0.2 to 0.3 ns | 5 of 8 within (0.146 to 0.412 ns) | `make clock-report`, open |
| hold buffers | under 8% of cell area | 1.07% (0.67% into SRAM pins) | `make hold-area`, `88c002a` |
| static IR drop, func | 1.6% at the bench's peak workload | 0.27% (49.0 mW), estimate until the north and south pads are strapped | sign-off, configuration of `e5cf7a2` |
| static IR drop, shift | 2% in every phase | not measured yet | open |
| scan | eight chains balanced within 1% | 8 x 1,096 flops, shift simulation passes | `make check-scan-shift` on the placed netlist |
| BIST | passes on the netlist, fails on a stuck bit | both as required | `make check-bist-netlist` on the synthesized netlist |
| DRC, LVS, antennas | clean | LVS, routing and antennas clean; 3 density rules fail | sign-off, `88c002a`, open |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 97.8%, 95.0%; 86.7%, 85.0% | sign-off, `88c002a` |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and review
table (`doc/design_review.rst`), the reference models, the full-size RTL,
the top-level testbench with twelve runs passing on the RTL and both
netlists, constraints for the three modes, and the flow from synthesis to a
filled GDS with scan, clock trees and routing. The RTL is not frozen yet.

Open, each in `signoff/pending` with its figure: three fill-density rules,
the `tdo` pad's load, three SRAM clock leads, straps from the north and
south supply pads, shift-mode IR drop per phase, the RTL freeze, and cells
over the plan's 33,000. Four channels were
chosen to come nearest the planned size, so a receiver needs three chips,
not two, for twelve satellites (`runs/first_synthesis.rst`).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the models' unit tests, checks the committed bench cases against
their generator, runs sign-off's lock, design, bench, coverage and mutants
checks, then the flow through placement with its checks (unconstrained
endpoints, unmatched constraints, legal macros, connected supplies), the
proof that the globally placed netlist equals the RTL, the floorplan and
scan rule check, sign-off's early run on the placed design, and the own
BIST, four-state and scan shift simulations. Other targets: `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make gds`, `make signoff` (the whole
sign-off, about 33 minutes), `make clock-report`, `make hold-area`,
`make picture`.

The project needs the installed sign-off command `signoff` (its verdict is
the sign-off), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD and KLayout,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `build/` is made by the flow and never committed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `medll_pkg.sv` holds `NUM_CHANNELS` |
| `tb/` | top-level testbench `medll_tb` and its open items |
| `model/` | bit-exact Python models, case generator and unit tests |
| `tests/cases/` | generated bench inputs and bad inputs for own checks |
| `constraints/` | one SDC per mode and their shared parts |
| `flow/` | floorplan, SRAM placement, scan swap and stitching, grid, placement, clock tree, routing and GDS scripts |
| `scripts/` | own checks: floorplan rules, clock report, hold-cell area, BIST, four-state and scan simulations |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review table |
| `runs/` | run table and records |
| `tools/` | tool-specific commands, versions and notes |
