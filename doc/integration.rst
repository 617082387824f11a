Tarboro-MEDLL integration
=========================

Tarboro-MEDLL tracks the GPS L1 C/A code on four channels and fits three paths
to each channel's correlator taps to estimate multipath. It is built in IHP
SG13G2 on a die of 2,605 um a side with 68 pads. On the board it takes 2-bit I
and Q samples and their clock from the RF front end, runs its core on a
100 MHz clock and talks to the host over a 50 MHz packet link, nibbles in and
bytes out. A tester reaches it through eight scan chains and an IEEE 1149.1
TAP, which also starts the memory BIST. Packets and registers are given in
Tarboro-MEDLL ports, packets and registers, and the design in Tarboro-MEDLL
specification. This is release 1.2. It holds release 1.0 unchanged, and
its six-channel derivative ``medll6`` is release 1.1's layout with
functional ECO 1, which gives that part its own IDCODE and its channel count
in ``STATUS`` (`Telling the parts apart`_). For each part the whole sign-off
of a clean build ended ``SIGNOFF PASS``, and every own check passed on the
same layout.

Pads
----

Every signal pad is a kit I/O cell, ``sg13g2_IOPadIn`` for an input,
``sg13g2_IOPadOut16mA`` for an output and ``sg13g2_IOPadTriOut16mA`` for
``tdo``. The table numbers the pads along each side (S, W, E, N), the south
and north sides from west to east and the west and east sides from south to
north, so ``clk`` is the south pad nearest the southwest corner.

The timing assumes that every input is driven like ``sg13g2_buf_4`` (buf_4
in the table) and every output loaded with 10 pF, except ``tdo``, which may
see at most 9.5 pF. Its tri-state pad is characterized to 10 pF on the pad
pin, and the bond pad adds 0.25 pF.

The timing column is the board's share of the period, held at the slow and
fast corners with 5% OCV. An input given as 0 to 11 ns may change from the
rising edge of its clock on and must be stable 11 ns after it. An output given
as 8 ns leaves 8 ns to the board, so the chip drives it valid 20 - 8 = 12 ns
after the ``host_clk`` edge. ``tdo`` is launched on the falling edge of
``tck`` and is valid 30 ns before the next rising edge, 20 ns after the
falling one. A reset pad is asynchronous and active low, and its path to its
synchronizer is bounded to 10 ns with no hold check. ``scan_en`` follows the
protocol under `Scan`_.

====== ===================== ====================== ====== ====== ============================
pad    signal                kit cell               dir    board  timing
====== ===================== ====================== ====== ====== ============================
S1     ``clk``               sg13g2_IOPadIn         in     buf_4  clock, 10 ns
S2     ``rst_n``             sg13g2_IOPadIn         in     buf_4  asynchronous
S3     ``test_clk``          sg13g2_IOPadIn         in     buf_4  clock, 20 ns
S4     ``test_mode``         sg13g2_IOPadIn         in     buf_4  static
S5     ``scan_en``           sg13g2_IOPadIn         in     buf_4  ``test_clk``, 0 to 6 ns
S6     ``tck``               sg13g2_IOPadIn         in     buf_4  clock, 100 ns
S7     ``tms``               sg13g2_IOPadIn         in     buf_4  ``tck``, 0 to 30 ns
S8     ``tdi``               sg13g2_IOPadIn         in     buf_4  ``tck``, 0 to 30 ns
S9     VDD                   sg13g2_IOPadVdd        supply        core
S10    VSS                   sg13g2_IOPadVss        supply        core
S11    ``tdo``               sg13g2_IOPadTriOut16mA out    9.5 pF ``tck`` falling edge, 30 ns
S12    ``trst_n``            sg13g2_IOPadIn         in     buf_4  asynchronous
S13-16 ``scan_out[0:3]``     sg13g2_IOPadOut16mA    out    10 pF  ``test_clk``, 6 ns
S17    IOVDD                 sg13g2_IOPadIOVdd      supply        I/O
S18    IOVSS                 sg13g2_IOPadIOVss      supply        I/O
S19-22 ``scan_out[4:7]``     sg13g2_IOPadOut16mA    out    10 pF  ``test_clk``, 6 ns
W1     ``sample_clk``        sg13g2_IOPadIn         in     buf_4  clock, 24.414 ns
W2-3   ``sample_i[0:1]``     sg13g2_IOPadIn         in     buf_4  ``sample_clk``, 0 to 11 ns
W4-5   ``sample_q[0:1]``     sg13g2_IOPadIn         in     buf_4  ``sample_clk``, 0 to 11 ns
W6     VDD                   sg13g2_IOPadVdd        supply        core
W7     VSS                   sg13g2_IOPadVss        supply        core
W8     ``sample_sync``       sg13g2_IOPadIn         in     buf_4  ``sample_clk``, 0 to 11 ns
W9     ``sample_rst_n``      sg13g2_IOPadIn         in     buf_4  asynchronous
W10    IOVDD                 sg13g2_IOPadIOVdd      supply        I/O
W11    IOVSS                 sg13g2_IOPadIOVss      supply        I/O
W12    ``fe_enable``         sg13g2_IOPadOut16mA    out    10 pF  static, 10 ns from register
E1     ``host_clk``          sg13g2_IOPadIn         in     buf_4  clock, 20 ns
E2     ``host_rst_n``        sg13g2_IOPadIn         in     buf_4  asynchronous
E3     ``host_rx_valid``     sg13g2_IOPadIn         in     buf_4  ``host_clk``, 2 to 10 ns
E4-7   ``host_rx_data[0:3]`` sg13g2_IOPadIn         in     buf_4  ``host_clk``, 2 to 10 ns
E8     ``host_rx_ready``     sg13g2_IOPadOut16mA    out    10 pF  ``host_clk``, 8 ns
E9     ``host_tx_ready``     sg13g2_IOPadIn         in     buf_4  ``host_clk``, 2 to 10 ns
E10    VDD                   sg13g2_IOPadVdd        supply        core
E11    VSS                   sg13g2_IOPadVss        supply        core
E12    ``host_tx_valid``     sg13g2_IOPadOut16mA    out    10 pF  ``host_clk``, 8 ns
E13-20 ``host_tx_data[0:7]`` sg13g2_IOPadOut16mA    out    10 pF  ``host_clk``, 8 ns
E21    IOVDD                 sg13g2_IOPadIOVdd      supply        I/O
E22    IOVSS                 sg13g2_IOPadIOVss      supply        I/O
N1-3   ``scan_in[0:2]``      sg13g2_IOPadIn         in     buf_4  ``test_clk``, 0 to 6 ns
N4     VDD                   sg13g2_IOPadVdd        supply        core
N5     VSS                   sg13g2_IOPadVss        supply        core
N6-7   ``scan_in[3:4]``      sg13g2_IOPadIn         in     buf_4  ``test_clk``, 0 to 6 ns
N8     IOVDD                 sg13g2_IOPadIOVdd      supply        I/O
N9     IOVSS                 sg13g2_IOPadIOVss      supply        I/O
N10-12 ``scan_in[5:7]``      sg13g2_IOPadIn         in     buf_4  ``test_clk``, 0 to 6 ns
====== ===================== ====================== ====== ====== ============================

Supplies and power
------------------

The core runs at 1.2 V between VDD and VSS (1.08 V and 1.32 V at the slow and
fast sign-off corners), and the pads' Liberty takes IOVDD at 3.3 V (3.0 V and
3.6 V). Each side has one core pair and one I/O pair, so there are four VDD,
four VSS, four IOVDD and four IOVSS pads. The core pairs sit at S9-10, W6-7,
E10-11 and N4-5, the I/O pairs at S17-18, W10-11, E21-22 and N8-9. Every core
pad joins the core ring on the two top metals, the east and west ones through
the grid's pad straps and the north and south ones through 10 um straps on
TopMetal2 (VDD) and TopMetal1 (VSS). The I/O pads feed only the pad ring.

The figures below are from the release layout. The functional power is the
bench's peak workload (``test=workload``) at the typical corner, and its drop
is sign-off's, from the eight core pads. The shift figures come from
``make shift-ir`` at the typical corner, core only, one phase at a time.

================ ========== ===========================
case             power (mW) worst static drop, grid
================ ========== ===========================
functional, peak 49.03      0.185% (2.22 mV, VSS)
shift, phase 0   10.53      0.159% (VDD)
shift, phase 1   13.70      0.206% (VSS)
shift, phase 2   15.69      0.192% (VDD)
shift, phase 3   14.01      0.192% (VDD)
================ ========== ===========================

At the slow corner (1.08 V) the worst shift phase drops 0.209%, also phase 1
on VSS.

The specification allows a static drop of 2% on each core rail at 1.25 times
the peak functional power, which is 1.6% at the peak itself, and 2% at the
shift power of each phase. The grid is analysed with ideal supplies at the
pads, so the drops in the package and the board add to its own. We give the
grid 0.5% at 1.25 times peak power, about twice what it measured, and leave
the rest to the package and the board:

================================ ========== =====
share, at 1.25 x 49.0 = 61.3 mW  % of 1.2 V mV
================================ ========== =====
limit per core rail              2.0        24.0
grid, measured (0.185% x 1.25)   0.23       2.8
grid, budget                     0.5        6.0
package and board                1.5        18.0
================================ ========== =====

At 61.3 mW each rail carries 61.3 / 1.2 = 51.1 mA, or 51.1 / 4 = 12.8 mA a
pad when the four pads of a rail share it evenly. The 18 mV then allow
18 / 12.8 = 1.41 ohm for each supply pad path, from the pad through bond
wire, package and board to the point where 1.2 V is held, on VDD and VSS
alike (0.35 ohm for the four paths of a rail together). The paths should be
matched, since a path of lower resistance takes more than its quarter.

At the peak itself the paths carry 40.9 / 4 = 10.2 mA a pad and drop 14.4 mV
(1.2%), 1.39% in all against 1.6%. The heaviest shift phase (phase 2) draws
15.69 / 1.2 = 13.1 mA, 3.3 mA a pad, which drops 4.6 mV (0.38%), or 0.59%
with the worst grid drop of any phase (0.206%) against 2%. The drop check
leaves out the pads' own current and IOVDD and IOVSS, which feed no core cell.

Clocks and resets
-----------------

=============== ========= ====== ====================== ======== =====
clock           source    pad    period                 setup    hold
=============== ========= ====== ====================== ======== =====
``clk``         board     S1     10 ns (100 MHz)        0.3 ns   50 ps
``sample_clk``  front end W1     24.414 ns (40.96 MHz)  0.733 ns 50 ps
``host_clk``    host      E1     20 ns (50 MHz)         0.6 ns   50 ps
``test_clk``    tester    S3     20 ns (50 MHz)         0.6 ns   50 ps
``tck``         tester    S6     100 ns (10 MHz)        3.0 ns   50 ps
=============== ========= ====== ====================== ======== =====

The functional clocks are asynchronous to one another. The constraints take
every clock at a 50% duty cycle with the uncertainties above (3% of the period
for setup, 50 ps for hold) and derate delays by 5% either way. Nothing else
covers jitter, so the board's clock jitter must stay inside that uncertainty.
The ``clk`` tree is held to 3.5 ns of insertion from the pad and 0.6 ns of
skew, and ``make clock-report`` measured 2.995 ns and 0.595 ns on the
release layout. The insertion counts from the pad's outside pin, and the
board's drive into the pad (``sg13g2_buf_4`` into about 1.9 pF) adds about
2.3 ns ahead of it at the slow corner. In the whole sign-off of the release
layout the worst slacks were +0.381 ns setup and +0.068 ns hold in
functional mode, and +2.682 ns setup and +0.053 ns hold in shift and
capture (``runs/handoff_timing.rst`` has the paths).

Each domain has its own reset pad. A reset acts at once and is released two
edges of its domain's clock after the pad rises, so that clock must run. No
port accepts a transfer while the logic behind it is in reset. A reset of one
domain alone does the following:

================ ==========================================================
reset            effect
================ ==========================================================
``rst_n``        The core returns to its reset values, so every channel is
                 disabled and ``fe_enable`` is low, and a BIST run stops.
                 ``host_rx_ready`` and ``host_tx_valid`` fall within four
                 ``host_clk`` cycles, which may cut an outbound packet. The
                 SRAMs and so the reference table keep their contents.
``sample_rst_n`` No samples reach the channels, which hold their state, and
                 every enabled channel's samples-lost flag is set.
``host_rst_n``   ``host_rx_ready`` and ``host_tx_valid`` fall at once, a
                 packet half received is dropped and the outbound packets
                 are flushed. Tracking and configuration carry on.
``trst_n``       The TAP goes to Test-Logic-Reset with IDCODE selected and
                 ``tdo`` is not driven. A BIST run carries on.
================ ==========================================================

After power-up the board does the following:

1. Ramp the supplies with all four resets, ``test_mode`` and ``scan_en`` low.
2. Start ``clk``, ``sample_clk`` and ``host_clk`` and release ``rst_n``,
   ``sample_rst_n`` and ``host_rst_n`` in any order. ``host_rx_ready`` rises
   within eight ``host_clk`` cycles of the last release or of the start of
   ``clk``, whichever is later.
3. Release ``trst_n`` with ``tck`` running, if the TAP is used. A BIST run
   belongs here, because it clears the SRAMs.
4. The host sends ``GLOBAL_CONFIG`` (bit 0 raises ``fe_enable``), loads the
   reference table with ``REF_LOAD`` packets and enables channels with
   ``CHANNEL_CONFIG``. The table is loaded again after a BIST run, but not
   after a core reset.

Test
----

``test_mode`` is high for scan and may change only while ``rst_n`` is low,
because it switches the clocks and the resets. With ``test_mode`` high every
clock root takes ``test_clk``, the reset synchronizers are bypassed, and
``rst_n`` resets every domain directly, the TAP included, so ``sample_rst_n``,
``host_rst_n`` and ``trst_n`` have no effect. The tester drives the sample
and host inputs 0 to 6 ns after ``test_clk`` and reads the host outputs
against 6 ns. The TAP is not scanned.

Scan
~~~~

The scan flops (``sg13g2_sdfrbpq_1``) form eight chains, two in each of four
groups. A group is one of four vertical stripes of the core, numbered 0 to 3
from west to east, with its own clock gate. Chain k runs from ``scan_in[k]``
(north) to ``scan_out[k]`` (south) in group k / 2, the even chain over the
west half of the stripe and the odd one over the east half. Every chain holds
1,096 flops. The sample-domain flops shift with group 0 and the host-domain
flops with group 3, each through a gate of their own, and a chain that passes
between two clock trees does so through a lockup latch, which adds no shift
stage. The stitching stage writes each chain's flop order, ``scan_in`` first,
to ``scan_chains.txt`` in the build folder, and ``make check-scan-shift``
traces the routed netlist against it and shifts a pattern through all eight.

===== ==== ==== ==== ==== ==== ==== ==== ====
chain 0    1    2    3    4    5    6    7
group 0    0    1    1    2    2    3    3
half  west east west east west east west east
===== ==== ==== ==== ==== ==== ==== ==== ====

Shift is staggered, so that one stripe switches on each edge. The tester
works in 20 ns cycles, and in a cycle with a pulse ``test_clk`` rises at its
start. While ``scan_en`` is high the 2-bit counter ``shift_phase`` counts the
rises, and the group whose number it holds takes the next one, so chain k
moves on the edges where ``shift_phase`` is k / 2. A chain's next bit must
be on its ``scan_in`` 6 ns after the rise before its group's edge and held
until that edge. ``scan_out`` carries the last flop of each chain and is
valid 20 - 6 = 14 ns after its group's edge. With ``scan_en`` low every
group takes every edge and ``shift_phase`` holds. ``rst_n`` clears it.

``scan_en`` changes only in a cycle without a pulse, at most 6 ns into it,
and the next cycle has no pulse either. That gives it 34 ns to reach its
8,768 pins and the four group gates, which ``capture`` mode times. As a
tester sequence (Tarboro-MEDLL ports, packets and registers, Scan protocol):

==== ======================================== ========= ============= =================
step action                                   scan_en   shift_phase   test_clk pulses
==== ======================================== ========= ============= =================
1    ``rst_n`` low, ``test_mode`` high, then  0         0             any
     ``rst_n`` high
2    raise ``scan_en``                        0 to 1    0             none for 2 cycles
3    load, 4 x 1,096 = 4,384 edges            1         0, 1, 2, 3    one a cycle
4    lower ``scan_en``                        1 to 0    0             none for 2 cycles
5    capture                                  0         0, held       one or more
6    raise ``scan_en``, unload while loading  0 to 1    0             none for 2 cycles,
     the next pattern                                                 then 4,384
==== ======================================== ========= ============= =================

A load ends with ``shift_phase`` back at 0, since 4,384 is a multiple of
four. A pattern with one capture pulse takes 2 + 4,384 + 2 + 1 = 4,389
cycles, 87.8 us at 50 MHz.

Memory BIST
~~~~~~~~~~~

BIST runs in functional mode on ``clk`` and is started and read through the
IEEE 1149.1 TAP on ``tck``, which ``trst_n`` or five ``tck`` cycles with
``tms`` high reset. Registers shift least significant bit first, the 4-bit
instruction register captures 0b0001, and ``tdo`` is driven only in Shift-IR
and Shift-DR.

=========== ===== ====== ==========================================
instruction code  length register
=========== ===== ====== ==========================================
IDCODE      0x1   32     the part's IDCODE, selected after reset
BIST        0x8   32     BIST command and status
BYPASS      0xF   1      captures 0, also for every other code
=========== ===== ====== ==========================================

The IDCODE is 0x34D11001 for the four-channel part's revision B
(``medllb``) and 0x54D16001 for the six-channel part's revision C
(``medll6c``), as laid out for release 1.6. Earlier layouts captured
0x14D11001 (``medll``), 0x14D16001 (``medll6`` from release 1.2), 0x24D16001
(revision B), 0x34D16001 (revision B1), and 0x24D11001 and 0x44D16001
(the two parts' layouts of release 1.5) (`Telling the parts apart`_).

An Update-DR of the BIST register with bit 0 set requests a run and the other
bits are ignored, so shifting zeros reads the status. Capture-DR loads:

===== =================================================================
bits  field
===== =================================================================
0     busy, a run is going on, or a start has no outcome at the TAP yet
1     done, the last accepted run has finished
2     fail, the last accepted run found a mismatch
3     refused, the last start came while a channel was enabled
6:4   first failing memory, 0 when bit 2 is 0
16:7  word address of the first failure, 0 when bit 2 is 0
31:17 0
===== =================================================================

====== =================================== ================================ =====
memory instance                            macro                            words
====== =================================== ================================ =====
0 to 4 ``u_ref_mem0`` to ``u_ref_mem4``    RM_IHPSG13_1P_1024x32_c2_bm_bist 1,024
5      ``u_dump_mem``                      RM_IHPSG13_1P_256x48_c2_bm_bist  256
6      ``u_state_mem``                     RM_IHPSG13_1P_256x32_c2_bm_bist  256
7      ``u_out_mem``                       RM_IHPSG13_1P_512x32_c2_bm_bist  512
====== =================================== ================================ =====

The first failure is the first in time, or the lower memory number when two
fail in the same cycle. From Run-Test/Idle, a session loads instruction 0x8,
shifts in 0x00000001 and then shifts zeros until bit 0 reads 0. A pass reads
0x00000002, and a stuck bit at word 421 (0x1A5) of ``u_out_mem`` reads
0x0000D2F6 (done, fail, memory 7, address 0x1A5). The run applies March C-
to all eight SRAMs at once. Revision B1 and revision C apply it twice, with the solid and
then the checkerboard background (every odd bit inverted), so that a bridge
between neighbouring bits of a word fails. A result counts only when busy
reads 0 and done reads 1. A tester that waits a fixed time instead of polling
waits at least:

================================================== ================= ===========
part                                               run (``clk``      fixed wait
                                                   cycles)
================================================== ================= ===========
four-channel part, six-channel part to revision B  10,276 (102.8 us) 150 us
six-channel revisions B1 and C                     20,540 (205.4 us) 250 us
================================================== ================= ===========

A start is refused while any channel is enabled, so BIST belongs after a core
reset, before the host enables channels. A core reset stops a run and clears
the status, and no run starts after it from a start shifted in before it,
also with ``tck`` stopped. The run flushes the outbound packets, except up to
16 bytes already in the FIFO at the pins, and leaves zeros in every SRAM, and
0xAAAAAAAA (every odd bit set) on revision B1 and revision C, so the host
loads the table and configures the channels again, also after a core reset
that stopped a run.

Hand-off views
--------------

``make views`` builds the views from the final layout. LEF, Liberty and
SDC are committed under ``views/``, and the rest stay in the build folder.
The derivative's are committed under ``views/medll6/`` for release 1.1
(``make views CHIP=medll6``) and ``views/medll6_eco1/`` for release 1.2
(``make views CHIP=medll6_eco1``), which replaces it, with the same names.

=============================== ========== ====================================
view                            kept in    use
=============================== ========== ====================================
GDS, with seal ring and fill    build      the layout for tape-out
LEF abstract                    ``views/`` outline, pad pins and obstructions
Liberty, slow, typical and fast ``views/`` timing at the pins, for board timing
Verilog netlist                 build      gate-level simulation
Verilog netlist with supplies   build      checks that need the supply nets
SPEF at each extraction corner  build      netlist timing with parasitics
SDC of func, shift and capture  ``views/`` the constraints as signed off
=============================== ========== ====================================

The Liberty corners are those of sign-off (``slow_1p08V_125C``,
``typ_1p20V_25C``, ``fast_1p32V_m40C``). The models are built from the
functional constraints without the board's driving cell, so they describe
functional mode only. ``make reports`` writes the timing reports of each mode
at the slow and fast corners, the functional IR drop and the shift IR drop of
each phase. The committed views were made by ``make views`` on the release
layout (clean rebuild of commit ``596be00``) and committed at ``d1317d5``,
and the reports by ``make reports`` on the same layout at ``5bc56ed``; their
excerpt is ``runs/handoff_timing.rst``. The derivative's views were made on
its release layout and committed at ``c5aa9e4``, and its reports' excerpt is
``runs/medll6_handoff_timing.rst``. The Liberty models time the chip at
its pins with the flow's extraction of the routed wires, whose capacitance
lies within a few percent of sign-off's.

Six-channel derivative
----------------------

``medll6`` is the same RTL with six channels, so two chips serve a
twelve-satellite receiver. Everything the board and the tester see is the
same as in release 1.0 except the figures below: the top ``medll_chip``, the
68 pads and their order on each side, the pad cells, the board loads, the
clocks, resets, modes, scan protocol, TAP instructions, BIST memory numbers
and the SDC files. From release 1.2 the derivative also has an IDCODE and a
``STATUS`` byte of its own (`Telling the parts apart`_). Its figures come
from its release layout (``README.md``).

================================== ===================== =====================
item                               ``medll``             ``medll6``
================================== ===================== =====================
channels                           4                     6
die                                2,605 x 2,605 um      2,700 x 2,700 um
core                               1,842.24 x 1,844.64   1,936.80 x 1,935.36
                                   um                    um
pad pitch, south and east sides    89 um                 93 um
pad pitch, west and north sides    157 um                165 um
scan flops, chain length           8,768, 1,096          11,090, 1,386 and
                                                         1,387
pattern load                       4,384 ``test_clk``    5,548 ``test_clk``
                                   cycles                cycles
functional power, peak workload    49.03 mW              62.64 mW
worst static drop, grid            0.185%                0.256% (3.08 mV, VDD)
shift power, worst phase (typical) 15.69 mW (phase 2)    18.69 mW (phase 2)
shift drop, worst phase            0.206%                0.348% (phase 2, VDD)
``RAW_TAPS`` room threshold        458 words             438 words
views                              ``views/``            ``views/medll6_eco1/``
================================== ===================== =====================

The pads keep their side and order, but every pad centre moves, since the
pads are spread evenly along the longer rows of the 2,700 um die. The
derivative's LEF abstract (``views/medll6_eco1/medll_chip.lef``, equal to
release 1.1's) gives their positions. The supply budget of `Supplies and power`_ scales with the
power. At 1.25 times the derivative's peak, 78.3 mW, each rail carries
65.2 mA, or 16.3 mA a pad. The grid drops 0.256% x 1.25 = 0.32% there,
within its 0.5% share, and the 18 mV left to the package and the board
allow 18 / 16.3 = 1.10 ohm for each supply pad path, against 1.41 ohm for
release 1.0. At the peak itself the paths carry 13.0 mA a pad.

Telling the parts apart
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 lays out both parts again with four faults of the RTL mended:
revision B of the four-channel part (``medllb``, release 1.0's die, pad ring
and pin order) and revision C of the six-channel part (``medll6c``, revision
B's). Both have scan chains of their own, so their IDCODEs carry new
versions, 2 and 4. Release 1.6 lays out both again in the same dies, pad
rings and pin orders, with the FIFO reset that brings ``host_rx_ready``
back within eight ``host_clk`` cycles of a reset's release (twelve on the
layouts of release 1.5). Their chains are stitched anew, so the versions are
3 and 5. Their views are in ``views/medllb/`` and ``views/medll6c/``; those
of release 1.5 are in the tree at its commits (README).

Release 1.2 is release 1.1's derivative layout with functional ECO 1, which
gives the six-channel part its own IDCODE and puts the channel count into
``STATUS``. No pad, pin, chain, scan length, pattern load or instruction
code moved in it. Release 1.3 is revision B of the six-channel part, a new
layout of release 1.2's sources in the same die, pad ring and pin order. Its
scan chains are stitched anew, so its pattern set is its own, and its IDCODE
carries version 2. The views in ``views/medll6b/`` are those of revision B.
Release 1.4 is revision B1, revision B's layout with a metal-only change from
its spare cells: the BIST's checkerboard background, and one more flop on one
scan chain, so its pattern set is its own again and its IDCODE carries
version 3. Its views are in ``views/medll6b1/``.

============================ ============== ================ ================ ================ ================= ============== ============== ============== ==============
what is read                 ``medll``      ``medll6``, 1.1  ``medll6``, 1.2  ``medll6b``, 1.3 ``medll6b1``, 1.4 ``medllb``,    ``medll6c``,   ``medllb``,    ``medll6c``,
                                                                                                                 1.5            1.5            1.6            1.6
============================ ============== ================ ================ ================ ================= ============== ============== ============== ==============
IDCODE (TAP, after reset)    0x14D11001     0x14D11001       0x14D16001       0x24D16001       0x34D16001        0x24D11001     0x44D16001     0x34D11001     0x54D16001
``STATUS`` byte 9            0              0                6                6                6                 0              6              0              6
scan chains and patterns     1.0's          1.1's            1.1's            revision B's     revision B1's     its own        its own        its own        its own
BIST run (``clk`` cycles)    10,276         10,276           10,276           10,276           20,540            10,276         20,540         10,276         20,540
``host_rx_ready`` after a    8              8                8                8                8                 12             12             8              8
reset (``host_clk`` cycles)
============================ ============== ================ ================ ================ ================= ============== ============== ============== ==============

A test program reads IDCODE, which Test-Logic-Reset selects, so 32 ``tck``
cycles in Shift-DR after a TAP reset give the part number (bits 27:12,
0x4D11 or 0x4D16) and the version (bits 31:28), and a board's JTAG chain
sees the same. The test program must compare all 32 bits before it picks a
pattern set, because the layouts of one part differ only in the version. A host sends a
``STATUS_REQUEST`` and reads byte 9: 6 is the six-channel part, 0 is the
four-channel part or release 1.1's six-channel layout. Where the latter may
be fitted, a ``CHANNEL_CONFIG`` for channel 4 with the enable clear tells
them apart, since the four-channel part counts it as malformed (``STATUS``
byte 0 rises by one) and the six-channel part accepts it.

Open items and limits
---------------------

* Nothing is open in sign-off for any part. The items below are limits
  of these releases.
* The derivative of releases 1.1 and 1.2 has +0.028 ns of setup and
  +0.021 ns of hold (func mode, fast corner), both thinner than release
  1.0's, and -0.268 ns of setup with the kit's Liberty. Its clock skew is
  0.519 ns against 0.6 ns.
* Revision B (release 1.3) has +0.402 ns of setup and +0.050 ns of hold
  with sign-off's Liberty, and +0.327 ns and +0.029 ns with the kit's
  (``runs/medll6b.rst``); its clock skew is 0.498 ns. Its hold margin lies
  on SRAM data inputs from the packet builder. It carries 748 spare cells
  in 68 clusters (``runs/medll6b_spares.csv``); the spare flop is held in
  reset with its clock tied low, and it is on no scan chain.
* The clock skew has 5 ps of margin (0.595 ns against 0.6 ns), set by the
  late SRAM clock branch of ``u_ref_mem4``. The worst hold slack is
  +0.053 ns at the fast corner, on ``sample_q[1]`` in shift and capture mode,
  so the tester must not change the sample inputs before the ``test_clk``
  edge.
* The drops are static. The peak current of one shift edge, which the
  staggering is meant to limit, has not been measured.
* No order or ramp of the core and I/O supplies and no minimum reset pulse
  are specified.
* Release 1.0 has four channels, not six, because the fit engine and the
  channels came out larger than planned (58,287 cells), so a receiver needs
  three of it for twelve satellites. The derivative has six (67,475 cells).
* A fit takes up to 4,389 cycles at W = 256 (limit 5,000, design target
  4,000).
* The Liberty models are built from the functional constraints without the
  board's driving cell, so they describe functional mode only, and they drop
  the exceptions that name ``-through`` or ``-to`` points.
* Sign-off times the chip with the platform's copy of the standard-cell
  Liberty; the kit's newer copy is slower, and ``make reports
  REPORT_LIBERTY=kit`` gives the figures with it.
* ``constraints/board.tcl`` no longer sources the sign-off command's SDC
  helper, whose procedures none of the modes used. Releases 1.0, 1.1 and
  1.2 were rebuilt from make after the change with their routed databases'
  checksums unchanged (``runs/medll6b.rst``).
