Release 1.5: four faults mended in both parts
=============================================

Release 1.5 mends four faults of the RTL in both parts and lays each part
out again: revision B of the four-channel part (``medllb``) and revision C
of the six-channel part (``medll6c``) (``doc/plan.rst``, "Release 1.5: four
faults mended in both parts"). This record covers the faults and their
tests, a trial layout, the first layouts, which held a FIFO mend that failed
the four-state check on its netlist and left the sources, the FIFO mend that
stands, the layouts of the committed sources, revision C's scan chain ends,
the whole sign-off runs and their own checks, and what is open.

Faults and tests
----------------

Each bench test is part of a bench run, fails on the frozen sources and
passes on the patched copies of both parts, in the simulator and in
Verilator. The FIFO bench fails on the frozen FIFO and passes on the mended
one (below). The first error lines on the frozen sources:

.. code-block:: text

   bist_reset (in reset_core), six channels, 21 errors:
     ERROR after a core reset in mid-run: STATUS came 202240 ns after the request, held by a BIST run
     ERROR after a core reset in mid-run: STATUS byte 7 is 02, expected 00
     ERROR after a core reset in mid-run: refused-load count 1, expected 0
   torn_dump (in sample_gap), both parts, 15 errors:
     ERROR RAW_TAPS epoch 2 tap 0 is (560, 340), its 1 samples give (-3, 9)
   generation_wrap (in reconfigure), six channels 7 errors, four channels 6:
     ERROR generation wrap A: path 1 at delay 300, out of reach of its initial 448
   make check-fifo-reset, frozen async_fifo, 12 errors:
     ERROR 1088.70 ns fifo sample: word 26 popped after word 33, with no word waiting

At four channels the BIST answer came 99,600 ns after the request. The
torn slots' fits were not computed from torn taps in the bench: the fit's
ring-word check dropped them without counting them, so the bench's error is
on the ``RAW_TAPS``. The FIFO bench fails on 3 of 15 phases of the sample
port's case at -0.05 ns and on 7 of 15 of ``host_rx``'s. Both FIFO mends
below passed it; the runs with random skews named there were made while
each was written and are not part of the check.

Every existing run kept its log, times included, on both patched copies:
the BIST answers at 205,900 and 205,910 ns (six channels) and 103,260 ns
(four channels). Sign-off's bench allows twelve runs, so each test follows
an existing run of its subject after a restart of the chip and the bench
(``restart_all``), and the first part of each run is unchanged.

Trial layout
------------

Before the mends were ready, both parts were laid out on the working tree
before ``c47b219``, with the layout settings that ``c02ab1f`` commits and
only the IDCODE changed (four threads each, side by side), to find the
settings' faults early. Revision C placed at +0.974 ns of setup
(slow corner, flow session) and went through the tree at +0.264 ns;
revision B of the four-channel part went through the tree at -0.084 ns at
``scan_out[7]``, which release 1.0's layout also has as its worst port path.
Both routed with no DRC. The trial showed no fault of the settings, and its
databases were rebuilt from synthesis on by the layouts below.

First layouts, with the withdrawn FIFO mend
-------------------------------------------

``make CHIP=medll6c route gds`` and ``make CHIP=medllb route gds`` ran side
by side with eight threads each on ``c47b219``'s sources, which held the
first FIFO mend, from synthesis on in build folders where the trial had run
(every stage redone, since synthesis changed). Synthesis to the routed DEF
took 37 minutes for ``medll6c`` and 53 for ``medllb``, the GDS 18 and 13.
Sign-off's ``--only slack,electrical`` on the first routed chips:

==========  ============  ============  ==============================================================
build       setup (ns)    hold (ns)     worst hold path (func, fast corner)
==========  ============  ============  ==============================================================
medll6c     +0.297        +0.012        ``u_dump_writer.ring_wr_data[6]`` to ``u_dump_mem`` ``A_DIN[6]``
medllb      +0.130        +0.012        ``u_packet_parser.payload[139]`` to ``u_ref_mem3`` ``A_DIN[27]``
==========  ============  ============  ==============================================================

Revision C keeps revision B's goal of +0.040 ns of hold, which +0.012 ns
missed; the next endpoint read +0.071 ns. The lead stage repairs hold on
placement estimates and routes its last round unmeasured, so
``flow/hold_eco.tcl`` repairs hold once more on extracted wires and routes
the touched nets (``HOLD_ECO_MARGIN``). The session read -0.013 ns at the
worst endpoint before it, 0.025 ns under sign-off. A margin of 0.1 ns took
1,844 buffers on 88 endpoints, and was dropped; 0.05 ns took 251 buffers on
7 endpoints, router DRC 0, and the session read +0.101 ns after it. The
four-channel part has no margin goal and kept its layout.

Whole sign-off, ``make CHIP=medllb THREADS=8 signoff SIGNOFF_FLAGS=--record``
at ``0fd1d81`` (its views committed there): ``SIGNOFF PASS``, 31 checks,
frozen, levels and record not applicable; its figures were not committed,
and the whole run below renewed ``runs/signoff.csv``. Setup +0.130 ns (func, slow corner, the fit sequencer into the
multiplier), +0.202 ns at the ``scan_out`` ports, hold +0.012 ns (func,
fast), +0.081 ns (shift and capture, fast), setup +5.77 ns in shift; clock
slew 98.8 ps; static IR drop 0.211% (2.53 mV); lines 98.3%, branches 95.9%,
mutants 93.3% and 80.0% of control mutants; bench 4,081 fit cycles, 16,286
from dump to update, no fit missed; the four faults caught. It ran 99
minutes beside revision C's run and a CI run. ``make signoff CHIP=medll6c
THREADS=8 SIGNOFF_FLAGS=--record`` at ``b071ff5`` ran beside it; its result
was not read before that machine stopped, and these layouts were given up
with the first FIFO mend.

The first FIFO mend fails the four-state check
----------------------------------------------

CI at ``4eaec27`` (a clean clone, empty ``HOME``) failed after 63 minutes in
the four-channel part's own four-state check on its synthesized netlist:

.. code-block:: text

   ERROR: scripts/sim/four_state_tb.sv:96: host_rx_ready is x at a clk falling edge
   ERROR: scripts/sim/four_state_tb.sv:132: no nibble taken in 64 host_clk cycles
   control outputs: host_rx_ready x host_tx_valid x fe_enable x tdo z
   11783 checks, 24803 errors
   FOUR-STATE CHECK FAIL

A probe of ``host_rx``'s FIFO in the same simulation showed the pointers
cleared to 0 about 90 ns in, but the write side's hold flag unknown from
then on: the read side sampled the unknown write pointer as its reset
released, its follow and done flags went unknown, the echo carried that
back into the hold flag's enable, and the hold, released only on the echo
of its own synchronized copy, held itself unknown. The RTL's four-state run
passed, since an unknown condition there takes the else branch, and the
gate simulations of sign-off start from known values. The mend therefore
left the sources at ``c904862``; with the frozen ``async_fifo``, ``make
check-four-state CHIP=medllb`` passed on a new synthesis of those sources.


The FIFO mend that stands
-------------------------

The mend at ``6c8140a`` keeps each Gray pointer through its own side's reset
too, but decides every restart on known flags only. A side restarts its
pointer while it sees the other side's hold, or, in its own reset, once the
echo of its own hold has come back, since the other side is then closed.
Each side reports (``wr_done``, ``rd_done``) when it sees the held side's
pointer at zero after that restart, and a hold falls only on that report
with the other side's pointer seen at zero too. A restarted flag
(``wr_restarted``, ``rd_restarted``), cleared by its side's reset and set at
its restart, masks each comparison with a pointer that has not been
restarted, so an unknown pointer reaches no hold, report or restart. Runs at
that tree:

- ``make BUILD=/var/cache/medll/b2 CHIP=medllb synth check-four-state
  check-fifo-reset``: ``FOUR-STATE CHECK PASS`` on the synthesized netlist
  and on the RTL, the FIFO bench passes on the mended FIFO, and the frozen
  FIFO fails it with word 26 popped after word 33; ``make CHIP=medll6c
  check-fifo-reset`` the same;
- the FIFO bench with ``+skew_seed=1`` to ``12`` and ``+meta_ps=300`` (every
  synchronizer a delay of its own of up to 8 ns, and first stages that
  resolve either way): no error in any of the twelve;
- ``signoff --only lock,design,bench`` of ``medllb`` and of ``medll6c``: 19
  of 19 bench items each.

The mend rests on the skew between the synchronizers of one FIFO staying
below the handshake's round trip (two synchronizer delays on each side),
which the constraints' 10 ns bound on each crossing keeps at the clocks of
the three FIFOs.

Layouts of the committed sources
--------------------------------

``make CHIP=medllb THREADS=8 gds`` and ``make CHIP=medll6c THREADS=8 gds``
ran side by side at ``6c8140a`` from empty build folders: synthesis to the
routed DEF took 14 minutes for ``medllb`` and 16 for ``medll6c``, the GDS
4 minutes each. Sign-off's ``--only slack,electrical``:

==========  ============  ============  ===================================================================
build       setup (ns)    hold (ns)     worst setup path (func, slow corner)
==========  ============  ============  ===================================================================
medllb      +0.179        +0.0185       the fit sequencer's ``delay_q[27]`` to the multiplier's ``product_q[37]``
medll6c     +0.145        +0.105        channel 1's ``accumulator_q[59]`` to ``scan_out[0]``
==========  ============  ============  ===================================================================

Revision C's goal is +0.20 ns of setup. The path's launching flop, the last
of chain 0, hangs behind channel 1's clock gate, whose subtree put its clock
at 3.245 ns against 1.805 ns at the group gate whose clock the port's output
delay refers to; the pad takes 4.51 ns into the board load, and the two
inverters before it 0.18 ns. Between registers the chip read +0.648 ns. The
FIFO's new flops had moved the snake's ends onto gated flops. With
``SCAN_END_CLOCK=root`` (``1638cf2``, revision C only) the stitcher ends each
chain on the flop nearest its old end that hangs on the group, sample or
host clock itself; the log names each (200 to 555 um from the old end, one
10.6 um away). The default path of the script is unchanged: ``make
CHIP=medllb gds`` redid the scan stage and wrote the same database, so no
later stage ran again. Revision C, rebuilt from the scan stage (12 minutes to
the routed DEF, 5 for the GDS): the hold stage took 254 buffers on its
endpoints (session +0.049 ns before, +0.096 ns after), and sign-off's
``--only slack,electrical`` read setup +0.392 ns (``scan_out[1]`` from the
dump writer's ``ring_wr_data[27]``), +0.521 ns between registers, and hold
+0.0997 ns.

Routed databases: ``medllb`` ``bc241880...``, ``medll6c`` ``c39e39d9...``.
Their views were committed at ``44498eb`` and ``0e8be43`` and their pictures
at ``d57f879``.

Whole sign-off and own checks
-----------------------------

``make CHIP=medllb THREADS=8 signoff SIGNOFF_FLAGS=--record`` and ``make
CHIP=medll6c THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran side by side at
``0e8be43``, on the layouts above with their committed views, and took 46
and 58 minutes with their own checks. Both ended ``SIGNOFF PASS`` with 31
checks passed (frozen, levels and record not applicable), and every own
check passed on the same layout; ``runs/signoff.csv`` holds the figures
(``728230e``).

==================================  ==============================  ==============================
figure                              ``medllb``                      ``medll6c``
==================================  ==============================  ==============================
setup, every mode, slow corner      +0.179 ns (fit sequencer into   +0.392 ns (``scan_out[1]``,
                                    the multiplier)                 func)
hold, every mode, slow and fast     +0.0185 ns (func, fast, into    +0.0997 ns (func, fast, into
                                    ``u_ref_mem0``'s BIST address)  ``u_dump_mem``'s BIST address)
shift and capture                   setup +1.423 ns, hold           setup +2.068 ns, hold
                                    +0.100 ns                       +0.106 ns
margin goals (revision C)           none                            +0.392 and +0.0997 ns against
                                                                    +0.20 and +0.040 ns
clock slew at registers             128.5 ps                        107.7 ps
static IR drop, func                0.196% (2.35 mV, VSS)           0.284% (3.41 mV, VDD)
lines, branches                     98.3%, 95.9%                    98.9%, 96.5%
mutants, all and control            93.3% (28 of 30), 90.0%         93.3% (28 of 30), 90.0%
                                    (18 of 20)                      (18 of 20)
fit cycles, dump to update          4,081; 16,286; 0                4,099; 24,431; 0
cycles, fits missed
cells, buffers and ties aside       54,958                          63,662
clock insertion, skew (own)         3.071 ns, 0.570 ns              3.106 ns, 0.533 ns (0.55 ns)
SRAM clock leads (own)              0.221 to 0.271 ns, 8 of 8       0.215 to 0.295 ns, 8 of 8
hold cells (own)                    1.10% of cell area (0.65% into  1.18% (0.56% into SRAM pins)
                                    SRAM pins)
shift hold by group (own)           +0.301 ns slow, +0.087 ns fast  +0.278 ns slow, +0.096 ns fast
shift IR drop (own)                 0.312% (phase 1, VSS)           0.525% typical, 0.518% slow
                                                                    (phase 1, VDD)
scan chains (own)                   8 x 1,101 flops, shifted        3 x 1,391 and 5 x 1,392 flops,
                                                                    shifted (11,133 scan flops, 68
                                                                    spares on none)
BIST on the routed netlist (own)    passes with IDCODE 0x24D11001;  passes with IDCODE 0x44D16001;
                                    the stuck bits read as their    the stuck bits and the bridges
                                    memories                        read as their memories
four-state (own)                    passes, routed and RTL          passes, routed and RTL
==================================  ==============================  ==============================

Revision C's own checks also passed the spare list (748 spares in 68
clusters, 0.93% of 80,781 standard cells, ``runs/medll6c_spares.csv``), the
session check (its 12 rows within 0.020 ns of sign-off) and the floorplan
check (52.7% at the start). Every own check failed on its bad input as it
must. The faults check caught each mend taken back (``bist_restart``,
``torn_dump``, ``generation_wrap``) and the planted stuck bit, and on
``medll6c`` also the lost IDCODE version and the odd-bit solid background.

The mutants checks' survivors are review row 102 (mutant 10 of both parts,
in the new FIFO handshake, and mutant 97 of ``medll6c``) and those of rows
24, 25 and 26.

Hand-off reports
----------------

``make reports`` and ``make reports REPORT_LIBERTY=kit`` for both parts at
``728230e``, clean tree, on the whole runs' extraction
(``runs/medllb_handoff_timing.rst``, ``runs/medll6c_handoff_timing.rst``
and their ``_kit`` copies). With the kit's Liberty revision C reads setup
+0.258 ns and hold +0.094 ns (func), +2.010 ns and +0.095 ns (shift and
capture): met, as revision B's target asks. ``medllb``, which keeps release
1.0's targets and has no such target, reads setup -0.156 ns (the fit
sequencer's ``delay_q[27]`` into the multiplier's ``product_q[37]``, the path
that sign-off reads at +0.179 ns) and hold -0.0105 ns (func, fast, into
``u_ref_mem0``'s ``A_BIST_ADDR[8]``); release 1.0 was never timed with it.
``scan_en`` reads setup +24.10 ns and hold +18.13 ns over 8,832 endpoints
(``medllb``) and +25.35 ns and +18.48 ns over 11,165 (``medll6c``) at the
slow corner.

Reset to ``host_rx_ready``
--------------------------

A read of the mend after the whole runs found that the second round trip of
the FIFO handshake lengthens the time from a reset's release to
``host_rx_ready``, which the interface bounded at eight ``host_clk`` cycles.
``scripts/sim/ready_time_tb.sv`` (``make check-ready-time``) releases
``rst_n``, ``host_rst_n`` and both at 41 phases against ``host_clk`` and
starts ``clk`` late after a power-up release, and counts the ``host_clk``
edges up to the one that raises ``host_rx_ready``. On the patched RTL of both
parts the worst is 10 edges; on the frozen RTL (the same bench, run by hand
with ``+bound=8``) it is 6. The interface's bound is now twelve cycles, the
same margin as eight had over six, for ``rst_n`` alone, ``host_rst_n`` alone
and power-up step 2 of the integration notes; the check must pass with
twelve and fail with eight, and CI runs it. The layouts, sources and
sign-off runs above are unchanged by this.

Earlier releases after the stitcher's setting
---------------------------------------------

``SCAN_END_CLOCK`` changed ``flow/scan_stitch.tcl``, an input of every
build's scan stage. ``make BUILD=/var/cache/medll/old route`` at ``f717bfe``
for ``medll`` and ``medll6`` (eight threads, side by side) and then
``medll6b`` (six threads, as released) rebuilt releases 1.0, 1.1 and 1.3 in
a new build folder with their released routed databases, ``82b3194d...``,
``5121ef75...`` and ``b24b3795...``, in 9, 9 and 11 minutes. Releases 1.2
and 1.4 are not in the Makefile and build at ``2732b2c``.

Release runs and CI
-------------------

``signoff run signoff/medllb.toml --release -D build=build -j 8`` and the
same for ``medll6c``, side by side at ``728230e`` on the layouts of the whole
runs: ``SIGNOFF PASS``, 32 checks each (frozen and levels not applicable),
lock and record included, in 39 and 50 minutes
(``runs/medllb_signoff_excerpt.txt``, ``runs/medll6c_signoff_excerpt.txt``).
Their mutants checks drew the whole runs' sets and left the same survivors.

CI, ``.ci/run`` with an empty ``HOME`` in a clean clone of ``d57f879``,
passed in 6 minutes 13 seconds beside the end of revision C's whole run,
the FIFO reset bench among its jobs.

Open
----

Nothing of this release's targets. What no check fails on is listed in the
README's known weaknesses: the FIFO mend's longer reset-to-ready time
(twelve ``host_clk`` cycles where the interface said eight), its reliance on
the synchronizer skew staying below the handshake's round trip, the new
survivors of review row 102, ``medllb``'s timing with the kit's Liberty (setup -0.156 ns, hold
-0.0105 ns, no target of this part).
