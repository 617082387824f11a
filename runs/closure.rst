Closing the first full pass
===========================

The first routed chip left five layout items open: the north and south
supply pads were not strapped, three SRAM clock leads lay outside their
window, shift-mode IR drop and shift-mode hold had no script, and the
density rules failed. This record covers the runs that closed or measured
them. Every layout here was built with eight threads.

Rebuilt first layout
--------------------

The flow of commit ``ba7de40`` was built again from a clean build folder,
with the first version of the pad straps below. The straps lie on the two
top metals only, and the clock report gave the same leads, insertion and
skew as the first routed chip, so cells and signal wires came out the same.
The shift IR script gave a worst phase of 0.288% (phase 3, VDD), well
inside 2%. On a copy of the layout without the straps it fails, naming the
four north and south pads that feed nothing. The first version of the shift
hold script also timed the sample inputs, and read -0.031 ns at
``captured_i[0]`` from the ``sample_i[0]`` pad. That is a port path, which
sign-off times with its derates and the board's figures (+0.038 ns worst in
shift at the fast corner), so the script now times register-to-register
paths only and leaves ports to sign-off.

The clock report had a fault of its own. It ran the extraction but never
read it back, and the timer then sees no wires, so the first routed chip's
figures (2.553 ns of insertion, 0.562 ns of skew) were taken without wire
parasitics. Read back as SPEF, the same layout gives:

=======================================  ===========  ===========
figure                                   as recorded  with wires
=======================================  ===========  ===========
latency of the latest sink, from the     2.553 ns     4.880 ns
board's clock edge
skew over 8,586 sinks                    0.562 ns     0.581 ns
``u_ref_mem4`` lead                      0.412 ns     0.379 ns
=======================================  ===========  ===========

About 2 ns of the latency is the board's drive into the clk pad (the port
arrives at the pad's outside pin 2.0 ns after the clock edge, slew 2.9 ns),
which the target does not count. The report now measures insertion from the
pad's outside pin.

Straps to the north and south pads
----------------------------------

The grid generator strapped the core ring to the east and west pads only.
On the north and south sides a vertical strap on either top metal would
cross the pad ring's rail of the other net, and none was drawn. The grid
stage now adds 10 um straps: TopMetal2 from the VDD ring, which lies
outermost, to each VDD pad's own TopMetal2 rail, and TopMetal1 from the VSS
ring to each VSS pad's TopMetal1 rail, which lies on the core side of the
VDD rail, with vias onto the ring. The first version put a strap over a VSS
grid strap, so two via arrays met, and the router reported 50 cut faults on
TopVia2 there, which sign-off's DRC also found on that layout as TV2.a (20)
and TV2.b (30) at (1081.64, 2243.38). The second version keeps clear of
every strap of its own net too. It draws fourteen
straps and its router run ends with no fault. The shift IR script finds all
eight pads fed directly (0 um from the pad), and the worst phase stayed at
0.285%: the drop lies in the core grid, not at the pads.

SRAM clock leads
----------------

On the routed layout the estimated and extracted leads differed by up to
0.1 ns, as much as the window is wide, and the flow could only ever delay
the registers. A new stage after routing measures the leads on extracted
wires and corrects those outside 0.2 to 0.3 ns, then routes the touched
nets again. Four versions were run:

=============================  =============  =================================
version                        layout         result after the last round
=============================  =============  =================================
buffer in front of registers   first straps   2 of 8 outside (0.324, 0.321 ns)
or SRAM, estimate taken as is
four cells tried, nearest the  first straps   8 of 8 inside (0.202 to 0.274 ns)
middle kept, estimate offset
to the extracted figure
gain of 1.5 on all steps       second straps  1 of 8 outside (0.323 ns)
gain learned on the register   second straps  8 of 8 inside (0.204 to 0.296 ns)
side, resizing steps
=============================  =============  =================================

Two effects drove the misses. A buffer in front of registers moved the
extracted lead 1.4 to 2 times as far as the placement estimate said, and a
buffer in front of an SRAM's clock pins could speed its clock up rather
than delay it, because it relieves the gate of a long wire. The last
version scales register-side steps by what the SRAM's own last step gave,
takes SRAM-side steps as estimated, and may also resize the register
buffers of earlier steps.

The stage measures in a session with both corners loaded, and its leads
differed from the one-corner clock report by up to 0.017 ns: on the final
layout it read ``u_out_mem`` at 0.217 ns, and the report 0.200 ns, on the
edge of the window.

Fill density
------------

Sign-off's DRC failed three density rules on every layout so far. The
global GatPoly density was 12.0%, not the 5.5% that the first record gave,
against a minimum of 15%. The fill script now puts a GatPoly cap 0.185 um
larger all round on each Activ fill tile, as the kit's own fill lays poly
over Activ fill, and measures every 800 um metal window after the fill as
the deck places them, filling those under 28% again at the minimum spacing.
On the DEF of the first strap layout the kit's density deck measured:

==================================  ===============  ===============
layer                               before           after
==================================  ===============  ===============
GatPoly, global (at least 15%)      12.00%           20.44%
Metal2, lowest 800 um window (25%)  19.58%, 6 under  32.2%
Metal3, lowest 800 um window (25%)  21.22%, 2 under  32.5%
Metal2, global (at most 60%)        38.29%           42.90%
==================================  ===============  ===============

Sign-off's DRC then passed all three rules on that GDS, and failed only
TV2.a and TV2.b of the first strap version. The fill takes longer: 26
minutes with eight threads on a loaded machine, against about 3 before.
LVS on the new fill is judged by the whole run below.

Whole sign-off of the strapped layout
-------------------------------------

The layout of commit ``ee808e0``, with the old fill, was judged by a whole
run with ``--record``:

``SIGNOFF FAIL medll (not signed off): 26 passed; failed: clocks; open: drc,
electrical``

======  ============  ==========  ==========
mode    corner        setup (ns)  hold (ns)
======  ============  ==========  ==========
func    slow          +0.086      +0.151
func    fast          +4.052      +0.047
shift   slow          +0.783      +0.237
shift   fast          +6.419      +0.063
======  ============  ==========  ==========

The drop on the bench's peak workload was 0.256% (3.07 mV at 48.6 mW), LVS,
routing and antennas were clean, and the drc check showed only the three
density rules of the old fill, with no TopVia2 fault. The clocks check
failed on slew: a ``buf_1`` that a lead step had put in front of eight read
registers of ``u_ref_mem2`` gave 167.6 ps at their clock pins against
150 ps at the typical corner (0.275 ns at the slow corner). A lead step is
now kept only if every clock pin of the SRAM and its registers stays within
0.2 ns at the slow corner.

A quick sign-off (``--only clocks,slack,electrical``) of the next layout then
failed the electrical check on the SRAM clock gates' enables: 2.77 ns against
2.51 ns at the slow corner, at ``u_ref_mem0`` and ``u_ref_mem1``. One
``buf_1`` drove the enables of five gates across the reference SRAMs. The
enables are constant in every mode, so the timer sees no slew on them and
repair leaves them alone. The routing stage now gives each enable net a
``buf_8``.

Final layout
------------

The layout of commit ``9930eff`` (pad straps, the lead stage with its slew
guard, strong enable drivers and the new fill), a full rebuild. Own scripts:

=====================================  ===============================  ===========
figure                                 measured                         target
=====================================  ===============================  ===========
clock insertion from the clk pad       2.809 ns (late 2.989 ns)         3.5 ns
skew over 8,586 clk sinks              0.535 ns                         0.6 ns
SRAM clock leads                       0.200 to 0.287 ns, 8 of 8        0.2 to 0.3
hold cells, share of cell area         1.19% (0.71% into SRAM pins)     under 8%
shift-mode hold, worst group           +0.099 ns (group 2)              0
shift IR drop, worst phase             0.285% (phase 3, VDD, 13.3 mW)   2%
=====================================  ===============================  ===========

The ECO stage ended after three rounds with every lead inside by its own
measure (0.209 to 0.297 ns) and no router violation left. Two leads sit on
the window's low edge in the one-corner report (``u_ref_mem4`` 0.200 ns,
``u_ref_mem0`` 0.202 ns), because the stage measures with both corners
loaded. The BIST simulation passes on the routed netlist and fails on the
stuck-bit SRAM as it must, the four-state check passes on the routed netlist
and the RTL, and all eight chains trace and shift on the routed netlist,
each group only on its own phase. Each check also failed on its bad input.

The shift IR figures per phase (typical corner, power of the core without
the pads, drop as a share of 1.2 V):

=====  ========  ===========  ===========
phase  power mW  VDD drop %   VSS drop %
=====  ========  ===========  ===========
0      10.45     0.148        0.178
1      13.71     0.138        0.207
2      16.31     0.143        0.178
3      13.33     0.285        0.158
=====  ========  ===========  ===========

Not measured: dynamic or peak drop during shift, which the staggering is
meant to limit, and the slow and fast corners of the shift drop.

Whole sign-off of the final layout
----------------------------------

``SIGNOFF OPEN medll (not signed off): 28 passed; open: electrical``

The first attempt at this run read a GDS that a stopped fill job had
written from the DEF of an earlier build of the same layout, and LVS failed
on 8,372 cells and 325,039 wires that differed from the database. The run
was repeated on the GDS of this DEF (``--record``):

======  ============  ==========  ==========
mode    corner        setup (ns)  hold (ns)
======  ============  ==========  ==========
func    slow          +0.180      +0.261
func    fast          +4.048      +0.066
shift   slow          +1.208      +0.270
shift   fast          +6.545      +0.077
======  ============  ==========  ==========

Capture mode has the same figures as shift. DRC, LVS, routing and antennas
are clean, the clock slew at registers is 115.3 ps (150 ps at the typical
corner), cell area 1.112 mm2, power 48.7 mW on the bench workload, 3.97 m of
wire, coverage 97.8% of lines and 95.0% of branches, mutants 86.7% and
85.0%. The one open check is the ``tdo`` pad pin at 10.25 pF against the
10 pF of its tables, which the locked board load and the planned pad fix.

In that run the drop check still fed the north and south pads' current at
the west strap ends, from the feed points of the first layout. The feed
points were written again from this layout, so that every pad feeds at its
own strap, and the drop check was run alone (``--only ir``): it passed
at 0.194% (2.33 mV) against the locked 1.6%, where the whole run read
0.256% (3.07 mV at 48.7 mW).

``signoff_excerpt.txt`` holds the verdict lines of the whole run.

