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
layout of commit `9930eff`.

## Status

The RTL is frozen at commit `8cb1477` (`doc/plan.rst`, "RTL freeze and
outline"), with a die of 2,605 um and a core of 1,842.24 x 1,844.64 um.
The chip is routed, filled and streamed to GDS, and the whole sign-off has
run in all three modes: 28 checks pass and one is open, electrical, on the `tdo` pad's load, which the locked limits set beyond the planned pad's tables (`SIGNOFF OPEN`). The chip is **not signed off**.
The open items are in `signoff/pending`. Unless a row says otherwise,
figures come from the whole sign-off run and the own checks on the layout of
commit `9930eff` (`runs/closure.rst`); `runs/` keeps every record.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz, slow corner, 3% uncertainty, 5% OCV | setup +0.180 ns (func, slow) | sign-off |
| hold | 50 ps, slow and fast, every mode | +0.066 ns worst (func, fast) | sign-off |
| shift and capture | 50 MHz test clock, four staggered groups | setup +1.208, hold +0.077 ns | sign-off |
| fit cycles | at most 5,000 a fit | 4,081 (bench workload), 4,389 worst at W = 256 | sign-off bench; fit unit bench (`runs/fit_area.rst`) |
| dump to code-NCO update | at most 32,000 cycles, all channels at once | 16,286 (4 channels); 28,352 for seven | sign-off bench; fit unit bench |
| fits missed | 0 | 0 | sign-off bench |
| cells | about 33,000 (locked planned size 66,000) | 58,287 at four channels | sign-off size (`runs/first_synthesis.rst`) |
| utilization | 53% at the start | 52.9% | floorplan check |
| clock insertion, skew | 3.5 ns from the pad, 0.6 ns | 2.809 ns, 0.535 ns | `make clock-report` |
| SRAM clock lead | 0.2 to 0.3 ns | 0.200 to 0.287 ns, 8 of 8 | `make clock-report` |
| clock slew at registers | 150 ps at the typical corner | 115.3 ps | sign-off |
| hold buffers | under 8% of cell area | 1.19% (0.71% into SRAM pins) | `make hold-area` |
| shift-mode hold by group | met in every group | +0.099 ns worst | `make shift-hold` |
| static IR drop, func | 1.6% at the bench's peak workload | 0.194% (2.33 mV at 48.7 mW), every pad at its own strap; 0.256% in the whole run, whose feed points were the first layout's | sign-off |
| static IR drop, shift | 2% in every phase | 0.285% worst (phase 3, VDD), fed from the eight core pads | `make shift-ir` |
| scan | eight chains balanced within 1% | 8 x 1,096 flops, shift simulation passes on the routed netlist | `make check-scan-shift` |
| BIST | passes on the final netlist, fails on a stuck bit | both as required on the routed netlist | `make check-bist-netlist` |
| four-state | no control output unknown after reset | passes on the routed netlist and the RTL | `make check-four-state` |
| DRC, LVS, antennas | clean | DRC, LVS, routing and antennas clean | sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 97.8%, 95.0%; 86.7%, 85.0% | sign-off |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and review
table (`doc/design_review.rst`), the reference models, the full-size RTL,
now frozen, the top-level testbench with twelve runs passing on the RTL and
both netlists, an assertion on the reference lane writes, constraints for
the three modes, the flow from synthesis to a filled GDS with scan, clock
trees, pad straps on all four sides, routing and an ECO stage for the SRAM
clock leads, and the own checks: clock report, hold-cell area, shift-mode
hold by group, shift-mode IR drop by phase, and the BIST, four-state and
scan shift simulations on the routed netlist. Coverage and mutants run in
CI.

Open, each in `signoff/pending` with its figure:
- the `tdo` pad pin carries 10.25 pF against the 10 pF of its tables. The
  requirements give the 10 pF board load for the host outputs, and the
  locked limits apply it to every output. The plan's tri-state pad for `tdo`
  has tables that end at 10 pF, and its bond pad adds 0.25 pF, so the locked
  limit and not the layout sets this miss.
- cells over the plan's 33,000: 58,287 at four channels. Four channels were
  chosen to come nearest the planned size, so a receiver needs three chips,
  not two, for twelve satellites (`runs/first_synthesis.rst`). The locked
  planned size of 66,000 does not match the requirements' 33,000.
- no run of the top-level bench sees BIST fail on a stuck bit; the own
  netlist check does.

Known weaknesses, not in `signoff/pending` because no check fails on them:
four mutants of all logic and three of the control logic survive (a scan
group's clock enable, the sample reset bypass select, a read enable that the
SRAM model ignores, a product bit that the scorer's shift hides, the dump
SRAM's BIST mismatch flag, a scorer clear and a bit of the BIST settle
count), and they still need better tests. The
fit engine is 29.7k cells against its 12.5k budget, and a fit takes 4,389
cycles at W = 256 against the 4,000 target (within the 5,000 limit). Two
SRAM leads sit on the window's low edge (0.200 and 0.202 ns). The CI's
equivalence proof covers the globally placed netlist; the stitched and
routed netlists are proved by sign-off's equiv and rtl checks.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the models' unit tests, checks the committed bench cases against
their generator, runs sign-off's lock, design, bench, coverage and mutants
checks, then the flow through placement with its checks (unconstrained
endpoints, unmatched constraints, legal macros, connected supplies), the
proof that the globally placed netlist equals the RTL, the floorplan and
scan rule check, sign-off's early run on the placed design, the own BIST,
four-state and scan shift simulations, and the reference lane assertion
with its bad input. It took 16 minutes with eight threads in a clean clone
of commit `4aa14bf`.

`make signoff` builds the chip to GDS (about 30 minutes with eight threads,
most of it in the clock tree, routing and the ECO stage), runs the whole
sign-off (43 minutes with six jobs) and then the own checks
(`make own-checks`, about 6 minutes). Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`
(routing and the ECO stage), `make gds`, `make clock-report`,
`make hold-area`, `make shift-hold`, `make shift-ir`, `make netlist-checks`,
`make routed-picture`.

The project needs the installed sign-off command `signoff` (its verdict is
the sign-off), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD and KLayout,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `build/` is made by the flow and never committed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `medll_pkg.sv` holds `NUM_CHANNELS` |
| `tb/` | top-level testbench `medll_tb`; `tb/ref_lanes/` holds the reference lane assertion and its bad-input bench |
| `model/` | bit-exact Python models, case generator and unit tests |
| `tests/cases/` | generated bench inputs and bad inputs for own checks |
| `constraints/` | one SDC per mode and their shared parts |
| `flow/` | floorplan, SRAM placement, scan swap and stitching, grid, placement, clock tree, routing, ECO and GDS scripts |
| `scripts/` | own checks: floorplan rules, clock report, hold-cell area, shift-mode hold, shift-mode IR drop, BIST, four-state and scan simulations |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review table |
| `runs/` | run table and records |
| `tools/` | tool-specific commands, versions and notes |
