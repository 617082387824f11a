Release 1.6: host_rx_ready within eight cycles again
====================================================

Release 1.6 mends the FIFO reset of release 1.5, whose handshake made
``host_rx_ready`` rise up to ten ``host_clk`` edges after a reset's release,
past the eight cycles that the interface gave up to release 1.4, and lays
both parts out again (``doc/plan.rst``, "Release 1.6: host_rx_ready within
eight cycles again"). This record covers the cause, the mend and its tests,
the runs with random synchronizer delays, the layouts and the whole sign-off
runs with their own checks, and what is open.

Cause
-----

Release 1.5's ``async_fifo`` kept each side's Gray pointer through that
side's reset and restarted it only once the echo of its hold had come back,
and its synchronizers were held in reset with the rest of the side. So the
handshake began only at the release: the echo (two edges), the restart, the
other side's report that it had seen the pointer at zero (two synchronizer
delays there and two back), the hold's fall and the ready's rise. After
``host_rst_n`` the write side of ``host_rx`` walked that path on
``host_clk``, after ``rst_n`` its read side, and the write side then waited
for the report and the hold's fall through its synchronizers. The other side
had closed and restarted its own pointer long before the release.

Mend
----

``async_fifo`` in both parts' patches (``aa9f268``):

- no pointer moves at one side's reset. The read side, while it is closed,
  takes the write pointer as its own, which empties the FIFO;
- after a write-side reset, the read side does so while it sees the write
  side's hold, which rises when the reset asserts, and the write side's hold
  falls once it sees the read pointer equal to its own. The write side's
  synchronizers have no reset, so they follow the read side during the reset
  and the hold falls on the first edge after the release;
- after a read-side reset, the write side closes when it sees the read
  side's hold and reports (``wr_settled``) once it has seen that hold for
  three edges, so its last word went in two edges before the report. The read
  side, whose synchronizers its reset clears, takes the write pointer once it
  sees the report and lets its hold fall an edge after its pointer equals the
  write pointer;
- both pointers reset on the OR of the two sides' resets, only while both
  sides are in reset, when neither reads a pointer. That gives both a known
  value after power-up, in place of release 1.5's restarted flags.

An equal pointer seen late is still true: the read pointer only moves
towards the write pointer, which stands while the write side holds. The
read side stops taking the write pointer when it sees the hold fall, and the
write side's first word after that goes in two of its edges later. The
report rises two edges after the last word and falls an edge before the
first. Both orders hold when the synchronizers' delays differ by less than
two periods of the sending clock less one of the receiving clock, and the
constraints bound every crossing to 10 ns.

Tests
-----

``make check-ready-time`` (``scripts/sim/ready_time_tb.sv``) now holds
``host_rst_n`` low for 1 to 6 ``host_clk`` cycles and ``rst_n`` for 8 to 40
``clk`` cycles, each at 41 phases of the release, both together, and
``clk`` started 203 ns after a power-up release. Its reset pins now fall
0.5 ns into the run: a simulator applies an asynchronous reset only on its
edge, so with ``clk`` stopped the core's registers took no reset before
``clk`` started, and the new FIFO's pointers stayed unknown. The bound is
eight. Worst counts, in ``host_clk`` edges up to
and including the one that raises ``host_rx_ready``:

================================= ============ =========== =============
case                              release 1.6  release 1.5 frozen RTL
================================= ============ =========== =============
``host_rst_n`` alone (41)         4            10          6
``rst_n`` alone (41)              6 (9 of 41)  10          6
both (41)                         6 (9 of 41)  10          6
``clk`` started after the release 5            9           5 or less
================================= ============ =========== =============

Release 1.6's and release 1.5's columns are ``make check-ready-time``
itself, for both parts; the FIFO of release 1.5 is
``tests/faults/async_fifo_two_round_trips.patch`` applied to a copy of the
patched FIFO, which the check must see fail (``bad_ready_time: rejected as
expected``). The frozen column is the same bench on the frozen
``async_fifo`` in a copy of the patched sources, run by hand with bounds 8
and 5.

``make check-fifo-reset`` passes on the mended FIFO of both parts and the
frozen FIFO still fails it (word 26 popped after word 33). The four-state
check passed on the RTL by hand before the layouts; the whole runs' own
checks run it on the routed netlists (below).

Random synchronizer delays
~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO bench's ``+skew_seed=N`` gives every synchronizer a delay of its
own of up to 8 ns, and ``+meta_ps=300`` lets first stages resolve either
way. These runs are not part of the check. Seeds 1 to 24 (seed of the
simulator equal to N), on the same bench and FIFO files as the check:

- release 1.6's FIFO: 14 of 24 pass; 10 report 16 errors between them, in
  the random-reset trials of the sample FIFO (7 trials) and ``host_rx``
  (6). Each is a word reported as popped with no word waiting or before an
  older expected one;
- release 1.5's FIFO: 24 of 24 pass.

A copy of the bench that also printed, for each word it reported, when the
word was pushed and whether the read side was in reset then (run once on
seeds 1 to 24, not committed; 12 of its 24 failed with 17 errors, since its
event order differs) found every reported word pushed after the read side's
last release, while the read side still held. The trace of one (seed 1,
without ``+meta_ps``): a read-side reset of two cycles came 22 ns after the
read side's previous hold fell, before the write side had seen that fall.
The read side, once released, saw the write side's report from before its
reset and opened; the write side then saw the old fall, opened for one edge
and took a word, which the read side passed on. The bench counts every word
pushed within five write edges of a read-side reset as taken during it and
expects none of them out. Such a word was taken after the release, while
``wr_ready`` was high, so passing it on loses nothing and passes no old word;
but the bench's stress runs no longer pass, and this stays listed in the
README's known weaknesses. Release 1.5's FIFO kept the read side closed for
a second round trip, long enough for the write side to see the fall first.

Layouts
-------

New runs, not ECOs: the mend removes the restarted and report flags and
adds the write side's report in every FIFO, which the spare clusters could
not carry, and each layout stitches its chains anew, so the IDCODEs carry
versions 3 (0x34D11001) and 5 (0x54D16001). ``make CHIP=medll6c THREADS=8
build/medll6c/final.gds`` and ``make CHIP=medllb THREADS=7
build/medllb/final.gds`` ran side by side at ``aa9f268`` from synthesis on,
with every setting of release 1.5, in 20 minutes, then ``make views`` and
``make views-commit`` (``1d660c9``: only the timing libraries changed).
Sign-off's ``--only slack`` on them: ``medll6c`` setup +0.219 ns, hold
+0.108 ns; ``medllb`` +0.360 ns, +0.039 ns.

The whole runs at ``d7a45f7`` (``make signoff CHIP=... SIGNOFF_FLAGS=--record``)
ended ``SIGNOFF PASS`` with 31 checks each, but the own checks failed on the
clock report's skew: ``medllb`` 0.633 ns against 0.6 ns, ``medll6c`` 0.573
ns against revision B's 0.55 ns (release 1.5's layouts read 0.570 and 0.533
ns). A script read every sink's latency on the routed chips: in both the
latest sinks were a few read registers of one SRAM behind single lead
buffers (``medllb``: ``u_state_mem``'s at 5.306 ns, against 5.262 ns for the
next; ``medll6c``: ``u_ref_mem3``'s at 5.386 ns), and the earliest were a
channel's tap accumulators behind a slew-bound ``sg13g2_inv_2``
(``medllb``, 4.673 ns) and ``u_dump_mem``'s clock pins behind its clock gate
(``medll6c``, 4.817 ns). The ECO stage's skew step trimmed all lead buffers
of the SRAM whose registers were latest on average (another SRAM), could
then only shrink the earliest sinks' drivers, aimed at 0.6 ns for
``medll6c`` too, and came in the last of six rounds.

The ECO stage therefore got skew steps of its own for the two parts of
release 1.6 (``ECO_SKEW_STEPS=1``, ``flow/eco.tcl`` and
``flow/lead_measure.tcl``, commits ``fd67b94`` to ``8962e9c``): it aims at
the part's own limit, first makes the lead buffers in front of the latest
sinks larger, moves the earliest sinks in the same round, puts a buffer
(``skew_delay``) in front of a net whose driver cannot be made smaller or is
a clock gate, trying every size and taking the least delay that reaches its
floor, and lets an SRAM clock pin come later until its lead is 0.06 ns below
the window, which the next round's lead step restores at the SRAM's
registers; and it has ten rounds. Without the setting the stage is that of
the earlier releases. Each trial ran the stage again from the routed
database on both parts (the ECO and the GDS in about 15 minutes):

============================== ============== ==============
trial at commit                ``medllb``     ``medll6c``
============================== ============== ==============
first layouts, ``aa9f268``     0.633          0.573
lead buffers and own limit,    0.643 (stage)  not run
``fd67b94``
same-round steps, ten rounds,  0.624 (stage)  0.573 (stage)
``5148970``
buffers in front, ``ba77902``  0.570          0.569
setting, SRAM pins and early   0.570          0.569
window 0.1 ns, ``0bc76a4``
SRAM lead 0.06 ns below the    not finished   0.568 (stage)
window, ``7a032af``
every size tried,              0.570          0.517
``8962e9c`` (release 1.6)
============================== ============== ==============

The figures are the clock report's skew in ns, or the stage's last
measured round where marked. Each trial but the last was stopped or
replaced once its result was read.

Whole sign-off runs
-------------------

``make signoff CHIP=medll6c THREADS=8 SIGNOFF_FLAGS=--record`` at
``ee03bc5`` and ``make signoff CHIP=medllb THREADS=7 SIGNOFF_FLAGS=--record``
at ``0f0f934``, side by side with CI:

- ``medllb``: ``SIGNOFF PASS``, 31 checks (frozen, levels and record not
  applicable); setup +0.362 ns, hold +0.043 ns, shift setup +1.079 ns; fit
  4,081 cycles, dump to update 16,286; every own check passed (clock skew
  0.570 ns, insertion 3.031 ns);
- ``medll6c``: ``SIGNOFF FAIL``, 30 checks passed and ``goals`` failed:
  setup +0.127 ns against the goal of +0.20 ns, on
  ``u_dump_mem.read_data[32]`` to ``scan_out[1]`` (func, slow); hold +0.108
  ns; fit 4,099 cycles, dump to update 24,431; every own check passed
  (clock skew 0.517 ns against 0.55 ns, leads 0.214 to 0.286 ns). The skew
  steps delayed ``u_dump_mem``'s clock pin, and the lead step then its read
  registers, one of which ends chain 1, so the func-mode port path lost
  0.09 ns against the first layout of this release (+0.219 ns).

Revision C's setup margin
-------------------------

Sign-off's func-mode paths from the flops that end the scan chains to the
``scan_out`` pads start at those flops' clocks, so each chain's last flop
adds its clock latency to the port path. Both chains of the dump SRAM's
group end on ``u_dump_mem``'s read registers (``read_data[25]`` and
``read_data[32]``), the only flops on that group's clock itself, which the
scan stitcher's ``SCAN_END_CLOCK=root`` asks for. The tree stage puts those
registers behind two SRAM lead buffers, about 0.25 ns, and in the first
layout the skew steps then delayed the dump SRAM's clock pin and the lead
step its read registers: ``scan_out[1]`` read +0.127 ns against the goal of
+0.20 ns. The read registers' own paths from the SRAM have more than 3 ns of
slack (a session on the routed chip with the flow's constraints, the
read registers of ``u_dump_mem`` at +3.26 ns and more).

Two runs from the layout of ``8962e9c`` (rebuilt at ``3bf825c`` from empty
build folders, with views equal to the committed ones):

- the tree stage without lead buffers on those two registers (``61f2969``):
  the tree came out otherwise, and the ECO stage's lead and skew steps took
  the skew it measures from 0.592 ns to 0.614 and 0.705 ns in three rounds,
  then spent the third round's skew step on hundreds of trial buffers.
  Stopped;
- the tree and routing stages as before, and the ECO stage on the routed
  chip (``SCAN_END_LEAD=none``, ``dd86595``) first moves each flop that
  drives a ``scan_out`` pad from behind SRAM lead buffers onto the tree net
  in front of them and routes the touched nets; the lead steps then leave it
  out. Its rounds ran as in the first layout and ended at 0.516 ns (the
  stage's own measure). A session with the flow's constraints read
  ``scan_out[1]`` 0.23 ns better than on the first layout.

The second is revision C's layout of release 1.6 (views at ``ab401b7``).

Runs of the layouts of release 1.6
----------------------------------

``medll6c``, views committed at ``ab401b7`` (``final.odb`` sha256
``86b74d7c...``):

- the whole run, ``make signoff CHIP=medll6c THREADS=8
  SIGNOFF_FLAGS=--record`` at ``ab401b7``: ``SIGNOFF PASS``, 31 checks
  (frozen, levels and record not applicable), both margin goals among them:
  setup +0.318 ns (``g2[8]`` of channel 0's Gold generator to
  ``scan_out[6]``, func, slow; ``scan_out[1]`` +0.354 ns, the worst path
  between registers +0.599 ns), hold +0.108 ns (func, fast); shift and
  capture +2.049 ns (recovery); fit 4,099 cycles, dump to update 24,431, no
  fit missed. Every own check passed: insertion 3.113 ns, skew 0.517 ns
  against 0.55 ns, SRAM leads 0.210 to 0.286 ns, hold cells 1.35% of the
  cell area (``runs/signoff.csv`` at ``5bc4031``);
- the release run, ``signoff run signoff/medll6c.toml --release`` at
  ``ab401b7``, beside the whole run: ``SIGNOFF PASS``, 32 checks (frozen
  and levels not applicable), on the same 73 inputs by checksum.

While that release run went on, a run of ``make routed-picture`` from
another checkout of the same commit, given this build folder, found the
stages' records naming other paths and rebuilt synthesis, placement, the
tree and routing of ``medll6c`` there with four threads, until it was
stopped in the ECO stage. ``final.odb``, ``final.def``, ``final.gds`` and
the views were not touched, and ``synth.v``, rewritten, kept its checksum,
so both runs read the same layout; the stages before the ECO in that folder
are no longer those of this layout.

``medllb``, the layout of the whole run at ``0f0f934``, rebuilt from empty
build folders at ``3bf825c`` with views equal to the committed ones
(``final.odb`` sha256 ``2b1d7fd7...``): the release run, ``signoff run
signoff/medllb.toml --release`` at ``dd86595``: ``SIGNOFF PASS``, 32 checks
(frozen and levels not applicable); setup +0.362 ns (``scan_out[2]``, func),
hold +0.043 ns, shift and capture +1.079 ns (recovery); its mutants check
left mutants 28, 90, 97 and 103 (review rows 24 to 26 and 102).

Hand-off reports
----------------

``make reports`` and ``make reports REPORT_LIBERTY=kit
HANDOFF=build/CHIP/reports/handoff_kit`` for each part, on sign-off's
extraction of the runs above (``medllb``: the release run's, given as
``SIGNOFF_OUT``; ``medll6c``: the whole run's), at ``0b33673`` and
``5bc4031`` (``runs/medllb_handoff_timing.rst``,
``runs/medll6c_handoff_timing.rst`` and their ``_kit`` copies):

======================== ==================== ====================
worst slack, ns          ``medllb``           ``medll6c``
======================== ==================== ====================
func setup, slow         +0.363               +0.317
func hold, fast          +0.043               +0.108
shift and capture        +1.077, +0.094       +2.047, +0.108
kit's Liberty, func      +0.284, +0.038       +0.271, +0.095
kit's Liberty, shift     +1.012, +0.063       +1.993, +0.095
======================== ==================== ====================

Setup at the slow corner, hold at the fast one; shift and capture give
setup (the asynchronous group) and hold.

Earlier releases
----------------

The ECO stage's skew steps (``8962e9c``) and revision C's chain-end step
(``dd86595``) change ``flow/eco.tcl`` and ``flow/sram_lead.tcl``, inputs of
the tree, routing and ECO stages of every build. ``make route`` for
``medll``, ``medll6`` (eight threads) and ``medll6b`` (six, as it was
released) in a new build folder of a clean clone at ``5bc4031`` rebuilt the
routed databases with their released checksums (``82b3194d...``,
``5121ef75...``, ``b24b3795...``). ``medllb``'s build, its stages from the
tree on made again at ``0b33673`` (whose flow is that of ``dd86595``), gave ``final.odb`` sha256
``2b1d7fd7...`` again, the layout that was signed off, and ``make
CHIP=medll6c THREADS=8 route`` in the same clone, from an empty build
folder, gave ``medll6c``'s signed-off ``final.odb`` (``86b74d7c...``).

What is open
------------

Nothing of the specification, the revisions' targets or the reset bound.
The FIFO bench's stress runs report the errors described above, and the
README lists the known weaknesses.
