First synthesis and the channel count
=====================================

The whole chip was synthesized at the slow corner with a 10 ns clock as soon
as every unit existed, first with six channels and then with four. Cells are
counted by unit from the flat netlist (``tools/cell_counts.py``), pads and
SRAM wrappers under the top.

========================  =======  ================  ================
unit                       copies   cells, 6 ch.(1)   cells, 4 ch.(2)
========================  =======  ================  ================
fit_engine                       1   about 33,500      31,613
channel (all copies)           6/4   about 22,400      15,276
packet_builder                   1           3,393       3,646
packet_parser                    1           2,772       2,283
bist_collar (all copies)         8                       1,862
host_tx, host_rx                 1     656, 375          751, 461
dump_writer, sample_port         1                       604, 407
TAP, BIST controller             1                       297, 314
top (pads, wrapper cells)        1                         604
total                                   72,365          58,158
registers                               12,691           8,844
========================  =======  ================  ================

(1) Synthesis of ``medll_chip`` with the units as first written, before the
fit engine's area rework; only the total and the units synthesized alone are
exact. (2) ``make synth`` on the RTL of commit ``8cb1477`` less the reset
bypass change, which does not move the count.

The plan expected about 33,000 cells at six channels. Each channel came to
about 3,800 cells instead of 2,800 and the fit engine to 31,600 instead of
12,500 (``trial_synthesis.rst``, ``fit_area.rst``). The specification lets
the channel count go from four to seven after trial synthesis, to come
nearest the planned size. Four channels give 58,158 cells, five about 62,000
and six about 66,000; four is nearest, so ``NUM_CHANNELS`` is 4. The locked
planned size of 66,000 cells (with synthesis allowed 1.5 times that) holds at
any of these counts.

What this costs: a receiver needs three chips, not two, for twelve
satellites. The fit engine leaves room for seven channels in time (28,352
cycles from dump to command for seven, against 32,000), so a larger count is
a matter of area only.
