First synthesis and the channel count
=====================================

The whole chip was synthesized at the slow corner with a 10 ns clock as soon
as every unit existed, first with six channels and then with four. Cells are
counted by unit from the flat netlist (``tools/cell_counts.py``), pads and
SRAM wrappers under the top.

=========================  ======  ================  ================
unit                       copies  cells, 6 ch.(1)   cells, 4 ch.(2)
=========================  ======  ================  ================
fit_engine                 1       about 33,500      31,613
channel (all copies)       6/4     about 22,400      15,276
packet_builder             1       3,393             3,646
packet_parser              1       2,772             2,283
bist_collar (all copies)   8                         1,862
host_tx, host_rx           1       656, 375          751, 461
dump_writer, sample_port   1                         604, 407
TAP, BIST controller       1                         297, 314
top (pads, wrapper cells)  1                         604
total                              72,365            58,158
registers                          12,691            8,844
=========================  ======  ================  ================

(1) Synthesis of ``medll_chip`` with the units as first written, before the
fit engine's area rework; only the total and the units synthesized alone are
exact. (2) ``make synth`` on the RTL of commit ``8cb1477`` less its reset
bypass change. That change adds 153 cells (the parent's RTL synthesizes to
58,158 again with the current script), so the frozen RTL gives 58,311 in
synthesis's own total, as below.

The plan expected about 33,000 cells at six channels. Each channel came to
about 3,800 cells instead of 2,800 and the fit engine to 31,600 instead of
12,500 (``trial_synthesis.rst``, ``fit_area.rst``). The specification lets
the channel count go from four to seven after trial synthesis, to come
nearest the planned size. Every count was synthesized on the frozen RTL
(`Channel count`_), and four channels, at 58,287 cells, are nearest, so
``NUM_CHANNELS`` is 4.

What this costs: a receiver needs three chips, not two, for twelve
satellites. The fit engine leaves room for seven channels in time (28,352
cycles from dump to command for seven, against 32,000), so a larger count is
a matter of area only.

Channel count
-------------

The frozen RTL was synthesized at four, five, six and seven channels with
``make synth NUM_CHANNELS=N``, which replaces the count in a copy of
``medll_pkg.sv`` and leaves ``rtl/`` as it is. Each count had a build folder
of its own (``ch4`` to ``ch7`` below, each under one scratch folder) and two
threads, two runs at a time::

    make synth NUM_CHANNELS=4 BUILD=ch4 THREADS=2
    make synth NUM_CHANNELS=5 BUILD=ch5 THREADS=2
    make synth NUM_CHANNELS=6 BUILD=ch6 THREADS=2
    make synth NUM_CHANNELS=7 BUILD=ch7 THREADS=2

Six and seven channels were run at commit ``2bafc9c``, and four and five
just before it, on a tree whose synthesis inputs that commit took in
unchanged. The checksums that each run keeps of its inputs (RTL,
constraints, synthesis script and make include) match ``2bafc9c`` for all
four, and the make recipes were the same. The RTL has not changed since
``8cb1477``. The tree also held uncommitted edits outside ``rtl/``, in files
that synthesis does not read. Every copy of ``medll_pkg.sv`` held the count
asked for, and every log ended without an error. Each run took 15 to 16 s.

Cells are counted as sign-off's size check counts them, from a run of
``signoff run signoff/medll.toml --only size`` on each folder. Its count is
24 cells below the synthesis total at every channel count, as many as the
eight SRAMs and the 16 supply pads. Logic cells are the check's count with
buffers and ties aside, which is the figure it holds against its limit.
Area is standard-cell area, without SRAMs and pads. The slack is
synthesis's own estimate of the layout at the slow corner.

========  ======  ===========  =========  ==========  =========  ===========  ===========
channels  cells   logic cells  registers  area (um2)  added      added area   slack (ns)
                                                      cells      (um2)
========  ======  ===========  =========  ==========  =========  ===========  ===========
4         58,287  55,004       8,844      896,831                             -0.29
5         63,077  59,765       10,005     984,998     4,790      88,167       -0.50
6         67,475  63,849       11,166     1,073,006   4,398      88,008       -0.43
7         71,650  67,995       12,327     1,158,690   4,175      85,684       -0.64
========  ======  ===========  =========  ==========  =========  ===========  ===========

Each channel adds about 4,450 cells and 87,000 um2, of which the channel
itself takes about 3,850 cells. Most of the rest falls on the parser, the
fit engine and the dump writer.

=============================  ======  ======  ======  ======
unit                           4 ch.   5 ch.   6 ch.   7 ch.
=============================  ======  ======  ======  ======
fit_engine                     31,769  31,966  32,221  32,361
channel (all copies)           15,287  19,295  23,160  26,936
packet_builder                 3,642   3,664   3,662   3,623
packet_parser                  2,279   2,634   2,888   3,124
bist_collar (8 copies)         1,872   1,922   1,894   1,901
dump_writer                    606     719     757     818
host_tx                        752     750     746     744
host_rx                        454     462     463     455
sample_port                    403     405     403     405
bist_controller                311     311     310     316
tap_controller                 295     300     298     296
ring_arbiter, shift_phase      40      40      40      41
top (pads, SRAMs, wrappers)    601     633     657     654
synthesis total                58,311  63,101  67,499  71,674
=============================  ======  ======  ======  ======

Every run has the same eight SRAMs and 68 pads. At four channels synthesis
keeps each channel as a module of its own, and from five on it keeps one
channel module placed N times. ``tools/cell_counts.py`` then added up that
module once, whatever its number of copies, and gave the channel row as one
copy (about 3,860 cells) and totals of 47,665 to 48,586 for five to seven
channels. It now counts each module once a copy, as the top lists them, and
gives the rows and totals above (checked on all four folders).

The layout estimate misses the 10 ns clock at every count. At four channels
its worst path is the reset from the ``rst_n`` pad into a TAP register that
is clocked on the falling edge, and from five on it is a path inside the
fit engine. The routed chip at four channels meets setup with +0.180 ns at
sign-off (Closing the first full pass, Whole sign-off of the final layout),
so the estimate was not taken as a bar here. No other count was placed or
timed.

Four channels stay. At 58,287 cells they are the count nearest the planned
size, both the plan's first 33,000 cells and the planned size as corrected
after the first synthesis, about 58,300 cells at four channels. The
corrected size was taken from the four-channel count itself, so against it
four is nearest by construction, and against 33,000 every larger count lies
farther off. The specification's cell limit is now twice the corrected
size, 116,000, and the size check passed on all four netlists.
