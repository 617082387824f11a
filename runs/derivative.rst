Six-channel derivative
======================

The derivative ``medll6`` is the frozen RTL with six channels, laid out in a
2,700 um die (``make CHIP=medll6``). This record gives the runs that decided
its layout. The plan's section "Six-channel derivative" gives the design, and
the README the signed-off figures.

Floorplan
---------

The floorplan stage summed 1,073,457 um2 of cells with scan flops and
900,972 um2 of SRAMs. With the die held to 2,700 um it placed a core of
1,936.80 x 1,935.36 um (4,035 sites by 512 rows), 52.7% at the start, and
reported 2,697 um as the die that the core needs and 2,515 um as the one the
pads need. The SRAM script, which places from the core's edges, kept the
rows of release 1.0.

The first scan stitching on the six-channel placement stopped: the channels'
gated accumulator units west of the first stripe edge held 188 flops more
than group 0 takes. The stitching script now gives such a unit to the
nearest group with room. Every later run stitched eight chains of 1,386 and
1,387 flops (spread 0.07%) with four lockup latches.

Unit regions
------------

The six-channel netlist was placed twice on the same floorplan, once with
every cell free (``UNIT_REGIONS=none``) and once with the five regions of
``flow/regions.tcl`` (``UNIT_REGIONS=dataflow``), eight and six threads, each
in its own build folder. Both ran the flow's placement stages, then
``scripts/placement_figures.tcl`` on the detailed placement: setup on
placement wires, then global routing with the flow's layer adjustments and
setup on its wires.

=======================================  ============  ============  ============
figure                                   free          regions,      regions
                                                       first         (kept)
=======================================  ============  ============  ============
global placement HPWL (um)               3,530,553     3,902,552     3,887,672
legalized HPWL after repair (um)         3,770,843     4,000,486     4,006,540
worst setup, placement wires (ns)        +1.129        +0.930        +0.944
worst setup, global-route wires (ns)     +0.153        +0.984        +0.894
global-route wire length (um)            4,385,210     4,578,134     4,671,152
gcell edges over adjusted capacity       1,309         1,525         1,288
tracks over adjusted capacity            1,779         2,542         2,078
=======================================  ============  ============  ============

Every edge over its adjusted capacity still had free tracks in all three.
The first set of regions let ``host_tx`` run up the east edge across the
fit band. The regions script now stops on any overlap, and the kept set ends
``host_tx`` below the halo of ``u_state_mem``. The kept run also has the SRAM
read registers on their SRAMs' groups (see below), which changes the scan
stitching but not global placement. Against the free placement the kept
regions cost 6.5% of wire length and 17% more tracks over the adjusted
capacity, on about as many edges, and gain 0.74 ns of setup on global-route
wires. The regions were kept.

SRAM clocks
-----------

Release 1.0's skew of 0.595 ns came from SRAM read registers that buffers
had pushed late to give their SRAM its lead. Two things were tried on the
six-channel placement with regions, each in a clean build folder.

Early SRAM branches (``SRAM_CLOCK_BRANCH=early``). After the tree, each SRAM
clock gate was joined to an earlier net of its group's tree, through a
buffer and repeaters every 250 um. On estimated wires most joins gave little
lead: a repeater stage took 0.15 to 0.27 ns, so a join from the group's root
to an SRAM 900 um away arrived as late as the tree's leaves. The first runs
also tapped the root net itself, which the group's clock gate drives, and
that slowed a whole group by about 0.3 ns (skew 0.89 to 0.98 ns). With the
root left out and joins within 600 um, only ``u_dump_mem`` found a tap; the
other seven SRAMs took buffers in front of their registers as before.

SRAM read registers on their gate's group (``SRAM_READ_REGISTERS=gate``). In
release 1.0 the stripe edges cut through the read registers of five SRAMs,
so a lead was measured against registers on two trees. The stitching now
puts every SRAM's 32 or 48 read registers (272 in all) on the group of the
SRAM's clock gate.

Both runs below have the SRAM read registers on their gate's group, and
differ only in the SRAM clock branch (slow corner, extracted wires, ``make
clock-report``).

====================================  ==============  ==============
figure                                early branches  leaves (kept)
====================================  ==============  ==============
skew over all clk sinks (ns)          0.763           0.519
widest group spread (ns)              0.565           0.481
insertion from the clk pad (ns)       3.228           3.127
SRAM leads after the ECO stage (ns)   0.196 to 0.293  0.247 to 0.272
ECO rounds                            6, skew unmet   2
====================================  ==============  ==============

The leaves were kept. The early-branch option stays in the tree script for
comparison, and ``SRAM_CLOCK_BRANCH=early`` repeats its run.

GDS fill time
-------------

A clean run of release 1.0 from a new checkout took 130 minutes, 42 of them
in the GDS step. The step was timed part by part on release 1.0's routed DEF
with four threads. Almost all of it went into keep-out geometry rather than
fill: the Activ and GatPoly keep-outs sized every device shape on the die,
the SRAM arrays included (3.8 million Activ, 3.0 million GatPoly and 15.6
million contact shapes), on one thread, and subtracted the result three
times. None of those shapes lies outside the cells' 1.5 um keep-out, where
fill goes. The step now reads only device shapes within 2 um of the free
area, sizes the metal keep-outs tile by tile on all threads and sums the
density windows in one pass of 400 um tiles.

===================================== ============ ==========
part (s)                              before       after
===================================== ============ ==========
Activ keep-out and free area          479.0        4.5
GatPoly legal area                    437.4        7.0
GatPoly bar free area                 189.7        2.1
Metal1 to Metal5 keep-outs            183.8        55.4
Metal small squares, free area        34.9         4.3
Metal bars and squares (fill)         145          121
density windows, first and second     304.6        66.0
re-fill keep-outs and arrays          149.9        94.0
the rest                              34.7         38.8
whole step                            1,959        392
===================================== ============ ==========

The new step wrote the same shapes as the old on every layer, with the same
688 cells and 758,581 instances; the two files differ only in their date
stamps. Sign-off's drc check, which includes the density rules, passed on
it (3 of 3 items). The run before the change shared its four cores with
other work for part of the time, so its Metal rows may read a little high.
What remains is mostly fill placement on one thread.

Release layout
--------------

The derivative's release layout was built from commit ``1d8c788`` in an
empty folder with eight threads (``make CHIP=medll6``): 14 minutes from
synthesis to the routed DEF and 6 for the GDS. Its whole sign-off (``make
CHIP=medll6 signoff SIGNOFF_FLAGS=--record``) ended ``SIGNOFF PASS`` with 31
checks in 53 minutes, and the own checks that follow it passed in 8::

    PASS  slack        57 of 57 items passed, 357 s
    PASS  electrical   28 of 28 items passed, 349 s
    PASS  ir           2 of 2 items passed, 2186 s
    PASS  drc          3 of 3 items passed, 2547 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS medll6: 31 passed; not applicable: frozen, levels, record

=================================== ============== ==========================
figure                              ``medll``      ``medll6``
=================================== ============== ==========================
setup, func, slow (ns)              +0.381         +0.028
hold, func, fast (ns)               +0.068         +0.021
hold, shift and capture, fast (ns)  +0.053         +0.104
power, peak workload (mW)           49.03          62.64
static drop (%)                     0.185          0.256
clock insertion, skew (ns)          2.995, 0.595   3.127, 0.519
SRAM leads (ns)                     0.233 to 0.293 0.247 to 0.272
hold cells (% of cell area)         1.25           0.88
shift hold, slow and fast (ns)      +0.303, +0.091 +0.301, +0.089
shift drop, typical and slow (%)    0.206, 0.209   0.348, 0.350
cell area (um2)                     1,106,583      1,339,800
wire length (um)                    3,942,490      4,883,582
=================================== ============== ==========================

The derivative's worst setup path runs between registers, from the fit
sequencer into the fit engine's multiplier product (the ``scan_out`` port
paths, release 1.0's worst, have +0.302 ns), and its worst hold path from a
packet parser register into a data input of ``u_ref_mem2`` at the fast
corner. Both are thinner than release 1.0's; nothing fails.

Setup from global route to sign-off
-----------------------------------

The regions were judged on +0.894 ns of setup at global route, and sign-off
measured +0.028 ns on the routed chip, on the same endpoint
(``u_fit_engine.u_arithmetic.product_q[38]``). We timed the databases that
``make CHIP=medll6`` builds again, func mode at the slow corner, each with
the flow's Liberty and with sign-off's, to see where the 0.87 ns went. The
largest share, about 0.71 ns, is wire capacitance that the estimate does not
see: the platform's RC settings price Metal1 at 1e-10 pF/um, while the
global route after the tree puts about 139,000 um of wire on Metal1, and
sign-off scales the slow corner's extracted capacitance by 1.12. Priced with
Metal2's value and scaled, the estimate of ``final.odb`` comes to 861 pF
against 867 pF extracted, where the flow's estimate gives 733 pF. One net
shows it: ``u_sequencer.delay_q[9]`` drives 814 um of Metal1 guides,
estimated at 81 fF and extracted at 209 fF, which adds 0.52 ns at that
output. The propagated clocks cost the endpoint 0.20 ns, and the repairs of
the tree and route stages another 0.22 ns, spent on paths that met only on
the light wires. Against this, the kit's standard-cell Liberty that the flow
reads is 0.22 to 0.29 ns slower than the platform's copy that sign-off
reads, so the flow's own session reads -0.268 ns on ``final.odb`` with
sign-off's parasitics.

=========================================================== ============== =================
database and wires (func, slow)                             flow Liberty   sign-off Liberty
=========================================================== ============== =================
``3_3_detailed``, global-route estimate, ideal clocks       +0.894         +1.110
``4_cts``, placement estimate, propagated clocks            -0.005         +0.049
``5_2_repaired``, global-route estimate                     +0.243         +0.283
``5_2_repaired``, global-route estimate with Metal1 priced   -0.321         -0.019
and every layer times 1.12
``final``, sign-off's slow parasitics                        -0.268         +0.026
sign-off (``setup``)                                                       +0.028
=========================================================== ============== =================

The figure that tracks sign-off is the last global-route database with
Metal1 priced, every layer scaled by 1.12 and sign-off's Liberty (-0.019 ns
against +0.028 ns). The tree stage's -0.005 ns lay on a ``scan_out`` port
path that sign-off puts at +0.31 ns, so it came close by chance. The next
layout should judge its ideas on that corrected global-route figure. What
was not measured: the ECO stage's share on extracted wires (no SPEF of
``5_3_route.odb`` exists; on its guides it moved the endpoint by less than
5 ps), the cause of the Liberty difference (the kit's copy changes tables in
80 of 84 cells), and whether corrected wires would have kept the repairs
from spending slack, which needs the repairs run again. Metal1 was priced
with Metal2's capacitance, not with a fit to the extraction. The scripts of
these timing sessions were not kept in the repository.
