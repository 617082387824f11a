Revision B of the six-channel part
==================================

Revision B (``medll6b``, release 1.3) lays the six-channel part out again
from release 1.2's sources with the IDCODE's version set to 2
(``doc/plan.rst``, "Revision B of the six-channel part"). This record covers
the rebuilds of the earlier releases, the wire model, the flow's timing
session, the floorplan, the spare cells, the trial layouts and the release
layout with its sign-off.

Sources
-------

``revision/medll6b/rtl.patch`` changes one line of the package after ECO 1's
patch: ``IDCODE_VALUE`` becomes 32'h24D16001. ``revision/medll6b/tb.patch``
makes the top-level bench and the BIST netlist check expect it. make copies
the frozen RTL with the derivative's package and the benches into
``build/medll6b/src`` and applies ECO 1's patches and then these, with no
fuzz (``flow/sources.mk``, which ECO 1's build now shares). On the patched
copy sign-off's lock, design and bench checks passed, with the bench's
figures unchanged: 4,099 fit cycles, 24,431 cycles from dump to update, no
fit missed (``signoff run signoff/medll6b.toml --only lock,design,bench`` at
the working tree of ``a514fb8``).

Earlier releases
----------------

``constraints/board.tcl`` no longer sources the sign-off command's SDC
helper. That file is an input of every stage from synthesis on, so the three
released parts were rebuilt from empty build folders by ``make THREADS=8
route`` and ``make THREADS=8 CHIP=medll6_eco1 route`` in clean checkouts of
``a514fb8``, which made the routed databases that their hand-off reports
name:

======= ================================= =================
release routed database                   sha256
======= ================================= =================
1.0     ``build/medll/final.odb``         ``82b3194d...``
1.1     ``build/medll6/final.odb``        ``5121ef75...``
1.2     ``build/medll6_eco1/final.odb``   ``8f9ce467...``
======= ================================= =================

The revision's settings enter the shared stage scripts only when make gives
them (``FLOW_WIRE_MODEL``, ``FLOW_SESSION``, ``FIT_BAND``, ``UNIT_REGIONS=block``,
``SPARE_PITCH``), and the released parts were built again at the release
commit to show it (below).

Wire model
----------

``make CHIP=medll6 wire-model`` fits the flow's wires to sign-off's
extraction of the six-channel part's routed chip, rebuilt by make at
``a514fb8`` (``build/medll6/final.odb``, ``5121ef75...``). It runs
sign-off's ``slack`` check for the SPEFs, writes the global route's and the
placement estimate's lengths net by net from ``5_2_repaired.odb`` and
``4_cts.odb``, and fits with ``scripts/wire_fit.py``. Sign-off writes three
SPEFs of one extraction: the typical one, and the slow and fast ones with the
capacitance scaled by 1.12 and 0.88 and the resistance by 1. The fit reads
the typical one. Clock nets and the 23 nets on non-default rules are left
out, and each via's resistance from the technology LEF is taken off a net's
resistance before the fit. A layer needs 200 nets and 2,000 um of wire, and
every value must lie within 0.3 to 3 times the LEF's. The fit stops
otherwise, which the rule shows on the same DEF with its Metal1 wires moved
to Metal2 (``Metal1 has 0 nets``).

A first fit on the routed lengths priced the global-route estimate 0.51 ns
too slow (-0.482 ns against sign-off's +0.028 ns), because the global router
puts more wire on the upper layers than detailed routing does (Metal5 1.79
times its routed length, Metal4 1.34, Metal2 and Metal3 0.75). The model
therefore fits capacitance on the global route's layer lengths and
resistance on the routed wires (``runs/wire_fit.txt``):

======== ============== ============== ============= =============
layer    C, fitted      C, platform    R, fitted     R, platform
         (pF/um)        (pF/um)        (kohm/um)     (kohm/um)
======== ============== ============== ============= =============
Metal1   5.12e-05       1e-10          6.95e-04      8.55e-03
Metal2   1.56e-04       1.69e-04       4.57e-04      2.54e-03
Metal3   1.65e-04       1.83e-04       4.52e-04      1.54e-03
Metal4   1.40e-04       1.66e-04       4.42e-04      6.31e-04
Metal5   1.32e-04       8.57e-05       4.42e-04      6.84e-04
======== ============== ============== ============= =============

The placement estimate takes 1.64e-04 pF/um and 1.28e-03 kohm/um for signal
nets (routed length 1.061 times the Steiner length) and 2.45e-04 pF/um for
clock nets (1.597 times). Every value is given at the slow corner's scale
(1.12) to every scene. ``set_layer_rc -corner`` reaches only the scenes of
``define_corners``, not those that ``flow/modes.tcl`` defines, so the fast
scenes get the slow corner's wires too, as they got the platform's before.

A per-layer model cannot follow crowding: lone wires extract near the LEF's
value and crowded ones at up to twice it. On nets over 200 um the
global-route estimate with the model has a mean error of -1.7% and 67% of
the nets within 15%; a few nets that changed after the repaired database
make the rms large (0.94). Checked against sign-off's extraction of the
routed chips, on nets over 200 um:

==================== ========== ============================ ========== ============
part                 model      estimated / extracted (pF)   mean error within 15%
==================== ========== ============================ ========== ============
``medll6``, fitted   fitted     407 / 426                    -3.5%      64.8%
``medll6``           platform   329 / 426                    -22.0%     29.7%
``medll``, held out  fitted     313 / 334                    -5.0%      65.0%
``medll``            platform   251 / 334                    -23.9%     26.4%
==================== ========== ============================ ========== ============

Func setup at the slow corner on the repaired global-route database, against
sign-off on the routed chip, with sign-off's Liberty on both sides:

=================== ============================ ============================ ================================
part                model, global route          sign-off                     note
=================== ============================ ============================ ================================
``medll6``          -0.034 (``product_q[38]``)   +0.028 (``product_q[38]``)   same endpoint, 0.062 apart
``medll6``,         +0.282 (a ``scan_out`` port)                              the platform's model
platform model
``medll``, held out +0.297 (``product_q[37]``)   +0.381 (``scan_out[0]``)     0.084 apart; on ``product_q[37]``
                                                                              sign-off reads +0.574
=================== ============================ ============================ ================================

On release 1.0 the global-route path to ``product_q[37]`` starts at
``u_state_mem``'s read register, whose SRAM clock lead the ECO stage sets
again in four rounds after the repaired database, which is the likely cause
of the 0.28 ns. That was not traced. With the kit's Liberty the global-route
figures are 0.24 to 0.27 ns lower (-0.300 ns on ``medll6``).

Timing sessions
---------------

The flow's two-corner session, opened as the clock-tree, route and ECO
stages open it, was timed on the rebuilt release 1.1 layout with sign-off's
Liberty and SPEFs. ``define_corners slow fast`` makes scenes named ``slow``
and ``fast``, which become capture mode's, and ``read_spef -corner slow``
gives the file to that scene alone. The func and shift scenes keep the wires
they had, none on a database just read, so the path into
``u_ref_mem4``'s data input 26 had no wire delay (launch clock at 0.939 ns
against 1.152 ns) and read -0.241 ns of hold at the fast corner, where
sign-off reads +0.356 ns. The generated clocks at the group gates, which the
machine's notes name as a cause of such misses, play no part here: once
every scene has the SPEF, the two-corner session gives the one-corner
figures, clock latencies included. It is also the likely cause of the SRAM
leads that an earlier record saw differ by about 0.1 ns with both corners
loaded: with the fix every lead equals the one-corner figure, but on this
layout the difference without it was at most 11 ps, so the 0.1 ns itself
was not reproduced. ``flow/session.tcl`` (revision B,
``FLOW_SESSION=per_scene``) gives each ``read_spef -corner`` to every scene
of that corner. The repairs of the clock-tree and route stages run on
estimates, which reach every scene already, so only the ECO stage's
extracted session changes.

``make session-check``, run on the same layout with ``FLOW_SESSION``
given, with the session and the unfixed one:

======= ====== ===== ========== ========== ========== =============================
mode    corner check sign-off   session    unfixed    endpoint
======= ====== ===== ========== ========== ========== =============================
func    slow   setup +0.0280    +0.0261    +0.7732    ``product_q[38]``
func    slow   hold  +0.1476    +0.1482    -0.5709    ``u_ref_mem2`` data input 2
func    fast   setup +3.9767    +3.9768    +4.1717    ``scan_out[0]``
func    fast   hold  +0.0214    +0.0217    -0.2412    ``u_ref_mem2`` data input 2
shift   slow   setup +2.5797    +2.5785    +4.4045
shift   slow   hold  +0.3265    +0.3266    +0.2371
shift   fast   setup +7.0518    +7.0519    +7.6460
shift   fast   hold  +0.1037    +0.1038    +0.0660
capture slow   setup +2.5797    +2.5785    +2.5785
capture slow   hold  +0.3099    +0.3108    +0.3108
capture fast   setup +7.0518    +7.0519    +7.0519
capture fast   hold  +0.1037    +0.1038    +0.1038
======= ====== ===== ========== ========== ========== =============================

Every row agrees within 2 ps, and on the top 100 endpoints of each mode
within 18 ps (the largest at ``u_state_mem``'s address input 0 in func hold,
not traced). With the kit's Liberty the session reads up to 0.41 ns less
setup and 37 ps less hold than sign-off, the Liberty difference itself.

Floorplan
---------

Release 1.1's worst paths ran from the fit engine's sequencer across a band
1,937 um wide and 380 um tall into the multiplier. Revision B lowers the
middle row of SRAMs by 260 um (``FIT_BAND=680``) and gives the fit engine a
block 1,150 um wide and 640 um tall in the middle of the band
(``UNIT_REGIONS=block``, ``FIT_WIDTH=1150``), with the same 736,000 um2. The
SRAM wrappers and collars are left out of the block's group, so they are
placed at their SRAMs' pins.

The first placement of the block (trial 0 below) left the band's ends free,
and global placement spread two channels into them, each split across the
die from the rest of its cells. The second gives the band's east end to the
packet parser and builder (``host_interface``, 6,558 cells in 238,976 um2),
between the fit engine's results and the host pads, and keeps global
placement out of the west end below an 80 um strip for the collars with a
soft blockage. The channels then lie in the south half, each in one piece
(``doc/images/medll6b_placed_units.png``). The scan stitching stage set its
stripe edges at 961, 1,530 and 1,905 um by flop count, so the chains stayed
balanced (1,386 and 1,387 flops).

Spare cells
-----------

``flow/spares.tcl`` runs after scan stitching and places a cluster at each
point of a 10 x 10 grid over the core (pitch 193.68 um in x and 193.54 um in
y) that clears the SRAMs and their 20 um halos: 68 clusters, 32 points
falling in halos. Each cluster holds two NAND2, two NOR2 and two inverters,
a MUX2, an AOI21, an OAI21, a buf_4 and a scan flop (sdfrbpq_1) in three
rows, 748 spares in all with 272 tie-low cells, each driving at most eight
pins. Every input is tied low, the flop's clock and reset too, so the flop
is held in reset and is no sink of any tree. The cells stand on legal sites,
and dont_touch and FIRM keep the repairs and legalization from changing or
moving them. On a placed trial of the six-channel part with the spares,
sign-off's ``structure`` (7 of 7) and ``equiv`` (6 of 6, 11,178 registers'
next states) passed, with the same figures as without spares, and the tree
builder ran with the same 11,113 ``test_clk`` sinks.

Trials and the release layout
-----------------------------

Each layout was built by make with eight threads. The stage figures were
taken afterwards by ``scripts/stage_timing.tcl`` on each stage's database
with the release's wire model: the flow's session with the kit's Liberty
(what the stages repair with) and with sign-off's copy. Placement is timed
with ideal clocks and the placement estimate, the tree stage with
propagated clocks and the placement estimate, the repaired global route with
the global-route estimate. Setup is the worst func path at the slow corner,
hold the worst func path at the fast corner; "registers" is the worst setup
path that ends at a register.

Trial 0 placed the fit-engine block alone, with the platform's wires. Its
tree stage reported -0.155 ns at ``scan_out[2]``, and the placement split
two channels across the die, which the second floorplan mended. It was not
routed.

Trial 1 had the second floorplan, the spares and a first wire model fitted
on routed lengths (its capacitance 10% to 120% above the release model's on
Metal1, Metal4 and Metal5), without the session fix. It was routed, and
sign-off's ``slack``, ``clocks`` and ``electrical`` checks ran on it.

The release layout is ``make CHIP=medll6b`` at ``fb69d5f`` in a clean
checkout, from an empty build folder.

============================= ============================== ==============================
stage (func)                  trial 1                        release layout
============================= ============================== ==============================
placement, kit / sign-off     +1.040 / +1.117                +0.944 / +0.946 (``scan_out[0]``)
Liberty                       (``product_q[39]``)            registers +0.966 / +1.111
tree, kit / sign-off          +0.249 / +0.313                +0.166 / +0.245
                              (``scan_out[2]``)              (``scan_out[2]``)
  registers                   +0.385 (kit)                   +0.365 / +0.778
  hold, fast                  +0.090 (kit)                   +0.093 / +0.104
global route, kit / sign-off  +0.344 / +0.418                +0.306 / +0.380
                              (``scan_out[5]``)              (``scan_out[2]``)
  registers                   +0.521 / +0.845                +0.627 / +1.029
                              (scorer ``power_1_q[6]``)      (scorer ``power_1_q[0]``)
  hold, fast                  +0.099 / +0.107                +0.100 / +0.108
sign-off, setup               +0.443 (``scan_out[2]``)       +0.402 (``scan_out[2]``)
  registers                   +1.023 (scorer ``power_1_q``)  +1.097 (``u_ref_mem1`` read
                                                             register, bit 17)
  hold                        +0.059 (``u_state_mem`` data   +0.050 (``u_out_mem`` data
                              input 5, fast)                 input 18, fast)
  shift and capture           setup +2.811, hold +0.101      setup +1.628, hold +0.109
clock skew, insertion         0.478 ns, 3.212 ns             see below
============================= ============================== ==============================

On the release layout the global-route figure with sign-off's Liberty
(+0.380 ns) lies 0.022 ns below sign-off's on the same endpoint
(``scan_out[2]``), within the 0.10 ns that the plan asks. Between registers
the global route reads +1.029 ns at the scorer and sign-off +1.097 ns at an
SRAM read register, 0.068 ns apart. On the scorer's endpoint sign-off reads
+1.216 ns, so the global route is 0.19 ns pessimistic there; the ECO
stage's lead and skew rounds after the global route shift the clocks of
both ends, and that share was not separated. The kit's Liberty reads 0.07 to 0.40 ns less
setup than sign-off's copy at every stage.

Release 1.1's worst path ran from ``u_sequencer.delay_q[9]`` into the
multiplier at +0.028 ns. In revision B the multiplier's worst endpoint
(``product_q[24]``, from the sequencer's ``phase_q[0]``) has +1.239 ns, and
every register-to-register path has at least
+1.097 ns at sign-off, and the worst setup path is the ``scan_out[2]`` port
path, whose slack follows the clock tree's latency to the last flop of the
chain. The high-fanout sequencer registers therefore no longer bind, and no
RTL change was needed.

Whole run of the release layout
-------------------------------

``make signoff CHIP=medll6b THREADS=8 SIGNOFF_FLAGS=--record`` ran in a
clean checkout of ``3019b76`` from an empty build folder. No stage input
changed between ``fb69d5f`` and ``3019b76``, and the build repeated the
release layout's figures at every point read: the tree stage's worst slacks
(+0.166 ns setup, +0.093 ns hold with the kit's Liberty), the global route's
+0.380 ns at ``scan_out[2]`` with sign-off's Liberty
(``scripts/stage_timing.tcl`` on ``5_2_repaired.odb``), the ECO stage's
skew of 0.498 ns and the views, which sign-off's ``rebuilt`` check held
equal to those committed from the ``fb69d5f`` build. The routed database's
sha256 is ``b24b3795...``. An earlier start of the same run, in another
clean checkout, was cut off by a stop of the machine after 14 checks had
passed; it was not resumed, and this run started from nothing.

Sign-off ended ``SIGNOFF PASS``, 31 checks passed (``frozen``, ``levels``
and ``record`` not applicable in a recording run), both goals among them:

================================== ===================== ===================================================
figure                             value                 where
================================== ===================== ===================================================
setup, func, slow                  +0.402 ns             ``scan_out[2]``, from channel 5's ``held_i[159]``
setup between registers            +1.097 ns             ``u_ref_mem1`` read register, bit 17
setup, fit engine's scorer         +1.216 ns             ``power_1_q[0]``, from the correlator's lane I
hold, func, fast                   +0.050 ns             ``u_out_mem`` data input 18, from the packet builder
hold, shift and capture            +0.109 ns (fast)      the TAP's status toggle synchronizer
setup, shift and capture           +1.628 ns (slow)      recovery of ``stamp_q[15]`` from ``rst_n``
clock slew at registers            112.8 ps (typical)    ``u_state_mem``'s read register, bit 31
static IR drop, func               0.245%                2.94 mV on VDD at 61.96 mW
cells                              67,377 (63,680        11,166 registers
                                   without buffers
                                   and ties)
coverage                           98.2% lines,
                                   95.9% branches
mutants                            29 of 30, 17 of 20    survivors 29, 90, 94 and 99, those of release 1.1
faults                             2 of 2 caught         stuck state-memory bit (BIST), IDCODE version lost
================================== ===================== ===================================================

Sign-off's ``rtl`` check passed with 220 of 34,834 compare points resting
on 20,000 random cycles rather than a proof (the gold generators' chip
registers), as it notes.

The own checks that end ``make signoff`` all passed on the same layout:

================================ ======================================================================
check                            result
================================ ======================================================================
``make clock-report``            insertion 3.210 ns (late 3.419 ns), skew 0.498 ns over 10,908 sinks;
                                 SRAM leads 0.223 to 0.272 ns, 8 of 8; the untreed placement fails
``make hold-area``               1,262 hold cells, 1.01% of cell area (0.40% into SRAM pins); the
                                 padded layout fails
``make shift-hold``              slow +0.311 ns (group 0), fast +0.094 ns (host group), every group
                                 met
``make shift-ir``                0.351% typical, 0.356% slow, both in phase 2 on VDD; sixteen times
                                 the activity fails
``make netlist-checks``          BIST passes on the routed netlist with IDCODE 0x24D16001 and fails
                                 on each of four stuck bits as required; four-state passes on the
                                 netlist and the RTL; scan trace and shift pass on all eight chains
``make floorplan-check``         utilization 52.7%; chains 6 x 1,386 and 2 x 1,387 flops (0.07%
                                 apart), 68 spare scan flops on no chain
``make spare-list``              748 spares and 272 ties in 68 clusters, 0.93% of the routed chip's
                                 80,498 standard cells (1.00% of the 74,510 when the spare stage ran);
                                 pitch as placed 193.9 um in x and 196.6 um in y; the 250 um grid fails
``make session-check``           the 12 rows within 2.2 ps of sign-off; unset, func fast hold reads
                                 -0.263 ns and fails
================================ ======================================================================

The release run, ``signoff run signoff/medll6b.toml --release`` in the same
checkout at ``2fe89b8`` (which adds the record's rows and the spare list's
header to ``3019b76``), ended ``SIGNOFF PASS`` with 32 checks, lock and
record included (``runs/medll6b_signoff_excerpt.txt``).

A pattern load takes the longest chain, 1,387 shifts, in each of the four
staggered shift phases: 5,548 ``test_clk`` cycles, as in release 1.1.

Timing with the kit's Liberty
-----------------------------

``make reports CHIP=medll6b REPORT_LIBERTY=kit`` times the same layout on
sign-off's parasitics with the kit's current copy of the standard-cell
Liberty, each mode and corner in a session of its own
(``runs/medll6b_handoff_timing_kit.rst``), and ``make reports CHIP=medll6b``
with sign-off's copy (``runs/medll6b_handoff_timing.rst``):

======== ====== ============================== ============================== ===================================
mode     corner setup, sign-off / kit (ns)     hold, sign-off / kit (ns)      worst endpoints (kit)
======== ====== ============================== ============================== ===================================
func     slow   +0.402 / +0.327                +0.246 / +0.189                ``scan_out[2]``; ``u_dump_mem`` data input 11
func     fast   +3.975 / +3.923                +0.050 / +0.029                ``scan_out[2]``; ``u_out_mem`` data input 18
shift    slow   +1.625 / +1.573                +0.324 / +0.315                recovery of ``stamp_q[15]``; a channel 5 scan input
shift    fast   +6.703 / +6.674                +0.109 / +0.095                recovery of ``stamp_q[15]``; a host FIFO synchronizer
capture  slow   +1.625 / +1.573                +0.324 / +0.315                as shift
capture  fast   +6.703 / +6.674                +0.109 / +0.095                as shift
======== ====== ============================== ============================== ===================================

Every mode meets setup and hold at both corners with the kit's Liberty.
Hold with it is thinner than the revision's goal of +0.040 ns, which
sign-off measures with the platform's copy.

Against release 1.1
-------------------

============================ ============================= ================================
figure                       release 1.1 (``medll6``)      revision B (``medll6b``)
============================ ============================= ================================
setup, func, slow            +0.028 ns (``product_q[38]``) +0.402 ns (``scan_out[2]``)
setup between registers      +0.028 ns                     +1.097 ns
multiplier's worst endpoint  +0.028 ns (``product_q[38]``) +1.239 ns (``product_q[24]``)
setup with the kit's Liberty -0.268 ns                     +0.327 ns (``scan_out[2]``)
hold, func, fast             +0.021 ns                     +0.050 ns
hold with the kit's Liberty  not measured                  +0.029 ns (fast)
clock skew, insertion        0.519 ns, 3.127 ns            0.498 ns, 3.210 ns
SRAM clock leads             0.247 to 0.272 ns             0.223 to 0.272 ns
hold cells                   0.88% of cell area            1.01%
cell area                    1,339,800 um2                 1,357,614 um2 (748 spares in it)
wire length                  4.884 m                       5.256 m
func power, IR drop          62.64 mW, 0.256%              61.96 mW, 0.245%
shift IR drop, slow          0.350%                        0.356%
clock slew at registers      66.6 ps                       112.8 ps
============================ ============================= ================================

The wire length grew 7.6%; which nets grew was not traced. The clock slew at registers rose to 112.8 ps
(limit 150 ps) at ``u_state_mem``'s read register; it was not traced.

What failed on the way
----------------------

- The first wire fit, on routed lengths, priced the global route 0.51 ns
  too slow (above, "Wire model").
- Trial 0's placement split two channels across the die, and its tree stage
  read -0.155 ns at a ``scan_out`` port (above, "Trials and the release
  layout").
- The flow's two-corner session read -0.241 ns of func hold where sign-off
  read +0.356 ns, until each SPEF reached every scene (above, "Timing
  sessions").
- The first whole run of the release layout was cut off by a stop of the
  machine and started again from an empty build folder.
