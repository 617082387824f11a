First routed chip and whole sign-off
====================================

The first full pass took the placed chip through scan stitching, the clock
trees, routing and a filled GDS, and ran the whole sign-off in all three
modes. The layout is the flow of commit ``88c002a``, built with eight threads. The sign-off run started at 09:25 on
that layout; the drop check was repeated alone after a fix of the feed
points.

Scan and clocks
---------------

The stitching stage splits the core into four vertical stripes (edges at
x = 746.4, 1093.8 and 1501.9 um), moves 4,194 clock pins from group 0 to
their stripe's gate, and builds eight chains of exactly 1,096 flops from the
north scan inputs to the south scan outputs. Sample-domain flops join chain
1 and host-domain flops chain 7, behind four lockup latches. The placer had
left about 1,500 buffers on ``scan_en``; the stage rebuilds it as a tree of
1,258 buffers.

The clock mux and the four group gates sit at the clock's centre of mass
(1150, 1054 um), fed from the southwest pad by a trunk of six ``buf_16`` on
double-width wires.

The clock figures below came from a clock report that ran the extraction
but never read it back, so they were taken without wire parasitics
(``closure.rst`` has the figures with wires).

=====================================  ==========  ======================
figure (own script)                    measured    target
=====================================  ==========  ======================
insertion from the clk pad             2.553 ns    at most 3.5 ns
skew over 8,586 clk sinks              0.562 ns    at most 0.6 ns
SRAM clock lead over registers         5 of 8 in   0.2 to 0.3 ns
hold cells, share of cell area         1.07%       under 8%
  of which into SRAM pins              0.67%
=====================================  ==========  ======================

The SRAM leads that miss are ``u_ref_mem0`` (0.146 ns), ``u_ref_mem3``
(0.320 ns) and ``u_ref_mem4`` (0.412 ns). One buffer step moves a lead by
0.1 to 0.3 ns, and the estimate before extraction differed from the
extracted lead by up to 0.1 ns, so these need a finer step.

Sign-off (whole run)
--------------------

``SIGNOFF FAIL medll (not signed off): 25 passed; failed: crossings, ir,
drc, electrical, record``

==================  ===========  ==========  ==========
mode                corner       setup (ns)  hold (ns)
==================  ===========  ==========  ==========
func                slow         +0.272      +0.227
func                fast         +4.050      +0.015
shift, capture      slow         +2.842      +0.187
shift, capture      fast         +7.117      +0.038
==================  ===========  ==========  ==========

Other figures: 58,287 synthesized cells, cell area 1.111 mm2, power
49.0 mW on the bench workload, 3.95 m of wire, no router violation, no
antenna violation, LVS and routing clean, coverage 97.8% of lines and 95.0%
of branches, mutants 86.7% and 85.0%.

The failures and what followed:

- crossings: the scan phase counter is reset straight from ``rst_n`` and
  the test-mode entry named reset pins that the test muxes cut. The
  configuration now gives the counter its own entry with the reason, and
  the test-mode entry names ``rst_n`` alone; crossings then passed alone.
- ir: two feed points lay on no supply wire, because only the east and west
  supply pads are strapped to the core ring. With the feed points at the
  strap ends the drop check passed alone at 0.27% (3.3 mV). The north and
  south pads still need straps.
- drc: three density rules remain (GatPoly global density, Metal2 and
  Metal3 fill in 800 um windows). The fill grid had put 70,564 Activ fill
  shapes off the 5 nm grid in the run before; rounding the pitches fixed it.
- electrical: the ``tdo`` pad pin carries 10.25 pF against 10 pF.
- record: no ``runs/signoff.csv`` yet.

An earlier run of the same stages missed setup by 0.18 ns on one SRAM
input (``u_state_mem`` data from the fit engine's accumulator), because the
hold buffers added there were timed with estimated wires. Timing repair now
keeps a 0.3 ns setup margin, and the figure above is after that change.

Not run on this layout: shift-mode IR drop per phase, and the scan shift
and BIST simulations on the routed netlist (they ran on the placed and
synthesized netlists).

Second whole run
----------------

The same layout was judged again with the crossing entries and feed points
of commit ``e5cf7a2``, and ``--record`` wrote ``runs/signoff.csv``:

``SIGNOFF FAIL medll (not signed off): 27 passed; failed: record; open: drc,
electrical``

Crossings and the drop (0.27%, 3.3 mV at 49.0 mW) now pass. The one
failure was the pending row for the record itself, which asked to be
removed once the figures were written; it is removed, so the open items
are the three density rules and the ``tdo`` pad's load.
``signoff_excerpt.txt`` holds the verdict lines of this run.
