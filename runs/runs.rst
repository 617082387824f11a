Runs
====

One line a run that decided something. Slack is at the slow corner, in ns;
hold is the worst hold slack; area is standard-cell area in um2.

===========================  ========  ==========  ======  =====  ======  ========  =====  =========
run                          commit    stage       WNS     TNS    hold    overflow  DRC    area
===========================  ========  ==========  ======  =====  ======  ========  =====  =========
trial synthesis, channel     aa7a623   synthesis   +0.10   0      n/a     n/a       n/a    76,917
trial synthesis, fit engine  690527f   synthesis   +0.06   0      n/a     n/a       n/a    443,415
fit engine area rework       4cf36de   synthesis   +0.15   0      n/a     n/a       n/a    362,535
first synthesis, six ch.     (note 1)  synthesis   +0.27   0      n/a     n/a       n/a    n/a
flow through placement       8cb1477   placement   +1.295  0      -0.456  n/a       n/a    1,056,342
first routed chip, sign-off  88c002a   sign-off    +0.272  0      +0.015  0         3      1,110,984
second whole sign-off        e5cf7a2   sign-off    +0.272  0      +0.015  0         3      1,110,984
strapped layout, lead stage  ee808e0   sign-off    +0.086  0      +0.047  0         3      1,110,498
final layout                 9930eff   sign-off    +0.180  0      +0.066  0         0      1,111,792
channel count, four ch.      2bafc9c   synthesis   -0.29   n/a    n/a     n/a       n/a    896,831
clean rebuild, timing only   2bafc9c   sign-off    +0.207  0      +0.066  0         n/a    n/a
wires as sign-off, ECO       c52b5df   ECO         n/a     n/a    n/a     0         n/a    n/a
one-corner lead measure      487cd0a   ECO         n/a     n/a    n/a     0         n/a    n/a
skew step, timing only       596be00   sign-off    +0.381  0      +0.053  0         n/a    1,106,583
release layout, whole run    d1317d5   sign-off    +0.381  0      +0.053  0         0      1,106,583
medll6 placement, free       (note 2)  placement   +1.129  0      n/a     n/a       n/a    n/a
medll6 placement, regions    (note 2)  placement   +0.944  0      n/a     n/a       n/a    n/a
medll6 early SRAM branches   (note 2)  ECO         n/a     n/a    n/a     0         n/a    n/a
medll6 layout, whole run     1d8c788   sign-off    +0.028  0      +0.021  0         0      1,339,800
medll6 layout, release run   c5aa9e4   sign-off    +0.028  0      +0.021  0         0      1,339,800
release 1.0 rebuild, whole   1d8c788   sign-off    +0.381  0      +0.053  0         0      1,106,583
release 1.1 rebuild, whole   7040023   sign-off    +0.028  0      +0.021  0         0      1,339,800
release 1.0 rebuild, whole   7040023   sign-off    +0.381  0      +0.053  0         0      1,106,583
medll6_eco1 trials 1 to 4    (note 3)  ECO         n/a     n/a    n/a     0         0      n/a
medll6_eco1, whole run       63ca08f   sign-off    +0.028  0      +0.021  0         0      1,339,943
medll6_eco1, release run     5f4c2be   sign-off    +0.028  0      +0.021  0         0      1,339,943
release rebuilds, route      a514fb8   routed      n/a     n/a    n/a     0         n/a    n/a
medll6b trial 0, block only  (note 4)  tree        -0.155  n/a    n/a     n/a       n/a    n/a
medll6b trial 1, spares      (note 4)  sign-off    +0.443  0      +0.059  0         n/a    n/a
release rebuilds, route      fb69d5f   routed      n/a     n/a    n/a     0         n/a    n/a
medll6b, global route        fb69d5f   GRT         +0.306  0      +0.100  0         n/a    n/a
medll6b layout, whole run    3019b76   sign-off    +0.402  0      +0.050  0         0      1,357,610
medll6b layout, release run  2fe89b8   sign-off    +0.402  0      +0.050  0         0      1,357,610
medll6b1 trials 1 to 15      (note 5)  ECO route   n/a     n/a    n/a     0         0      n/a
medll6b1 layout, whole run   9175b07   sign-off    +0.405  0      +0.050  0         0      1,357,610
medll6b1 layout, release     d65136d   sign-off    +0.405  0      +0.050  0         0      1,357,610
medllb, first FIFO mend      0fd1d81   sign-off    +0.130  0      +0.012  0         0      1,118,240
medll6c, first FIFO mend     (note 6)  sign-off    +0.297  0      +0.012  0         n/a    n/a
medllb layout, timing only   6c8140a   sign-off    +0.179  0      +0.019  0         n/a    n/a
medll6c layout, timing only  6c8140a   sign-off    +0.145  0      +0.105  0         n/a    n/a
medll6c chain ends, timing   1638cf2   sign-off    +0.392  0      +0.100  0         n/a    n/a
medllb layout, whole run     0e8be43   sign-off    +0.179  0      +0.019  0         0      1,114,490
medll6c layout, whole run    0e8be43   sign-off    +0.392  0      +0.100  0         0      1,355,983
medllb layout, release run   728230e   sign-off    +0.179  0      +0.019  0         0      1,114,490
medll6c layout, release run  728230e   sign-off    +0.392  0      +0.100  0         0      1,355,983
medllb 1.6, whole run        0f0f934   sign-off    +0.362  0      +0.043  0         0      1,114,437
medll6c 1.6 skew steps       ee03bc5   sign-off    +0.127  0      +0.108  0         0      1,354,610
medll6c tree without leads   (note 7)  ECO         n/a     n/a    n/a     n/a       n/a    n/a
medll6c 1.6, whole run       ab401b7   sign-off    +0.318  0      +0.108  0         0      1,354,609
medllb 1.6, release run      dd86595   sign-off    +0.362  0      +0.043  0         0      1,114,437
medll6c 1.6, release run     ab401b7   sign-off    +0.318  0      +0.108  0         0      1,354,609
release rebuilds, route      5bc4031   routed      n/a     n/a    n/a     0         n/a    n/a
===========================  ========  ==========  ======  =====  ======  ========  =====  =========

Records: ``trial_synthesis.rst``, ``fit_area.rst``, ``first_synthesis.rst``,
``placement.rst``, ``routing.rst``, ``closure.rst``, ``handoff_closure.rst``,
``handoff_timing.rst``, ``derivative.rst``, ``medll6_handoff_timing.rst``,
``medll6_eco1.rst``, ``medll6b.rst``, ``medll6b_handoff_timing.rst``,
``medll6b1.rst``, ``medll6b1_handoff_timing.rst``, ``release_1_5.rst``,
``medllb_handoff_timing.rst``, ``medll6c_handoff_timing.rst``,
``release_1_6.rst``.
The ``medll6`` rows are the six-channel derivative; its placement rows give
setup on placement wires (global-route wires in ``derivative.rst``), and the
early-branch row was judged by the clock report (skew 0.763 ns against
0.519 ns from the leaves). Synthesis slack is the synthesis tool's estimate of the
layout. The rows from ``2bafc9c`` on are clean rebuilds; the ECO rows were
judged by the clock report (skew 0.721 ns, then 0.601 ns, then 0.595 ns).
The release layout's build was started at ``596be00``; the whole run and the
release run were made at the later commits named in the README, which change
no stage's inputs.

(1) Run on the working RTL just before commit ``e087bfd``, with six
channels and the fit engine as first written; not repeatable from a commit.

(2) Run on the working tree just before commit ``ef0aafe``, whose flow
scripts it holds apart from the fixes that ``derivative.rst`` names; not
repeatable from a commit.

(3) The ECO stage on a copy of release 1.1's database, run on the working
tree before commit ``9d5b983``. Trial 4's stage differs from that commit's
only in the lines that write the netlist, and its check against the ECO's
composed synthesis ran before commit ``798c7ff``. ``runs/medll6_eco1.rst``
gives what each trial showed.

(4) Revision B's trials ran on the working tree between commits
``a514fb8`` and ``c263a64``, with the flow scripts of ``c263a64`` apart
from what ``runs/medll6b.rst`` names for each; not repeatable from a commit.
The ``medll6b`` rows after the trials give the flow's figures with the
kit's Liberty, which the stages read, up to global route, and sign-off's
with the platform's copy. The release rebuilds rebuilt releases 1.0, 1.1
and 1.2 to their routed databases' checksums (``runs/medll6b.rst``,
"Earlier releases").

(5) Revision B1's routing attempts ran on the working tree between commits
``4f22ead`` and ``a4bee84``, each the whole metal-only chain on the edit
list of its patch; ``runs/medll6b1.rst``, "Routing attempts", gives what
each showed and by which check. The DRC column is the last attempt's (no
router or sign-off marker); each of attempts 1 to 14 failed a routing,
antenna or electrical check or was stopped. The ``medll6b1`` layout rows are the clean build of
``a4bee84`` (routed database ``825d24da...``), whose DEF equals attempt
15's.

(6) Revision C's first route on ``c47b219``'s sources, which held the first
FIFO mend, before its hold stage; ``runs/release_1_5.rst`` gives it. The
``timing only`` rows of release 1.5 are sign-off's ``--only
slack,electrical`` on the routed DEF, the whole-run rows the runs that
signed the parts off.

(7) The tree stage of ``61f2969`` on ``medll6c``, without SRAM lead buffers
on the two read registers that end chains, and the ECO stage after it,
stopped in its third round at a skew of 0.705 ns by the stage's own measure
(``runs/release_1_6.rst``, "Revision C's setup margin"). The skew-step row
is the layout that missed revision C's setup goal; the release 1.6 rows
after it are the signed-off layouts, and the rebuild row the routed
databases of releases 1.0, 1.1 and 1.3 (``82b3194d...``, ``5121ef75...``,
``b24b3795...``).
