Fit engine area rework
======================

The first fit engine synthesized to 33,539 cells and 3,131 flops against a
budget of about 12,500 cells. The correlator's 18 multipliers are fixed by
the plan at 10,678 cells, so the work went into the rest. Each step was kept
only if the unit bench still matched the model bit for bit (directed cases,
seven channels at once and 24 random seeds of 40 fits) in both simulators,
and synthesis at 10 ns still had non-negative estimated slack.

==================  =======  =======
sub-unit             before   after
==================  =======  =======
correlator           10,678   10,678
sequencer            11,632    8,812
scorer                4,915    4,289
shared arithmetic     2,412    2,412
queue                 1,316    1,316
divider                 888      690
loop filters          1,112      514
reference reader        558      558
whole engine         33,539   29,717
flops                 3,131    1,954
slack (est.)        +0.06 ns +0.15 ns
==================  =======  =======

The changes: the nine tap words of the fit in progress live in block 7 of
the state memory (words 224 to 232, owned by no channel while
``NUM_CHANNELS`` is 7 or less), the sequencer reuses registers between
steps, the scorer keeps only the sign of the cross-product difference, and
one loop filter with one adder serves the code and carrier loops. A fit at
W = 256 went from 4,368 to 4,389 cycles, and seven channels dumping at once
from 28,205 to 28,352 cycles from dump to command. The figures come from the
six-channel package that the engine was first measured with, on the RTL
of commit ``4cf36de``.

Still open: the engine is 2.4 times its budget. Dropped ideas (a narrower
multiplier operand, a hand-written squarer, a restructured adder tree) gave
nothing or made it worse.
