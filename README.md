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

![placed layout](doc/images/placed.png)

The picture is the placed chip (2,601 um die, 1,840 um core, SRAMs in the
north and middle rows), from a flow run of the RTL of commit `c44eabd`.

## Status

The RTL, the testbench, the constraints and the flow through placement are
in place; clock trees, routing, the GDS and the whole sign-off are not done
yet, so the chip is **not signed off**. Figures below come from the runs and
commits named in each row; `runs/` keeps the records.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 100 MHz at the slow corner, 3% uncertainty, 5% OCV | placed setup slack +1.295 ns, TNS 0 (ideal clocks) | flow through placement, `8cb1477` (`runs/placement.rst`) |
| hold | 50 ps, slow and fast corner, every mode | not met before the clock tree (-0.456 ns at placement) | flow through placement, `8cb1477` |
| fit cycles | at most 5,000 a fit | 4,081 (bench workload), 4,389 worst at W = 256 (unit bench) | sign-off bench, `8cb1477`; fit unit bench (`runs/fit_area.rst`) |
| dump to code-NCO update | at most 32,000 cycles, all channels at once | 16,286 (4 channels, bench); 28,352 for seven (unit bench) | sign-off bench, `8cb1477` |
| fits missed | 0 | 0 | sign-off bench, `8cb1477` |
| cells | about 33,000 (locked planned size 66,000) | 58,311 at four channels | synthesis, `8cb1477` (`runs/first_synthesis.rst`) |
| utilization | 53% at the start | 52.9% | floorplan check, `8cb1477` |
| clock insertion, skew | 3.5 ns, 0.6 ns | not built yet | |
| hold buffers | under 8% of cell area | not built yet | |
| static IR drop | 1.6% at the bench's peak, 2% in shift | not run yet | |
| DRC, LVS, antennas, density | clean | not run yet | |

## Closed and open

Closed: specification (`doc/plan.rst`, `doc/interface.rst`), review table
(`doc/design_review.rst`), reference models (`model/`), full-size RTL, the
top-level testbench with twelve runs passing on the RTL, constraints for the
three modes, and the flow through placement with its checks, equivalence of
the placed netlist with the RTL and the early sign-off.

Open, each listed in `signoff/pending` or `tb/pending` with its reason: the
clock trees, routing, GDS and the whole sign-off; scan stitching; the own
scripts for scan shift, BIST on the netlist, four-state reset, clock
insertion and skew, hold-buffer area and shift-mode IR drop; cells over the
plan's 33,000.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the models' unit tests, checks the committed bench cases against
their generator, runs sign-off's lock, design, bench, coverage and mutants
checks, then the flow through placement with its checks, the equivalence of
the placed netlist with the RTL, the floorplan rule check and sign-off's
early run on the placed design. Other targets: `make synth`, `make floorplan`,
`make place`, `make report`, `make picture`.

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
| `flow/` | floorplan, SRAM placement, scan swap, grid, placement and report scripts |
| `scripts/` | own checks (floorplan rules) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review table |
| `runs/` | run table and records |
| `tools/` | tool-specific commands, versions and notes |
