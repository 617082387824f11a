Trial synthesis of one channel and one correlator lane
======================================================

Before the rest of the chip was written we synthesized one ``channel`` and
one nine-term correlator lane alone at the slow corner (1.08 V, 125 C), with
a 10 ns clock, 0.3 ns setup uncertainty and the kit's LEF for wire
estimates. The commands are kept in ``tools/`` terms in the record of the
first full synthesis; these runs used the RTL of commits ``aa7a623``
(channel) and ``690527f`` (fit engine).

=========================================  =======  =====  ==============
unit                                        cells   flops  slack (est.)
=========================================  =======  =====  ==============
channel, first build                         4,279  1,004  +0.34 ns
channel, I and Q share each tap's adder      3,725  1,043  +0.10 ns
correlator lane, three stages                5,912    322  +0.04 ns
correlator lane, two stages                  5,528    105  +0.06 ns
whole fit engine                            33,539  3,131  +0.06 ns
=========================================  =======  =====  ==============

The channel budget of about 2,800 cells and 950 flops is not met. The 720
accumulator and dump flops and the eighteen 20-bit accumulators with their
read multiplexer take about 2,100 cells on their own, because the kit has no
adder cells. Sharing each tap's adder between I and Q (Q on the cycle after
the sample strobe, I on the next) saved 576 cells, so the channel now relies
on sample strobes being at least two cycles apart, which the sample port
guarantees.

The correlator lane confirms the plan's estimate of about 500 cells for a
12 by 12 multiplier (about 590 with its share of the adder tree), so the 18
multipliers alone take about 10,700 cells. The rest of the fit engine came to
about 23,000 cells, far over the 12,500 budget for the whole engine.

What followed: the first full synthesis counted the chip by unit and set
``NUM_CHANNELS`` (see ``first_synthesis.rst``), and the fit engine's
sequencer and scorer were reworked for area (``fit_area.rst``).
