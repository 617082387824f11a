Functional ECO 1 of the derivative
==================================

Release 1.2 gives the six-channel part its own IDCODE (0x14D16001) and puts
the channel count into byte 9 of ``STATUS``, as a functional ECO on release
1.1's routed database (``doc/plan.rst``, "Functional ECO 1 of the
derivative"). This record covers the patch, the trials that shaped the ECO
stage, the release layout and its sign-off.

Patch
-----

``eco/medll6_eco1/rtl.patch`` changes two lines of the derivative's package
and packet builder: ``IDCODE_VALUE`` becomes 32'h14D16001, and the top 24
zero bits of ``status_payload`` become 16 zero bits and ``8'(NC)``.
``eco/medll6_eco1/tb.patch`` makes the top-level bench expect that IDCODE
and a channel count of 6 in every ``STATUS`` it takes, and the BIST netlist
check expect the same IDCODE. make copies the frozen RTL with the
derivative's package and the two benches into ``build/medll6_eco1/src`` and
applies both patches there with no fuzz.

On the patched copy, sign-off's bench passes every run with the derivative's
figures (4,099 fit cycles, 24,431 cycles from dump to update, no fit missed),
and the patched bench fails on the unpatched RTL's IDCODE and byte 9, as the
faults below show on the routed netlist.

Base database
-------------

Release 1.1's routed database was rebuilt twice from empty build folders
with eight threads: by ``make CHIP=medll6 route`` in a clean checkout of
``7040023``, and by ``make CHIP=medll6_eco1`` in a clean checkout of
``c8f8e92``, whose sub-make builds the derivative by its own rules. Both
gave ``build/medll6/final.odb`` with sha256 ``5121ef75d593...``, the
checksum that the derivative's hand-off report gives, and the first one's
routed DEF equals release 1.1's once the header is set aside.

Why a correction and not the synthesized cones
----------------------------------------------

Synthesis of the patched copy changes the next state of five registers
(``data_shift[12]`` to ``[14]`` in the TAP, ``stage_byte[1]`` and ``[2]`` in
the packet builder), but it draws the cells of every unit anew: the patched
netlist has 67,309 cells against 67,499, and the fit engine alone differs by
167 although its text did not change. The IDCODE edit alone or the packet
builder edit alone did the same. Building the operators as in the base run
changed none of it. The fan-in cones of the five registers in the patched
netlist hold 272 cells, and a structural match from the registers and ports
inwards found 27 of them in release 1.1's netlist. The ECO stage therefore
corrects each register's present input where the new function differs, and
sign-off's equiv and rtl checks prove the result.

Trials on a copy of the database
--------------------------------

Each trial ran ``eco/medll6_eco1/layout.tcl`` on a copy of release 1.1's
``final.odb`` with four threads, then parts of sign-off on the result.

===== ============================================================ ==========================================
trial what ran                                                     result
===== ============================================================ ==========================================
1     12 correction cells, checks on the changed registers only    routed with no violation; ``frozen`` 6 of
                                                                   6, 12 cells added, none removed or moved,
                                                                   40 nets rerouted
2     every net whose pins changed checked for slew, capacitance   stage stopped: ``state[1]``,
      and fanout                                                   ``byte_index[1]`` and ``[5]`` would drive 9
                                                                   loads against the Liberty's 8
3     a buffer for each such register output, taking over one of   ``frozen`` could not read the netlist: a
      its loads                                                    buffer and its output net had one name
4     the buffers renamed                                          ``frozen`` 6 of 6 (15 cells added, 45 nets
                                                                   rerouted), ``structure`` 7 of 7, ``rtl``
                                                                   7 of 7; ``equiv`` 5 of 6, 42 of 11,178
                                                                   registers undecided
4     the same layout against the ECO's synthesized netlist        ``equiv`` 6 of 6 in 45 s, ``size`` 2 of 2
      composed of units
===== ============================================================ ==========================================

The undecided registers of trial 4 were bits 31 to 51 of ``partial_q`` in
both lanes of the fit engine's correlator, whose accumulators the whole
synthesis of the patched copy had built otherwise than the base run. The
ECO's synthesized netlist now takes ``tap_controller`` and
``packet_builder`` from a synthesis of the patched copy and every other unit
from a synthesis of the derivative's own sources, which make requires to
equal the derivative's netlist once the source paths in its attributes are
set aside. Equivalence against it took 45 s.

The trials also showed that the fill cells, which the stage removes and
places again, are no part of ``frozen``'s placement or its cell counts, and
that the goal on ``nets_rerouted`` must leave room for neighbours that the
router moves (5 in trial 1, 7 in trial 4). Trial 4's result was the same as
that of the release layout, report for report.

One figure of the ECO stage's own timing session is not sign-off's: with
both corners loaded, it reads -0.263 ns of hold in func mode at
``u_ref_mem4``'s data input 26, before and after the ECO, where sign-off
read +0.021 ns on release 1.1. The session loads both corners at once, which
the flow's notes on corners warn about, and the stage therefore stops only on
a miss at the registers that it watches. Sign-off gives the figures below.

Release layout
--------------

``make CHIP=medll6_eco1`` at ``c8f8e92`` ran the stage on the rebuilt base
database with eight threads. Its report (``reports/eco_functional.rpt``)
equals trial 4's line for line. The stage routed the changed nets with no
violation left after the router's first repair pass and no antenna
violation, and found no slew, capacitance or fanout violation on the 38
nets whose pins changed.

============================================== ================ =====================
new cell                                       kind             place (um)
============================================== ================ =====================
``eco1_copy_u_core_u_tap_controller_state_1``  ``sg13g2_buf_1`` (1157.28, 400.68)
``eco1_capture_id_nor4``                       ``sg13g2_nor4_1`` (1170.72, 396.90)
``eco1_capture_id_nor2``                       ``sg13g2_nor2_1`` (1188.48, 404.46)
``eco1_capture_id_and4``                       ``sg13g2_and4_1`` (1160.16, 412.02)
``eco1_idcode_bit12``                          ``sg13g2_nor2b_1`` (1183.20, 423.36)
``eco1_idcode_bit13``                          ``sg13g2_or2_1`` (1181.76, 415.80)
``eco1_idcode_bit14``                          ``sg13g2_or2_1`` (1180.32, 423.36)
``eco1_copy_u_core_u_packet_builder_byte_index_1`` ``sg13g2_buf_1`` (1470.24, 1156.68)
``eco1_copy_u_core_u_packet_builder_byte_index_5`` ``sg13g2_buf_1`` (1504.32, 1168.02)
``eco1_status_count_nor4``                     ``sg13g2_nor4_1`` (1474.56, 1168.02)
``eco1_status_count_nor3``                     ``sg13g2_nor3_1`` (1510.56, 1111.32)
``eco1_status_count_and4``                     ``sg13g2_and4_1`` (1501.92, 1160.46)
``eco1_status_count_and2``                     ``sg13g2_and2_1`` (1509.12, 1141.56)
``eco1_status_byte9_bit1``                     ``sg13g2_or2_1`` (1577.76, 1005.48)
``eco1_status_byte9_bit2``                     ``sg13g2_or2_1`` (1575.36, 994.14)
============================================== ================ =====================

The three buffers took over ``u_tap_controller._339_/D`` (a gate of the
TAP's next state) from ``state[1]``, and the scan inputs of
``last_index[0]`` and ``byte_index[2]`` from ``byte_index[1]`` and ``[5]``.
The nets whose pins changed are the five old inputs (``_174_``, ``_176_``,
``_178_`` of the TAP, ``_2698_`` and ``_2463_`` of the packet builder), the
15 new cells' outputs, and the outputs of ``state[3:0]``,
``instruction[3:0]`` (``_002_`` for bit 0), ``kind[1:0]``,
``byte_index[5:0]``, ``u_host_reset_level.stage2_q`` and ``datapath_hold``
(``_1120_``). Sign-off counted 45 nets rerouted, so the router moved seven
neighbours' wires as well.

The stage's own timing session, before and after, at the watched D pins
(ns; setup at the slow corner, hold at the fast one):

========================== ================ ================
register                   before           after
========================== ================ ================
``data_shift[12]`` func    94.515 / 0.101   94.688 / 0.165
``data_shift[13]`` func    94.982 / 0.132   94.686 / 0.203
``stage_byte[1]`` func     6.293 / 0.241    5.672 / 0.385
``stage_byte[2]`` func     6.299 / 0.237    5.612 / 0.401
``stage_byte[0]`` func     6.251 / 0.278    6.139 / 0.278
``stage_byte[1]`` capture  12.481 / 0.301   11.959 / 0.411
========================== ================ ================

The session's absolute setup figures are not sign-off's (both corners and
all modes are loaded), but the changes are: the OR cell cost
``stage_byte[1]`` and ``[2]`` 0.6 to 0.7 ns in it, and the new loads on the
byte multiplexer's selects cost the other bits 0.1 to 0.2 ns.

Sign-off
--------

``make signoff CHIP=medll6_eco1 SIGNOFF_FLAGS=--record`` in a clean checkout
of ``63ca08f``:

.. code-block:: text

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        57 of 57 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       3 of 3 items passed
    SIGNOFF PASS medll6_eco1: 32 passed; not applicable: levels, record

``frozen``: ports, pins, pin order, outline, placement and clock tree with
0 changes. Goals: 15 cells added (at most 15), 0 removed, 0 moved, 45 nets
rerouted (at most 55). Faults: the stuck bit of the patched copy fails the
bench's BIST run; IDCODE bit 13 lost in the netlist makes the short bench
print ``IDCODE after reset 14d14001, expected 14d16001``; bit 1 of byte 9
lost makes it print ``STATUS channel count 4, expected 6``.

======================================= ===================== =====================
figure                                  release 1.1           release 1.2
======================================= ===================== =====================
setup, func, slow (ns)                  +0.028005             +0.028018
hold, func, fast (ns)                   +0.021408             +0.021410
hold, shift and capture, fast (ns)      +0.1037               +0.1037
setup, shift and capture, slow (ns)     +2.5797               +2.5796
``scan_en`` setup, hold (ns)            +24.343, +18.170      +24.342, +18.170
power, peak workload (mW)               62.64                 62.64
static drop (%)                         0.256                 0.256
clock insertion, skew (ns)              3.127, 0.519          3.127, 0.519
SRAM leads (ns)                         0.247 to 0.272        0.247 to 0.272
hold cells (% of cell area)             0.88                  0.88
shift hold, slow and fast (ns)          +0.301, +0.089        +0.301, +0.089
shift drop, typical and slow (%)        0.348, 0.350          0.348, 0.350
placed cells                            79,137                79,152
cell area (um2)                         1,339,800             1,339,943
wire length (um)                        4,883,582             4,885,112
======================================= ===================== =====================

Both worst paths are release 1.1's: setup from ``u_sequencer.delay_q[9]``
into ``u_arithmetic.product_q[38]``, hold from a packet parser register into
``u_ref_mem2``'s data input. No worst path of the hand-off reports moved by
more than 1.4 ps (``scan_en``'s setup).

The own checks that end ``make signoff`` stopped at the clock report's bad
input, the placement before the tree, which the ECO's make rules had not
copied from the derivative's build; the clock report itself had passed.
``b5a5c87`` mended the rules, and ``make own-checks CHIP=medll6_eco1`` at
``b5a5c87`` passed on the same layout with the figures above, the BIST
check reading IDCODE 0x14D16001. ``make check-netlist-bench`` passed on the
routed netlist in its BIST and malformed-packet runs.

What failed on the way
----------------------

Besides the trials above, two whole runs were stopped before the one that
counts. The first ECO faults gave a correction cell another function
(``sg13g2_and2_1`` for ``sg13g2_or2_1``), which cleared bit 1 of every byte
or IDCODE bits 13 up, and named sign-off's gatesim as the check that must
fail. A fault runs gatesim at two threads and all twelve bench runs from
four starts whatever item it names, about two hours a fault, so those runs
were stopped: at ``50cd42f`` once every other check but LVS had passed, and
at ``830ef98`` early. The faults now lose exactly one bit each and are judged by the
short bench on the netlist in about a minute. The first build also stopped
in the derivative's floorplan, because the ECO's make exported the outline
settings empty to the derivative's sub-make (mended in ``c8f8e92``).

Not checked: the routed ECO's netlist was not simulated with timing. The
stage's trial runs are not repeatable from a commit (``runs/runs.rst``,
note 3).
