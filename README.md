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

Two parts are on offer, laid out again in release 1.6 from the frozen RTL
with release 1.5's four mends and a new FIFO reset: revision B of the
four-channel part (`medllb`, IDCODE 0x34D11001) and revision C of the
six-channel part (`medll6c`, IDCODE 0x54D16001), so that two six-channel chips serve a twelve-satellite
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

## Release 1.6

This is release 1.6. Both parts on offer are laid out again, with the FIFO
reset that brings `host_rx_ready` back within eight `host_clk` cycles of a
reset's release. The whole and release sign-off runs of both layouts end
`SIGNOFF PASS`, with revision C's margin goals, and every own check passes
on them, so **`medllb` and `medll6c` are signed off**.

Why: release 1.5's FIFO mend began its reset handshake only when the side
in reset left it, and then took two round trips, so `host_rx_ready` rose up
to ten `host_clk` edges after a reset's release, past the eight cycles that
the interface gave up to release 1.4 (`doc/design_review.rst`, row 103).

What changed, each in `doc/plan.rst` ("Release 1.6: host_rx_ready within
eight cycles again") and `runs/release_1_6.rst`:

- sources: `async_fifo` in `revision/medllb/rtl.patch` and
  `revision/medll6c/rtl.patch`, so all three FIFOs of both parts. No pointer
  moves at one side's reset: the read side, while it is closed, takes the
  write pointer as its own, which empties the FIFO. The write side's
  synchronizers run through its reset, so its hold falls on the first edge
  after the release; after a read-side reset the write side reports once it
  has seen the read side's hold for three edges, and the read side then
  takes its pointer. Both pointers reset only while both sides are in reset,
  when neither reads, which gives them known values after power-up. The
  IDCODEs carry versions 3 (0x34D11001) and 5 (0x54D16001), since each
  layout stitches its chains anew. `rtl/` and `tb/` equal the lock;
- tests: `make check-ready-time` holds the bound of eight again, with
  `host_rst_n` low for 1 to 6 `host_clk` cycles and `rst_n` for 8 to 40
  `clk` cycles at 41 phases each, both together, and `clk` started after a
  power-up release; release 1.5's FIFO
  (`tests/faults/async_fifo_two_round_trips.patch`) must fail it, and does,
  with 10 edges. `make check-fifo-reset` still passes and the frozen FIFO
  still fails it;
- layouts: new runs with release 1.5's settings. Their first runs passed
  sign-off but missed the clock report's skew limit (`medllb` 0.633 ns
  against 0.6 ns, `medll6c` 0.573 ns against revision B's 0.55 ns), so the
  ECO stage on the routed chip has skew steps of its own for these two parts
  (`ECO_SKEW_STEPS=1`, `flow/eco.tcl`): it aims at the part's own limit,
  makes the lead buffers in front of the latest sinks larger, and puts a
  buffer in front of the earliest sinks where a smaller driver will not do,
  an SRAM clock pin among them while its lead stays in the window. Without
  the setting the stage is that of the earlier releases;
- revision C's chain ends: both chains of the dump SRAM's group end on its
  read registers, and a chain's last flop starts the func-mode path to its
  `scan_out` pad at its clock. With their SRAM lead buffers, and the skew
  steps that moved them with the SRAM, `scan_out[1]` read +0.127 ns against
  the goal of +0.20 ns. The ECO stage now first clocks those two registers
  from the tree net in front of their lead buffers (`SCAN_END_LEAD=none`,
  `medll6c` only); their own read paths keep more than 3 ns.

    make signoff CHIP=medllb
    make signoff CHIP=medll6c

build each part from its patched sources to a filled GDS, build the views
and run the whole sign-off of `signoff/medllb.toml` or
`signoff/medll6c.toml` and the own checks.

What was run:

- `medllb`: layout built at `8962e9c` (views committed at `0f0f934`); the
  whole run, `make signoff CHIP=medllb THREADS=7 SIGNOFF_FLAGS=--record` at
  `0f0f934`: `SIGNOFF PASS`, 31 checks, every own check passed. The same
  layout was rebuilt from empty build folders at `3bf825c` (views equal to
  the committed ones, `final.odb` sha256 `2b1d7fd7...`), and the release
  run, `signoff run signoff/medllb.toml --release` at `dd86595` on it:
  `SIGNOFF PASS`, 32 checks (frozen and levels not applicable);
- `medll6c`: layout built at `dd86595` from the placement of the rebuild at
  `3bf825c`, whose stages that commit leaves as they were (views committed at
  `ab401b7`, `final.odb` sha256 `86b74d7c...`); the whole run, `make signoff CHIP=medll6c THREADS=8
  SIGNOFF_FLAGS=--record` at `ab401b7`: `SIGNOFF PASS`, 31 checks (frozen,
  levels and record not applicable), every own check passed; the release
  run, `signoff run signoff/medll6c.toml --release` at `ab401b7` on the same
  layout: `SIGNOFF PASS`, 32 checks (frozen and levels not applicable);
- `make check-ready-time` and `make check-fifo-reset` for both parts, the
  hand-off reports (below) and CI (below).

| target | specification | `medllb` (revision B, four channels) | `medll6c` (revision C, six channels) | run |
|---|---|---|---|---|
| `host_rx_ready` after a reset's release or a late `clk` | interface: within eight `host_clk` cycles | 6 edges at worst (4 after `host_rst_n`; release 1.5's FIFO 10, the frozen RTL 6) | 6 edges at worst | `make check-ready-time` |
| the four faults of release 1.5 | each mended, with a test that fails before | each test passes; each fails on the frozen sources | the same | sign-off bench and faults; `make check-fifo-reset` |
| IDCODE | a version of its own for each layout | 0x34D11001 | 0x54D16001 | sign-off bench; `make check-bist-netlist` |
| core clock | 100 MHz, slow corner, 3% uncertainty, 5% OCV | setup +0.362 ns (`scan_out[2]`, func) | setup +0.318 ns (`scan_out[6]`, func) | sign-off |
| hold | 50 ps uncertainty, slow and fast, every mode | +0.043 ns | +0.108 ns | sign-off |
| margin goals | revision B, kept by C: setup at least +0.20 ns, hold at least +0.040 ns | none | met: setup +0.318 ns, hold +0.108 ns | sign-off goals |
| shift and capture | 50 MHz test clock, four staggered groups | setup +1.079 ns | setup +2.049 ns | sign-off |
| fit cycles, dump to update, fits missed | at most 5,000; at most 32,000; 0 | 4,081; 16,286; 0 | 4,099; 24,431; 0 | sign-off bench |
| clock insertion, skew | 3.5 ns, 0.6 ns (revision B: 0.55 ns) | 3.031 ns, 0.570 ns | 3.113 ns, 0.517 ns | `make clock-report` |
| SRAM clock lead | 0.2 to 0.3 ns | in the window, 8 of 8 | 0.210 to 0.286 ns, 8 of 8 | `make clock-report` |
| own checks | hold area, shift hold, shift IR, four-state, scan shift, BIST on the netlist (and C's spares and floorplan) | all pass | all pass | `make own-checks` |
| DRC, LVS, antennas, crossings, equivalence | clean | clean | clean | sign-off |
| cells | at most 1.5 times the planned size | 54,746 without buffers and ties | 63,690 without buffers and ties | sign-off size |
| the same chip with the kit's Liberty; `scan_en` | revision B, kept by C: met in every mode | setup +0.284 ns, hold +0.038 ns (func); +1.012 ns, +0.063 ns (shift and capture); `scan_en` +25.7 ns setup, +19.1 ns hold (capture, slow) | setup +0.271 ns, hold +0.095 ns (func); +1.993 ns, +0.095 ns (shift and capture); `scan_en` +23.9 ns setup, +18.8 ns hold (capture, slow) | `make reports`, `REPORT_LIBERTY=kit` |

The figures come from the whole runs named above; the release runs read the
same. Release 1.5's account is
in `runs/earlier_releases.md`, and `runs/release_1_6.rst` has this release's
runs and trials.

## Closed and open

Closed: the specification (`doc/plan.rst`, with the sections on the
derivative, on functional ECO 1, on revisions B and B1 and on releases 1.5
and 1.6,
and `doc/interface.rst`), the review table (`doc/design_review.rst`, cases
1 to 103), the integration notes (`doc/integration.rst`), the reference
models, the frozen RTL, the top-level testbench with twelve runs at four and
six channels, the FIFO reset bench, the constraints of the three modes, the
flow from synthesis to a filled GDS for both outlines with revision C's hold
stage and chain ends, the two parts of release 1.6 with their patches,
tests, sign-off configurations and goals (met), the hand-off views of every
build and the reports of the parts on offer, and the own checks.
`signoff/pending` is empty.

Open: nothing of the specification, of the revisions' targets or of the
reset bound of this release; no locked limit misstates the requirements.

Known weaknesses, which no check fails on:
- the FIFO reset relies on two orders of arrival across its synchronizers:
  the read side sees the write side's hold fall no later than the first word
  after it (two write edges later), and the write side's report of the read
  side's hold no earlier than its last word (two write edges before), which
  the constraints' 10 ns bound on each crossing keeps at the FIFOs' clocks;
  sign-off's crossing check passes each bit and does not judge the
  recombination or the pointers' reset from the other side's reset
  synchronizer (an entry of scheme `other`), which the FIFO bench covers with
  delays of 0.1 ns on the handshake;
- the FIFO bench's stress runs (`+skew_seed=1` to `24` with `+meta_ps=300`,
  not part of the check) report 16 errors in 10 of 24 runs, where release
  1.5's FIFO had none: each is a word that the write side took, with
  `wr_ready` high, after a short read-side reset had been released and
  before the read side's handshake ended, which the bench counts as taken
  during the reset (`runs/release_1_6.rst`, "Random synchronizer delays");
- the ECO stage's skew steps put clock buffers (`skew_delay`) into the
  routed tree and move an SRAM's clock pin until the next round restores its
  lead; they were written for these two layouts, and earlier releases' builds
  run without them (their rebuild: "Building and testing");
- the mutants checks leave survivors that are equivalent at the pins by
  inspection: `medllb`'s release run mutants 28, 97 and 90 (review rows 24
  to 26) and 103, a redundant clear of the fit sequencer's `segment_q`,
  which `medll6c`'s draw proves equivalent (row 102); `medll6c`'s runs
  mutants 28 and 98 (rows 24 and 25);
- revision C's two read registers that end chains 0 and 1
  (`u_dump_mem.read_data[25]` and `[32]`) are clocked without their SRAM
  lead, with 3.26 ns and more of slack on their read paths (a session with
  the flow's constraints on the routed chip); the clock report
  counts them in the dump SRAM's mean lead (0.234 ns), and the ECO stage's
  lead steps leave them out;
- `medllb` keeps release 1.0's targets, which hold no margin goal and no
  timing with the kit's Liberty; this layout meets timing with it in every
  mode, with hold at +0.038 ns (func, fast), below the +0.040 ns that
  revision C's goal asks of `medll6c`;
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
`host_rx_ready`, which release 1.5's FIFO must fail. It passed with an empty
`HOME` in a clean clone of `5bc4031` in 11 minutes 42 seconds, beside a
rebuild of `medll6c`; later commits change documents and run records only.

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

Release 1.6's flow changes (the ECO stage's skew steps and revision C's
chain-end step) leave the earlier builds as they were: `make route` for
`medll`, `medll6` (eight threads) and `medll6b` (six) in a new build folder
of a clean clone at `5bc4031` rebuilt the routed databases of releases 1.0,
1.1 and 1.3 with their released checksums (`82b3194d...`, `5121ef75...`,
`b24b3795...`), and `medllb`'s stages from the tree on, made again at
`0b33673`, gave the signed-off `final.odb` (`2b1d7fd7...`) again, as did
`make CHIP=medll6c THREADS=8 route` in the same clone for `medll6c`
(`86b74d7c...`).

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
| `runs/` | run table, records (releases 1.5 and 1.6 in `runs/release_1_5.rst` and `runs/release_1_6.rst`), sign-off figures (`signoff.csv`), the wire fit, the spare lists of revisions B, B1 and C and revision B1's bridge run on revision B (generated) |
| `tools/` | tool-specific commands, versions and notes |
