Run 13: both revisions at the release bars, from a fresh clone
==============================================================

Commit f677bbd was cloned into an empty folder with no build folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran there: it rebuilt both
revisions from the sources to GDS and views, ran ``signoff run --release``
on each configuration, and ran the project's own checks on each routed
netlist. Every step passed; the target took 3,095 s (51.6 minutes) on the
thread counts that the Makefile pins (four for the layout, eight for each
sign-off run), while a whole-deck DRC run (run 14) used six other cores. The
verdict lines and the command's output are in run13-release.txt.

======================================== ======= ======= =========================================
Step                                     Verdict Seconds Detail
======================================== ======= ======= =========================================
base layout and views                    PASS    178     DEF byte-identical to runs 5 and 8
ECO layout and views                     PASS    155     149 cells added, DEF as in run 12
sign-off of the base, ``--release``      PASS    1,477   SIGNOFF PASS, 30 passed
sign-off of the ECO, ``--release``       PASS    1,248   SIGNOFF PASS, 31 passed
scan shift, routed base and ECO          PASS    3, 3    all eight chains
unknowns after reset, routed base, ECO   PASS    2, 1    no output unknown
floorplan, scan and fill, base and ECO   PASS    11, 10  beam fill 0.581 and 0.582
clock at the port registers, base, ECO   PASS    0, 0    within 0.110 ns of 2.014 ns (slow)
ECO cells, macros and DMA registers      PASS    6       149 added, 0 moved, 0 resized
======================================== ======= ======= =========================================

Both sign-off runs judged the record against runs/signoff.csv (18 figures
for the base, 17 for the ECO, all within their bands) and found nothing on a
pending list, as the release bars require. At these bars the command leaves
the kit's extra DRC rules out of a design of over 10,000 cells; run 9 (base)
and run 14 (ECO) ran them.

============================== ================ ================
Figure                         Base             ECO
============================== ================ ================
setup, worst mode and corner   +0.776 ns        +0.776 ns
hold, worst mode and corner    +0.073 ns        +0.073 ns
shift setup, slow              +2.295 ns        +2.295 ns
frame interval, finish         292, 272 cycles  292, 272 cycles
synthesized cells              33,728           33,598
of which logic, no buffers     31,440           31,475
cells placed                   46,087           46,175
die area                       4,533,823 um2    4,533,823 um2
utilization, routed            52.9%            52.9%
static drop                    0.076%           0.076%
power, workload                72.2 mW          72.2 mW
DRC markers, LVS               0, match         0, match
coverage, lines and branches   100%, 100%       100%, 100%
mutants, all and control       30/30, 20/20     30/30, 20/20
============================== ================ ================

Commits after f677bbd add records, documents and report-only make targets
(``eco-paths``, ``eco-picture``); none changes a source, a script or a
setting that the layouts or the sign-off runs read.
