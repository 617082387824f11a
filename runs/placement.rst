Flow through placement
======================

The flow sizes the core from the synthesized cell area, rings it with the
pads, places the SRAMs as the plan draws them, swaps every flop but the
TAP's for its scan twin, builds the grid and places. This record is the run
of commit ``8cb1477`` in a clean checkout (``make ci-flow early report``
with three threads, 7 minutes).

Floorplan
---------

Cell area after synthesis is 892,971 um2 and the eight SRAMs take
900,972 um2. At 53% the core needs 3.385 mm2, so 1,839.8 um a side, snapped
to 3,833 sites and 487 rows. The die adds 380 um on each side (seal ring and
bond pads 140, pad cells 180, core ring 60), giving 2,601 um. The longest
side carries 22 pads, which need 2,515 um, so the core sets the die. The
floorplan check measured 52.9% at the start.

Placed timing (slow corner, ideal clocks, 5% OCV, the limits' uncertainty)
-------------------------------------------------------------------------

================  ============================================  ============
group             worst path                                    slack (ns)
================  ============================================  ============
clk_group0        fit engine write-back tag to the carrier      +1.295
                  loop integrator
clk_group1..3     SRAM read (``u_ref_mem1..3``) to the          +1.606
                  register at its pins
host outputs      ``host_tx_data[6]``                           +5.266
fe_enable bound   ``fe_enable``                                 +3.477
sample, tck       ``sample_sync`` capture, ``tdo``              +10.155, +10.988
================  ============================================  ============

TNS is 0. Worst hold is -0.456 ns, from the sample reset synchronizer into
the sample capture registers: hold is left for repair after the clock tree,
where the real skews are known. Timing-driven placement grew the cell area
by 6.1% (repair of slew and capacitance), and the placed cells take 58% of
the core counting the SRAMs.

Checks in the same run: no unconstrained endpoint, no constraint that matches
nothing, legal macros, every supply pin connected, floorplan rules (pad
sides, SRAM orientations, halos, layers, utilization) met; the placed netlist
is proved equal to the RTL with ``scan_en`` and ``test_mode`` held at 0;
sign-off's early run gives PARTIAL with sdc, exceptions and constrained
passing.

Not checked here: scan chains (not stitched), clock trees, routing, hold
after the tree, and anything after placement.
