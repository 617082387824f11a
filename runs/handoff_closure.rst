Closure for hand-off
====================

The first full pass left electrical open on the ``tdo`` pad and a set of
weaknesses. This record covers the runs that took the frozen design from
there to the release layout. Each layout was built in a build folder that
started empty, from a clone of the named commit, with eight threads.

Clean rebuild with the changed limits
-------------------------------------

Commit ``2bafc9c`` loads ``tdo`` with 9.5 pF, times ``scan_en`` in
``capture`` mode against the tester protocol, and takes the frozen outline
as fixed floorplan settings. The flow gave the same floorplan (52.9% at the
start on the 1,842.24 x 1,844.64 um core). A timing-only sign-off
(``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``)
passed slack (setup +0.207 ns, hold +0.066 ns), clocks, sdc, constrained and
exceptions, so the ``scan_en`` multicycle matches real paths and the
``tdo`` pin stays within its tables. Electrical failed on two pins at the
slow corner, in every mode::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_state_mem.u_macro/A_DIN[4] 0.6028 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer4632/X 316.1 fF (at most 300)

Two differences between the flow's wires and sign-off's lay behind it.
Sign-off reads the slow corner's extracted capacitance times 1.12, while
the flow repaired on nominal wires with no margin. And the platform's RC
settings give the cut layers a tenth of the technology LEF's resistance,
which every stage and own check then used, where sign-off extracts with the
LEF's values. The hand-off views' extraction showed the second: without the
LEF's cut resistances, the routed nets' total resistance came to 23% of
sign-off's. Commit ``c52b5df`` takes the LEF's values in every stage, reads
extracted wires at each corner with sign-off's factors (1.12 slow, 0.88
fast), repairs at global route with 15% of slew and capacitance in hand, and
adds a slew and capacitance repair on extracted wires to the ECO stage.

SRAM leads and clock skew
-------------------------

On the layout of ``c52b5df`` the ECO stage put every SRAM lead in its
window, but the one-corner clock report disagreed:

=================== ============== ===================
SRAM                ECO stage (ns) clock report (ns)
=================== ============== ===================
``u_ref_mem4``      0.202          0.098
``u_ref_mem0``      0.293          0.335
``u_dump_mem``      0.257          0.301
=================== ============== ===================

and the skew was 0.721 ns against 0.6 ns. The ECO stage measured with both
corners loaded, where a group's generated clock takes latency from both, and
it had answered a long lead of ``u_ref_mem4`` by delaying its SRAM clock and
then its registers, which left them 0.6 ns behind the earliest sink. From
commit ``487cd0a`` each round writes the database and measures the leads in
a session with the slow corner alone. The ECO stage and the clock report
then agree to the picosecond (leads 0.233 to 0.293 ns), but the skew was
0.601 ns: ``u_ref_mem4``'s own clock arrives late (4.975 ns against 4.67
to 4.85 ns for the other SRAMs), and its registers follow it by the lead.

Resizing the last level of the buffers in front of those registers could
not shorten the lead, because a larger buffer there loads the one before it
(commit ``86fb8e9``). Commit ``596be00`` tries each level and, where none
helps, makes the clock buffers of the earliest sinks smaller, keeping their
kind and the lead steps' slew limit of 0.2 ns. On the same routed database
it resized four leaf buffers (the earliest sinks moved 0.008 to 0.056 ns
later), and the skew came to 0.595 ns. The timing-only sign-off of that
layout passed electrical, with setup +0.381 ns and hold +0.053 ns.

What stays weak: the skew has 5 ps of margin, set by ``u_ref_mem4``'s late
SRAM clock. A tree that gave that SRAM an earlier branch would remove the
cause, and was not tried.

Release layout
--------------

The release layout is a clean rebuild of commit ``596be00`` in an empty
build folder. It came out equal to the layout above, stage by stage: the
same ECO rounds, leads and skew. ``make signoff SIGNOFF_FLAGS=--record``
(commit ``d1317d5``) wrote the feed points and the views from it, and the
whole sign-off ended::

    PASS  slack        57 of 57 items passed, 250 s
    PASS  electrical   28 of 28 items passed, 246 s
    PASS  ir           2 of 2 items passed, 1152 s
    PASS  drc          3 of 3 items passed, 1646 s
    PASS  lvs          27 of 27 items passed, 2158 s
    PASS  mutants      2 of 2 items passed, 2355 s
    PASS  faults       1 of 1 items passed, 40 s
    SIGNOFF PASS medll: 30 passed; not applicable: lock, frozen, levels, record

Lock was not applicable in that clone, which has no lock beside it. The own
checks then stopped on a bad input that had stopped being bad: the tree
before hold repair met shift hold at the fast corner (+0.022 ns worst), so
it could no longer show the check failing. From commit ``5bc56ed`` that tree
is reported only, and the placement before its tree, which misses by 4.1 to
32.3 ns, is the bad input at both corners. ``make own-checks`` at that commit
passed:

======================== ======================================================
own check                release layout
======================== ======================================================
clock report             insertion 2.995 ns, skew 0.595 ns, leads 0.233 to
                         0.293 ns; the placement before its tree fails
hold-cell area           1.25% (0.68% into SRAM pins); the padded tree fails
shift hold, slow         +0.303 ns worst (``test_host_group``; this row first
                         gave +0.331 ns, the worst of the four core groups)
shift hold, fast         +0.091 ns worst (``test_host_group``)
shift IR, typical        0.206% worst (phase 1, VSS); 16 times the activity fails
shift IR, slow           0.209% worst (phase 1, VSS); 16 times the activity fails
BIST, routed netlist     passes; a stuck bit in each SRAM kind reads back its
                         memory and address
four-state               passes on the routed netlist and the RTL
scan shift               8 chains of 1,096, four ``scan_en`` changes with the
                         protocol's spacing and ``shift_phase`` 0
======================== ======================================================

``make reports`` on the same layout gives the worst paths of each mode and
corner, the paths from ``scan_en`` (setup +25.27 ns, hold +18.44 ns over
8,792 endpoints) and the excepted endpoints by constraint line
(``handoff_timing.rst``). Capture mode's two ``scan_en`` multicycles account
for 17,584 of the 49,199 excepted endpoints, which sign-off counts the same
way.

The release run, ``signoff run signoff/medll.toml --release`` from the
repository at commit ``5bc56ed`` on the same layout, compared the lock and
the record as well and ended ``SIGNOFF PASS medll: 32 passed; not
applicable: frozen, levels`` (``signoff_excerpt.txt``).
