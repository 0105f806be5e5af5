Release notes
=============

These notes keep the history of ``kws_decoder`` by release. Each section
gives the release's commit, its figures against its targets for the base and
the ECO revision with the runs behind them, where the margins moved from the
release before and why, and the commands that rebuild it.

In every table the always-on figure, utilization, beam region fill, hold
buffer count, outline, pin sides and the port registers' latency come from
the project's own checks (``make always-on``, and the floorplan and clock
checks that ``make signoff`` runs on the routed DEF and the clock report).
Every other figure is the sign-off command's. The port budgets are its
``sdc`` check and its ``slack`` check.

Release 1.6
-----------

Release 1.6 mends the register image. After ``rst_n`` alone, a ring write
that reached the crossing in the image's first ring cycles went into the
FIFO ahead of the image's ARC_COUNT entries, since ring writes go first. A
CTRL write with run set made the core drop those entries as graph writes
that meet run, so lanes kept the count of 0 that the core reset had left,
and ``lost_write`` was set. The FIFO entry now carries a bit that marks an
image entry, and the core applies every image entry whatever run is
(doc/interface.rst, Register image). The bench gains the specification's
``test_image_race`` (``+test=image_race +seed=12 +watchdog_us=1500``),
which fails on release 1.5's RTL and passes now; the ECO revision runs it
before its own test in one run, as the bench takes twelve runs at most.

The netlist therefore changes (33,664 synthesized cells against 33,666, and
32 more flops in the FIFO entries), and both outlines are laid out again,
each in both revisions, on their released cores and with their released
pins and memories. Release 1.6 is commit cfad8ae; later commits add only
records and documents. The eight configurations (``kws_decoder``,
``kws_decoder-eco``, ``kws_decoder_130``, ``kws_decoder_130-eco`` and the
four compact ones) were recorded in run 75 and signed off at the release
bars from fresh clones with empty ``build/`` folders and HOMEs, with every
project check of ``make signoff``: the delivered outline in run 76 and
the compact derivative in run 77. The fill's effect, the always-on
estimate and the layers of the stepping are run 80's. The kit's whole DRC
deck with its extra rules, the fill-shape rules among them, finds no marker
on any of the four filled GDS files (runs 78, 79, 82 and 83, 862 rules
each, 1.3 to 1.8 hours each on two jobs), and the density rules pass on all
four filled GDS files but for the chip's TM2.c (run 81). Metal2's global
density is 42.75% delivered and 35.45% compact (35% the kit's least), its
lowest window 27.48% and 29.14% (25%), and Activ 35.40% and 37.70%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Delivered, base and ECO
     - Compact, base and ECO
     - Release 1.5 (delivered; compact)
   * - Setup slack, 115 MHz, slow corner; with fill per endpoint
     - not negative
     - +1.300 ns; +1.299 ns
     - +1.369 ns; +1.361 and +1.360 ns
     - +1.402, +1.343; +1.355, +1.343 ns
   * - Setup slack, 130 MHz; with fill per endpoint
     - not negative
     - +0.297 ns; +0.296 ns (token memory read)
     - +0.366 ns (token memory read); +0.358 and +0.357 ns (beam loop)
     - +0.399, +0.340; +0.352, +0.340 ns
   * - Hold, fast corner, both modes
     - not negative
     - +0.104 ns
     - +0.138 ns
     - +0.089; +0.091 ns
   * - Workload, typical, 115 MHz; with fill
     - not above 50.49 mW with fill
     - 49.24 mW; 49.43 mW
     - 48.49 mW; 48.61 mW
     - 50.30, 50.49; 48.99, 49.11 mW
   * - Workload at 130 MHz; with fill
     - reported
     - 55.47 mW; 55.69 mW
     - 54.63 mW; 54.76 mW
     - 56.67, 56.88; 55.19, 55.33 mW
   * - Always-on at one frame every 10 ms, fill counted
     - 3.0 mW at 115 MHz; 3.39 mW at 130 MHz
     - 2.78 and 3.12 mW
     - 2.20 and 2.45 mW
     - 2.81 and 3.15; 2.27 and 2.54 mW
   * - Die; pins
     - as released
     - 4,532,371 um2; 418 pins as released
     - 3,491,873 um2; 418 pins as released
     - the same
   * - Cells placed; wire length
     - reported
     - 47,951; 3.89 m
     - 47,432; 3.82 m
     - 47,609, 3.95 m; 47,782, 3.86 m
   * - Frame interval, finish
     - 300 and 280 cycles
     - 292 and 272
     - 292 and 272
     - the same
   * - Static IR drop (115, 130 MHz)
     - 3%
     - 0.105%, 0.118%
     - 0.069%, 0.077%
     - 0.075%; 0.069%, 0.078%
   * - DRC, LVS, antenna
     - none
     - 0, match, 0
     - 0, match, 0
     - the same
   * - Whole DRC deck; density rules
     - no marker; pass but TM2.c
     - 0 (runs 78, 79); pass but TM2.c (run 81)
     - 0 (runs 82, 83); pass but TM2.c (run 81)
     - 0; pass but TM2.c, both
   * - Port registers from the mean latency, slow and fast
     - 0.3 ns
     - 0.104 and 0.058 ns
     - 0.155 and 0.040 ns
     - 0.120 and 0.037; 0.142 and 0.057 ns
   * - ECO cells added, moved, resized, removed; masks
     - 0; metal and vias only
     - 0; Metal2 to Metal5 with fill, Via1 to Via4
     - 0; Metal2 to Metal5 with fill, Via1 to Via4
     - the same
   * - Coverage; mutants all and control
     - 90%; 85% and 70%
     - 100%, 98.7%; 29 of 30, 15 of 20
     - the same
     - the same

Where the margins moved. The layouts are new: placement, the clock tree
and repair ran on the changed netlist. In the delivered outline the
first layout of it (run 71, at e8f0b95) passed every check at 115 MHz but
the record: its clock tree had 1,847 cells against release 1.4's 1,657 and
drew 16.85 mW against 14.89 mW, so the workload came to 52.21 mW. The
delivered tree builder now takes the derivative's ``sg13g2_inv_8`` leaves
(release 1.5's runs 51 and 52): it makes 1,599 cells, the clock network
draws 13.93 mW, and the workload is 49.24 mW, 1.06 mW under release 1.4's,
with always-on 2.78 mW. At 130 MHz
the delivered outline's worst endpoint is a token memory read into lane
2's ``token_word`` (+0.297 ns against +0.399 ns on the beam loop); at 115
MHz setup is +1.300 ns. The compact derivative's worst at 130 MHz is also
a token memory read, into lane 4 (+0.366 ns), and with each endpoint's
fill loss the beam loop's threshold register (+0.358 ns); the sequencer's
pass gate, release 1.5's worst (run 68), is no longer the limit. Hold rose to +0.104
and +0.138 ns. The same first layout had also sized the delivered core
three sites wider (two in the compact outline), as the mark bits raise
the cell area: the floorplan now keeps each outline's released core.

Flow changes, each for what the new netlist showed (runs 70 to 73):

- the released cores are kept (``core_size`` in the settings);
- the delivered clock tree's leaf cell is ``sg13g2_inv_8``, as the
  derivative's;
- a spare cluster whose site lies on a memory, its halo or within half a
  band of them moves half a band beyond the halo, in both outlines (lane
  4's cluster in the delivered outline spread 60.5 um against the 60 um
  limit);
- placement marks the four prune term nets do-not-touch, since the repairs
  had rebuilt lane 3's away, and the ECO stage clears the mark where it
  moves their loads; the ECO's site check compares them with the patch
  (``tests/spare_sites_inputs.py`` runs that check on bad inputs);
- the ECO patch also takes a prune term in its positive form, and gives the
  ring domain's gates a reach of 600 um;
- the compact spare sites and both ECO crossings name this netlist's nets
  and spare flops.

Rebuilding release 1.6
~~~~~~~~~~~~~~~~~~~~~~

From a fresh clone of cfad8ae with an empty ``build/``, one command for
each outline: ``make signoff SIGNOFF_FLAGS=--release`` (delivered, 55
minutes in run 76) and ``make signoff OUTLINE=compact
SIGNOFF_FLAGS=--release`` (compact, 47 minutes in run 77). Then,
for each outline, ``make fill-effect``, ``make always-on``, ``make
density-rules``, ``make deck`` and ``make eco-layers``, with
``OUTLINE=compact`` for the derivative. Run one outline's sign-off at a
time: a pair of sign-off runs takes up to about 30 GB.

Release 1.5
-----------

Release 1.5 adds the compact derivative: the same RTL, synthesized netlist,
function, constraints and 418 pins in an outline at 65% starting
utilization, 2,631.84 by 1,326.78 um (3,491,873 um2 against 4,532,371 um2),
in both revisions (doc/spec.rst, Compact derivative; runs/compact-
floorplan.rst). The delivered outline is release 1.4's layout, unchanged.

Release 1.5 is commit 5437d1a; later commits add only records and
documents. Against the first candidate it gives the derivative's clock
tree builder ``sg13g2_inv_8`` as its leaf cell (9f5dc3a) and keeps the
derivative's fill squares at 1 um and over (5437d1a). Two candidates are
replaced: dfd57dc (runs 44 and 47) passed every sign-off check but drew
50.70 mW in the workload with fill, over the target, and 2ef467e (runs 54
to 59) failed the kit's whole deck on its 0.6 um fill squares (MxFil.a1).
Rebuilt from a fresh clone of 5437d1a with an empty ``build/`` and HOME
(``make final eco``), the delivered base's and ECO's DEFs have release
1.4's SHA-256 (``af62b836...``, ``57b38c74...``) and their GDS files hold
the same records but for the dates (``scripts/gds_same.py``, run 69, as
runs 48 and 53 at 6cf4cdd and 9f5dc3a), so release 1.4's sign-off of the
four delivered configurations stands (runs 35 to 39). The compact derivative's four
configurations (``kws_decoder_compact``, ``kws_decoder_compact-eco`` with
the derivative's limits, and ``kws_decoder_compact_130``,
``kws_decoder_compact_130-eco`` with the 130 MHz grade's) were recorded in
run 54 and signed off at the release bars from a fresh clone in run 65,
with every project check of ``make signoff``. The derivative therefore
serves both grades. Run 65's layouts differ from run 54's in the fill
alone, which the sign-off extraction leaves out, so run 54's record stands
(the base DEF without its fill has run 52's SHA-256, run 60). The density
rules pass on both filled GDS files but for the chip's TM2.c (run 61), and
the kit's whole DRC deck with the extra rules, the fill-shape rules among
them, finds no marker on either (runs 66 and 67, 2.7 hours each on two
jobs; runs 63 and 64 were ended unfinished by a session's stop).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Compact base
     - Compact ECO
     - Delivered (release 1.4)
   * - Setup slack, 115 MHz, slow corner; with fill per endpoint
     - not negative
     - +1.355 ns; +1.343 ns
     - +1.355 ns; +1.343 ns
     - +1.402 ns; +1.343 ns
   * - Setup slack, 130 MHz; with fill per endpoint
     - not negative
     - +0.352 ns; +0.340 ns (pass gate)
     - +0.352 ns; +0.340 ns
     - +0.399 ns; +0.340 ns (beam loop)
   * - Hold, fast corner, both modes; shift setup
     - not negative
     - +0.091 ns; +2.421 ns
     - +0.091 ns; +2.421 ns
     - +0.089 ns; +2.611 ns
   * - Workload, typical, 115 MHz; with fill
     - not above 50.49 mW with fill
     - 48.99 mW; 49.11 mW
     - 48.99 mW; 49.12 mW
     - 50.30 mW; 50.49 mW
   * - Workload at 130 MHz; with fill
     - reported
     - 55.19 mW; 55.33 mW
     - 55.19 mW; 55.33 mW
     - 56.67 mW; 56.88 mW
   * - Always-on at one frame every 10 ms, fill counted
     - 3.0 mW at 115 MHz; 3.39 mW at 130 MHz
     - 2.27 and 2.54 mW (run 62)
     - 2.27 and 2.54 mW
     - 2.81 and 3.15 mW
   * - Die; pins
     - 3,500,000 um2, about 2:1; the same pins
     - 3,491,873 um2, 2.00:1; 418 pins, sides and order as delivered
     - the base's
     - 4,532,371 um2
   * - Cells placed; wire length
     - release 1.4's 47,609; 3.95 m
     - 47,782; 3.86 m
     - 47,782; 3.87 m
     - 47,609; 3.95 m
   * - Frame interval, finish
     - 300 and 280 cycles
     - 292 and 272
     - the same
     - the same
   * - Static IR drop (115, 130 MHz)
     - 3%
     - 0.069%, 0.078%
     - the same
     - 0.075%
   * - DRC, LVS, antenna
     - none
     - 0, match, 0
     - 0, match, 0
     - the same
   * - Density rules; whole DRC deck
     - pass but TM2.c; no marker
     - pass but TM2.c (run 61); 0 (run 66)
     - pass but TM2.c (run 61); 0 (run 67)
     - pass but TM2.c; 0
   * - Activ; lowest Metal2 window; Metal2 global
     - 35%; 25%; 35%
     - 37.71%; 28.69%; 35.40% (run 60)
     -
     - 35.40%; 25.32%; 42.47%
   * - Port registers from the mean latency, slow and fast
     - 0.3 ns
     - 0.142 and 0.057 ns
     - 0.142 and 0.057 ns
     - 0.120 and 0.037 ns
   * - ECO cells added, moved, resized, removed; masks
     - 0; metal and vias only
     -
     - 0, 0, 0, 0; Metal2 to Metal5 with fill, Via1 to Via4 (``make eco-layers``, run 62)
     - 0; Metal2 to Metal5, Via1 to Via4
   * - Coverage; mutants all and control
     - 90%; 85% and 70%
     - 100%, 98.7%; 29 of 30, 15 of 20
     - the same
     - the same

At 130 MHz the derivative's worst class is the score stream into the
sequencer's pass gate (+0.352 ns, +0.340 ns with fill), with the token
memory read 0.01 ns above it (``g_lane[4].u_lane.token_word[18]``); the
beam loop has +0.795 ns against +0.399 ns delivered (runs/compact-
floorplan.rst, Sign-off). At 115 MHz the same gate is the worst endpoint.
The gate had +0.743 ns at 130 MHz in run 44; the lighter clock leaves made
the tree stage's hold repair turn the ``score_valid`` input buffer, which
the score intake's short hold paths share, into a delay cell (run 68).

Cells and wire. The derivative has 173 cells more than release 1.4's
47,609, from the same netlist:

================== ========= ======== ====== ========================================
Class              Delivered Compact  Change Reason
================== ========= ======== ====== ========================================
logic              17,907    18,119   +212   setup repair's sizing, cloning and
                                             re-mapping at 7.692 ns on this placement
inverters          8,228     8,326    +98    the same
buffers            6,938     6,901    -37    shorter nets need fewer repair buffers
clock tree         1,705     1,636    -69    the tree built for ``sg13g2_inv_8``
                                             leaves: 249 ``sg13g2_buf_16`` above the
                                             leaves against 386
hold delays        1,490     1,476    -14    hold repair on the memory inputs
antenna diodes     44        27       -17    shorter nets
flops, gates,      11,297    11,297   0
spares, ties
================== ========= ======== ====== ========================================

Density. With fill squares of 1 um and over, Metal2's global density is
35.40%, 0.40 points over the kit's 35% (7.47 points in release 1.4), and
its lowest window 28.69% against 25%; Activ is 37.71%, 2.71 points over
(0.40 in release 1.4). The 0.6 um squares of the first candidate had given
Metal2 36.24% but broke the kit's 1 um filler width (runs 55 and 56).

Power, and what the shorter wires save. The wire is 2.2% shorter (3.86
against 3.95 m), but its capacitance at the typical corner is 4.4% higher
(628 against 602 pF): the routes are denser, so each micron couples to
more neighbours, and the buffers draw 0.31 mW more. The shorter wires
therefore save nothing. The saving is the clock tree's: 13.49 mW against
14.89 mW delivered (15.13 mW in run 44), as the tree builder, given
``sg13g2_inv_8`` leaves (43.5 fF of input for ``sg13g2_inv_16``, 22.5 fF
for ``sg13g2_inv_8``), builds the levels above the leaves lighter (runs 51
and 52; runs/compact-floorplan.rst, Run 52). The workload falls from 50.30
to 48.99 mW, 49.11 mW with the fill (which adds 0.125 mW, against 0.19 mW
delivered), 1.38 mW under release 1.4's 50.49 mW; the always-on estimate
falls from 2.81 to 2.27 mW, as the idle clock tree draws less. The
delivered outline keeps its tree, as its layout must stay release 1.4's.

Flow changes for the derivative, none of which changes the delivered
layout: the floorplan settings of ``flow/outline_compact.tcl``; the core
height to the nearest row of area over width; spare sites off the memories
and on the nets the ECO rewires, with a check at the ECO patch; rows down to
50 um with the south inner gaps blocked; the derivative's fill rules (0.42
um spaces, squares of 1 um and over); the
clock tree's leaf cell; one ECO round on the routed database when the
stage's figures leave setup short of its margin or hold failing (it did
not run on this layout); and the ECO patch taking a port behind a hold
delay cell.

Rebuilding release 1.5
~~~~~~~~~~~~~~~~~~~~~~

From a fresh clone with an empty ``build/``, one command for each outline:
``make signoff SIGNOFF_FLAGS=--release`` (delivered, about 110 minutes) and
``make signoff OUTLINE=compact SIGNOFF_FLAGS=--release`` (compact, 80
minutes in run 65). Each builds both revisions and their views, runs the
base and ECO configurations of one grade side by side at four jobs each,
then the other grade, then the project checks. In run 44 one sign-off run
of the derivative peaked at 14.4 GB (the ECO at 115 MHz), and four at once
used 40 GB of the machine's 48 GB; in run 54 four at once beside the two
whole-deck runs ran out of memory. So ``make signoff`` runs two at a time;
release 1.4's delivered runs took up to about 10 GB each, and four of them
at once ran out of memory (run 36). Then, for each
outline, ``make fill-effect``, ``make always-on``, ``make density-rules``,
``make deck`` and ``make eco-layers``, with ``OUTLINE=compact`` for the
derivative.

Release 1.4
-----------

Release 1.4 adds a 130 MHz speed grade. The block, its RTL and its
synthesized netlist are release 1.3's, cycle for cycle the same at every
port, and one layout with one mask set serves both grades in both
revisions: the same outline (4,532,371 um2), the same 418 pins on the same
sides in the same order, and the 16 memories in release 1.3's places. The
layout is closed against ``constraints/func_130.sdc`` (``clk`` at 7.692 ns)
in the flow's own timing view, which reads the kit's slower cell Liberty,
and signed off at both grades (doc/spec.rst, Speed grades; the runs record
of the loop closure). The ECO stays metal-only on the routed, filled base.

Release 1.4 is commit 51f0318. The four configurations (``kws_decoder``,
``kws_decoder-eco`` at 115 MHz and ``kws_decoder_130``,
``kws_decoder_130-eco`` at 130 MHz) were recorded with ``--record`` in run
35, and the release run from a fresh clone with an empty build folder then
gave SIGNOFF PASS on all four at the release bars (run 36). Run 36 built
both layouts in the clone (10 minutes), took in the record commits, which
change no input of the layout, and ran ``make signoff
SIGNOFF_FLAGS=--release``. Its base at 115 MHz passed there. The ECO's run
beside it was ended by the machine's memory limit while four sign-off runs
shared it, and was run again alone with ``--release``; the 130 MHz pair ran
with ``make signoff-pair SIGNOFF_FLAGS=--release`` once its record was in.
Every project check of ``make signoff`` passed on the same layouts (scan
shift, clock-gate bench, unknowns after reset, floorplan, scan and fill,
port registers, ECO cells; run 36's record). The DEFs are byte-identical to
run 35's and to the working tree's, and the GDS files hold the same records
but for their dates (``scripts/gds_same.py``). The ECO's frozen check holds
``base_layers``, ports, pins, pin order, outline, clock tree, TopVia1 and
TopMetal1 to the routed, filled base, with ``cells_added``,
``cells_moved``, ``cells_resized`` and ``cells_removed`` at 0. The density
rules pass on both filled GDS files but for the chip's TM2.c (run 37), and
the kit's whole DRC deck with the extra rules finds no marker on either
(runs 38 and 39).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Base
     - ECO
     - Run
   * - Setup slack, ``clk`` at 8.695 ns, slow corner
     - not negative
     - +1.402 ns; with fill +1.343 ns per endpoint
     - +1.401 ns; +1.342 ns
     - 36
   * - Setup slack, ``clk`` at 7.692 ns, slow corner
     - not negative
     - +0.399 ns; with fill +0.340 ns per endpoint (+0.106 ns by release
       1.3's largest-loss method)
     - +0.398 ns; +0.339 ns (+0.105 ns)
     - 36
   * - Hold slack, fast corner, both modes and grades
     - not negative
     - +0.089 ns; with fill +0.089 ns
     - the same
     - 36
   * - Shift mode, setup and hold
     - not negative
     - +2.611 and +0.089 ns; with fill +2.535 and +0.089 ns
     - the same
     - 36
   * - Always-on at one frame every 10 ms, fill counted
     - 3.0 mW at 115 MHz, 3.39 mW at 130 MHz
     - 2.81 and 3.15 mW (idle 2.765 and 3.100 mW)
     - the same
     - 36
   * - Workload power, typical corner
     - 115 MHz within 2% of 50.71 mW; 130 MHz reported
     - 50.30 mW, 50.49 mW with fill; 56.67 mW, 56.88 mW with fill
     - 50.31, 50.49; 56.68, 56.89 mW
     - 36
   * - Frame interval, finish
     - 300 and 280 cycles
     - 292 and 272 cycles
     - the same
     - 36
   * - Logic cells synthesized, cells placed
     - release 1.3: 31,552 and 47,069
     - 31,552 and 47,609
     - 31,565 and 47,609
     - 36
   * - ECO cells added, moved, resized, removed; changed masks
     - 0; metal and vias only
     -
     - 0, 0, 0, 0; Metal2 to Metal5 with fill, Via1 to Via4
     - 36
   * - Die, pins, memories
     - as release 1.3
     - 4,532,371 um2; 418 pins and 16 memories as release 1.3's DEF, byte
       for byte
     - the base's
     - 36
   * - DRC, LVS, antenna; whole deck; density rules
     - none; none; TM2.c is the chip's
     - 0, match, 0; 0 markers (run 38); TM2.c pending (run 37)
     - 0, match, 0; 0 (run 39); TM2.c pending
     - 36 to 39
   * - Static IR drop
     - 3%
     - 0.075% at 115 MHz
     - 0.075%
     - 36
   * - Port registers from the mean latency, slow and fast
     - 0.3 ns
     - 0.120 and 0.037 ns
     - 0.121 and 0.037 ns
     - 36
   * - Coverage; mutants all and control
     - 90%; 85% and 70%
     - 100%, 98.7%; 29 of 30, 15 of 20
     - the same
     - 36

Where margins moved. The layout is new: placement, tree and repair ran
against 7.692 ns, so the 115 MHz setup slack rose from +0.910 to +1.402 ns.
The synthesized netlist is release 1.3's. Repair added 540 cells (logic
+453 and buffers +176 on the paths that missed 7.692 ns after the tree, 14
antenna diodes; 41 fewer hold delays and 43 fewer tree cells). Hold fell
from +0.107 to +0.089 ns, on an arc memory's data input. The tree lost
cells, so the workload at 115 MHz fell by 0.46% and the idle power from
2.918 to 2.765 mW. At 130 MHz the idle power scales with the clock to 3.100
mW and the always-on estimate is 3.15 mW, which meets the 130 MHz grade's
3.39 mW but not the 115 MHz grade's 3.0 mW. The fill is judged at every
endpoint: the beam loop's ``threshold[13]`` loses 0.059 ns with it, and the
largest loss at any endpoint (0.293 ns) sits on a path with over 2.5 ns of
slack. Activ stays at 35.40%, and the lowest Metal2 window falls from 26.16%
to 25.32%.

Rebuilding release 1.4
~~~~~~~~~~~~~~~~~~~~~~

From a clone of commit 51f0318 with an empty ``build/``: ``make signoff
SIGNOFF_FLAGS=--release`` builds both revisions and runs the four
configurations and the project checks, about 110 minutes with the two
grades' pairs on four jobs each (keep other sign-off runs off the machine:
each takes up to 10 GB). Then ``make fill-effect``, ``make always-on``,
``make density-rules``, ``make density``, ``make deck`` and ``make
eco-layers``.

Release 1.3
-----------

Release 1.3 fills the block. Activ and GatPoly fill are drawn in the GDS,
and Metal1 to Metal5 and TopMetal1 fill in the database, by the final stage
after routing (doc/spec.rst, Fill). TopMetal2 is the chip's and gets none.
The ECO revision stays a metal-only change on the filled base: its stage
takes the base's fill on Metal2 to Metal5 out, routes, and fills those
layers again. Release 1.3 also runs a clock-gate testbench on both routed
netlists in ``make signoff``. The function, the cells and the routing are
those of release 1.2, and both DEFs differ from release 1.2's only by the
fill.

Release 1.3 is commit 8ea8533. ``make signoff SIGNOFF_FLAGS=--release`` from
a fresh clone with an empty build folder and an empty HOME passed every step
for both revisions in 3,951 s (run 29): SIGNOFF PASS on the base (29
checks) and on the ECO (30 checks), with the ECO's frozen check
holding ``base_layers``, ports, pins, pin order, outline, clock tree, and the
TopVia1 and TopMetal1 layers to the routed, filled base, and
``cells_added``, ``cells_moved`` and ``cells_resized`` at 0. The DEFs were
byte-identical to the working tree's. The kit's whole DRC deck with the
extra rules found no marker on either filled GDS (runs 31 and 32), and the
density rules pass on both but for the chip's TM2.c (run 30).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Base
     - ECO
     - Run
   * - Setup slack, ``clk`` at 8.695 ns, slow corner, func
     - not negative
     - +0.910 ns; with fill +0.881 ns, at least +0.618 ns
     - the same
     - 29
   * - Hold slack, fast corner, both modes
     - not negative
     - +0.107 ns; with fill +0.137 ns, at least +0.107 ns
     - the same
     - 29
   * - Shift mode, setup and hold
     - not negative
     - +2.536 and +0.107 ns; with fill at least +2.244 and +0.107 ns
     - the same
     - 29
   * - Always-on at one frame every 10 ms, fill counted
     - at most 3.0 mW
     - 2.96 mW
     - 2.96 mW
     - 29
   * - Workload power, typical corner
     - within 1% of 50.53 mW
     - 50.534 mW, 50.713 mW with fill
     - 50.536 mW, 50.716 mW with fill
     - 29
   * - Frame interval, finish
     - 300 and 280 cycles
     - 292 and 272 cycles
     - the same
     - 29
   * - Density rules of the owned layers
     - every rule passes; TM2.c is the chip's
     - pass, TM2.c pending
     - pass, TM2.c pending
     - 30
   * - Clock-gate bench on the routed netlist
     - all 18 gates
     - passed
     - passed
     - 29
   * - ECO cells added, moved, resized
     - 0
     - 
     - 0, 0, 0
     - 29
   * - Changed masks of the stepping
     - metal and vias only
     - 
     - Metal2 to Metal5 with fill, Via1 to Via4
     - 29
   * - DRC, LVS, antenna; whole deck
     - none
     - 0, match, 0; whole deck 0 (run 31)
     - 0, match, 0; whole deck 0 (run 32)
     - 29, 31, 32
   * - Static IR drop
     - 3%
     - 0.066%
     - 0.066%
     - 29
   * - Port registers from the mean latency
     - 0.3 ns
     - 0.162, 0.042 ns
     - 0.162, 0.042 ns
     - 29
   * - Coverage; mutants all and control
     - 90%; 85% and 70%
     - 100%, 98.7%; 29 of 30, 15 of 20
     - the same
     - 29

Where the figures come from. The sign-off command's extraction does not
count fill (run 28), so its slack and power are those of the layout without
fill, the same as release 1.2's to the last digit. ``make fill-effect``
times every endpoint with the flow's parasitics with and without the fill
in OpenROAD's timer and applies the change to the sign-off slack. The
"moved" figure applies the change of the worst slack, and the bound the
largest loss at any endpoint. The fill's power is its capacitance times the
sign-off workload's activity at each net's driver. The always-on estimate
reads the views' SPEF, which includes the fill, and adds the fill's power to
the workload's frames.

Where margins moved. With the fill counted, setup at the slow corner falls
by 0.029 ns at the worst path and hold at the fast corner rises by
0.030 ns: the fill adds delay to data nets, and the clock trees keep
it at 1.5 um on their own layer and 1.0 um above and below. The largest
setup loss at one endpoint is 0.292 ns, on a lane's arc data input that
has over 2.9 ns of slack. The always-on figure stays at 2.96 mW (idle
2.918 mW against 2.917 mW), since the clock keep-out holds the free tree.
The workload's power rises by 0.36% with the fill.

Rebuilding release 1.3
~~~~~~~~~~~~~~~~~~~~~~

In a fresh clone of commit 8ea8533 with an empty build folder::

  make signoff SIGNOFF_FLAGS=--release
  make fill-effect always-on density eco-layers fill-picture
  make density-rules
  make deck


Release 1.2
-----------

Release 1.2 carries spare cells in the base and builds the ECO revision as a
metal-only change on them. No cell is added, removed, moved or resized, fill
included, so the next stepping reuses every front-end mask of the base.
Every target of release 1.1 is kept in both revisions (run 24).

Both release 1.2 layouts gave SIGNOFF PASS in run 24, the base on 29 checks
and the ECO on 30. The ECO's frozen check holds it to the routed base
(``base_layers``, ports, pins, pin order, outline, clock tree), with
``cells_added``, ``cells_moved`` and ``cells_resized`` at 0. The project's
own checks passed on both routed netlists. The kit's whole DRC deck (extra
rules on, 862 rules) found no marker on either GDS (runs 26 and 27).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Base
     - ECO
     - Run
   * - Setup slack, ``clk`` at 8.695 ns, slow corner, both modes
     - not negative
     - +0.910 ns
     - +0.910 ns
     - 24
   * - Hold slack, fast corner, both modes
     - not negative
     - +0.107 ns
     - +0.107 ns
     - 24
   * - Shift mode at 50 ns, setup and hold
     - not negative
     - +2.536 ns, +0.107 ns
     - +2.536 ns, +0.107 ns
     - 24
   * - Always-on average at one frame every 10 ms, typical corner
     - at most 3.0 mW
     - 2.96 mW
     - 2.96 mW
     - 24
   * - Power on the sustained workload, typical corner
     - within 1% of release 1.1's 50.5 mW
     - 50.53 mW
     - 50.54 mW
     - 24
   * - Longest interval between frame starts
     - 300 cycles
     - 292 cycles
     - 292 cycles
     - 24
   * - Longest finish after a frame's last beat
     - 280 cycles
     - 272 cycles
     - 272 cycles
     - 24
   * - Synthesized standard cells, no buffers or ties
     - about 31,000
     - 31,552
     - 31,565 (the patched RTL's netlist, against which the layout is proved)
     - 24
   * - Cells placed and routed
     -
     - 47,069, of them 410 spares
     - 47,069
     - 24
   * - Spare cells
     -
     - 273 gates, 34 flops, 105 ties; 6,236 um2, 0.78% of cell area
     - 20 in use (16 gates, 4 flops)
     - 24
   * - ECO cells added, moved, resized
     - 0 (release 1.1: 250 added or moved at most)
     -
     - 0, 0, 0
     - 24
   * - Die area (goal)
     - at most 4,600,000 um2
     - 4,532,371 um2
     - the base's
     - 24
   * - Outline
     - rectangle of about 2:1, long side east-west
     - core 2,977.44 by 1,489.32 um, 2.00:1
     - the base's
     - 24
   * - Pin sides
     - scores north, DMA in west and out east, ring and detections south
     - all 418 pins on their sides and in their gaps
     - the base's
     - 24
   * - Port budgets, each side
     - scores 3.5 ns, detections 4.3 ns, DMA 4.8 ns, ring 20 ns
     - set in both modes' SDC and met
     - the same
     - 24
   * - Scan cells and macros over the core
     - 50% at the floorplan
     - 50.0% at the floorplan, 51.3% placed with spares (51.1% without),
       53.6% routed
     - 53.6% routed
     - 24
   * - Beam region fill
     - 55% at placement, 65% at most after
     - 57.2% placed (55.8% without spares), 58.5% routed
     - 58.5% routed
     - 24
   * - Hold buffers in the beam region, after routing
     -
     - 26
     - the base's
     - 24
   * - Port registers from the mean ``clk`` latency, slow and fast corner
     - 0.3 ns
     - 0.162 ns, 0.042 ns
     - 0.162 ns, 0.042 ns
     - 24
   * - Static IR drop on each rail
     - 3%
     - 0.066%
     - 0.066%
     - 24
   * - DRC markers, LVS, antenna faults
     - none
     - 0, match, 0; whole deck 0 (run 26)
     - 0, match, 0; whole deck 0 (run 27)
     - 24, 26, 27
   * - Line and branch coverage
     - 90%
     - 100%, 98.7%
     - 100%, 98.7%
     - 24
   * - Mutants caught, all and control
     - 85% and 70%
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
     - 24

runs/run24-spares.rst tells how release 1.2 was built, and
runs/loop-closure.rst how the beam loop met the clock in each revision.

Where the margins moved from release 1.1:

- Base setup fell from +1.074 to +0.910 ns. Release 1.1's figure rested on
  one token read whose read-data buffer the route stage's repair happened to
  leave at ``sg13g2_buf_2``. Under the kit's own Liberty the two releases
  were +0.746 and +0.730 ns (run 22). In release 1.2 the worst path is the
  ``score_valid`` input, after its 3.5 ns budget, into the enable of the
  sequencer's pass gate, and the route stage's own figure is +0.727 ns
  against release 1.1's +0.632 ns.
- Base hold rose from +0.090 to +0.107 ns. The beam loop's clock now leads
  the lanes' by 0.244 ns at the slow corner, so the lanes' short hops into
  it no longer bind (run 23), and the hold buffers in the beam region fell
  from 299 to 26.
- The ECO's setup and hold are the base's, where release 1.1's ECO lost
  0.54 ns of setup through seven of its own gates. The exemption now adds
  one spare ``and2`` on each lane's prune term (and a NAND off the loop),
  which costs those paths 0.28 to 0.35 ns of their 1.5 to 2.0 ns. The beam
  loop's registers keep +0.79 ns (``make eco-paths``,
  runs/run24-eco-paths.txt).
- The workload power rose by 0.08 mW (0.15%), because the spare flops behind
  the units' gates clock with their units. The tree builder had first
  turned most leaves into buffers, which took the workload to 51.4 mW. It
  now builds inverter leaves (run 24).
- The always-on estimate rose from 2.63 to 2.96 mW, under the 3.0 mW target
  with 0.04 mW to spare. The inverter leaves bring a deeper tree above them
  (556 cells against 360), whose free branches draw 0.29 mW more in idle,
  and the six spare flops on the free clocks draw 0.02 mW.

Equivalence. The sign-off ``rtl`` check rests two bits of
``u_confidence.second_bound_low`` (a 16 by 5 bit signed product, bits 12 and
15) on random cycles in both revisions. Its SAT sweep stops at its conflict
limit on the middle bits of the product, and points.txt lists them as
undecided registers. The project's own equivalence job proves the
synthesized and the placed netlists equal to the RTL with every point proved
(``make equiv-synth`` and ``make equiv``, exit 0 only on a full proof, in
CI), and the sign-off ``equiv`` check proves the routed netlist equal to the
synthesized one. Those bits are therefore proved on the routed netlist
through the synthesized one. In the ECO revision the sign-off ``equiv``
check proves the routed netlist, whose new registers are spare flops under
their own names, equal to the patched RTL's synthesized netlist.

The release holds the same views as release 1.1 for each revision (``make
views``). The integration notes list the layers that the ECO's stepping
changes and, in ``doc/spare_cells.rst``, the spares left for later changes.
A user of the block sees these changes: the spare cells in the base, a
metal-only ECO revision whose new registers sit on spare flops under their
spare names (the patch report maps them), the clock insertion delay, the
always-on power (2.96 mW) and the layout. Release 1.1 was judged without the
release bars (run 18 recorded its figures, run 19 ran plain ``make
signoff``), and release 1.2 is judged with them.

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is built from commit 2a0389d. In a fresh clone with an empty
build folder:

::

   git checkout 2a0389d
   make signoff SIGNOFF_FLAGS=--release
   make deck

Run 25 did this (runs/run25-release.txt) and passed every step in 3,940 s,
with both DEFs byte-identical to run 24's. It gave SIGNOFF PASS at the
release bars on ``signoff/kws_decoder.toml`` (29 checks) and on
``signoff/kws_decoder-eco.toml`` (30 checks), and the project's own checks
passed on both routed netlists. The lock check has nothing to compare in a
clone (it passed in run 24). The kit's whole DRC deck with its extra rules
found no marker on the base GDS (run 26, 5,601 s) or on the ECO GDS (run 27,
5,767 s). Later commits add records and documents only.

Release 1.1
-----------

Release 1.1 gates the clock of every unit between passes, which brings the
always-on power at one frame every 10 ms from 32.5 mW to 2.63 mW, and keeps
every target of release 1.0. Run 18 built both layouts from commits bcd5d0e
to fb117fa and gave SIGNOFF PASS on the base (29 checks) and the ECO (30
checks), with the project's own checks passing on both routed netlists. The
kit's whole DRC deck (extra rules on, 862 rules) found no marker on either
GDS (runs 20 and 21).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Base
     - ECO
     - Run
   * - Setup slack, ``clk`` at 8.695 ns, slow corner, both modes
     - not negative
     - +1.074 ns
     - +0.536 ns
     - 18
   * - Hold slack, fast corner, both modes
     - not negative
     - +0.090 ns
     - +0.090 ns
     - 18
   * - Shift mode at 50 ns, setup and hold
     - not negative
     - +2.431 ns, +0.090 ns
     - +2.431 ns, +0.090 ns
     - 18
   * - Always-on average at one frame every 10 ms, typical corner
     - at most 3.0 mW
     - 2.63 mW
     - 2.64 mW
     - 18
   * - Power on the sustained workload, typical corner
     - not above 72.2 mW
     - 50.46 mW
     - 50.48 mW
     - 18
   * - Longest interval between frame starts
     - 300 cycles
     - 292 cycles
     - 292 cycles
     - 18
   * - Longest finish after a frame's last beat
     - 280 cycles
     - 272 cycles
     - 272 cycles
     - 18
   * - Synthesized standard cells, no buffers or ties
     - about 31,000
     - 31,552
     - 31,565
     - 18
   * - Cells placed and routed
     -
     - 46,643
     - 46,740
     - 18
   * - Spare cells
     -
     - none
     - none
     - 18
   * - ECO cells added, moved, resized
     - at most 250 added or moved
     -
     - 169, 0, 0
     - 18
   * - Die area (goal)
     - at most 4,600,000 um2
     - 4,532,371 um2
     - the base's
     - 18
   * - Outline
     - rectangle of about 2:1, long side east-west
     - core 2,977.44 by 1,489.32 um, 2.00:1
     - the base's
     - 18
   * - Pin sides
     - scores north, DMA in west and out east, ring and detections south
     - all 418 pins on their sides and in their gaps
     - the base's
     - 18
   * - Port budgets, each side
     - scores 3.5 ns, detections 4.3 ns, DMA 4.8 ns, ring 20 ns
     - set in both modes' SDC and met
     - the same
     - 18
   * - Scan cells and macros over the core
     - 50% at the floorplan
     - 50.0%, 53.5% routed
     - 53.6% routed
     - 18
   * - Beam region fill
     - 55% at placement, 65% at most after
     - 55.8% placed, 60.6% routed
     - 60.4% routed
     - 18
   * - Hold buffers in the beam region, after routing
     -
     - 299
     -
     - 18
   * - Port registers from the mean ``clk`` latency, slow and fast corner
     - 0.3 ns
     - 0.091 ns, 0.040 ns
     - 0.091 ns, 0.040 ns
     - 18
   * - Static IR drop on each rail
     - 3%
     - 0.106%
     - 0.106%
     - 18
   * - DRC markers, LVS, antenna faults
     - none
     - 0, match, 0; whole deck 0 (run 20)
     - 0, match, 0; whole deck 0 (run 21)
     - 18, 20, 21
   * - Line and branch coverage
     - 90%
     - 100%, 98.7%
     - 100%, 98.7%
     - 18
   * - Mutants caught, all and control
     - 85% and 70%
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
     - 18

runs/run18-gating.rst tells how release 1.1 was built.

Where the margins moved from release 1.0. Setup rose to +1.074 ns, and the
worst path is now the history word into its memory's data register. The
ECO's worst path runs through seven of its own gates in lane 4's group
comparison (+0.536 ns), where release 1.0's ECO kept the base's slack. Hold
rose from +0.073 to +0.090 ns. The beam region's routed fill rose from 58.1%
to 60.6% with the hold buffers between the lanes' gated trees and the beam
loop's. Run 22 later traced the setup gain to the size of one token
read-data buffer (see release 1.2).

Equivalence. The sign-off ``rtl`` check rests one bit of
``u_confidence.second_bound_low`` on random cycles in both revisions, and
the proof through the synthesized netlist covers it as in release 1.2.

The release holds the same views as release 1.0 for each revision (``make
views``). A user of the block sees these changes: the always-on power, the
workload power, the clock insertion delay that the chip's tree must balance
against (integration notes), ``dma_out_data`` between beats, and the layout.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is built from commit fb117fa. In a fresh clone with an empty
build folder:

::

   git checkout fb117fa
   make signoff

Run 19 did this (runs/run19-signoff.txt) and passed every step in 1,730 s,
with both DEFs byte-identical to run 18's. It gave SIGNOFF PASS on
``signoff/kws_decoder.toml`` (29 checks) and on
``signoff/kws_decoder-eco.toml`` (30 checks), and the project's own checks
passed on both routed netlists. The lock check has nothing to compare in a
clone (it passed in run 18). The kit's whole DRC deck with its extra rules
found no marker on the base GDS (run 20, 2,469 s) or on the ECO GDS (run 21,
2,463 s). Its ECO adds 169 cells by guided placement instead of rewiring
spares. Later commits add records, documents and an optional resolution for
the layout picture, and change nothing that the layouts or the sign-off runs
read.

Release 1.0
-----------

Release 1.0 is the first release of both revisions. The ECO revision adds
the end-detection exemption (``CTRL[2]``) as a scripted stage on the routed
base. Run 13, the release run from commit f677bbd, gave the figures below,
and run 12 (commit 20171b9) gave the ECO the same figures. The base's layout
is byte-identical to that of runs 5 and 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Base
     - ECO
     - Run
   * - Setup slack, ``clk`` at 8.695 ns, slow corner, both modes
     - not negative
     - +0.776 ns
     - +0.776 ns
     - 13
   * - Hold slack, fast corner, both modes
     - not negative
     - +0.073 ns
     - +0.073 ns
     - 13
   * - Shift mode at 50 ns, setup and hold
     - not negative
     - +2.295 ns, +0.073 ns
     - +2.295 ns, +0.073 ns
     - 13
   * - Longest interval between frame starts
     - 300 cycles
     - 292 cycles
     - 292 cycles
     - 13
   * - Longest finish after a frame's last beat
     - 280 cycles
     - 272 cycles
     - 272 cycles
     - 13
   * - Synthesized standard cells, no buffers or ties
     - about 31,000
     - 31,440
     - 31,475
     - 13
   * - Cells placed and routed
     -
     - 46,087
     - 46,175
     - 13
   * - Die area (goal)
     - at most 4,600,000 um2
     - 4,533,820 um2
     - 4,533,820 um2
     - 13
   * - Outline
     - rectangle of about 2:1, long side east-west
     - core 2,978.40 by 1,489.32 um, 2.00:1
     -
     - 13
   * - Scan cells and macros over the core
     - 50% at the floorplan
     - 50.0% at the floorplan, 52.9% routed
     - 52.9% routed
     - 13
   * - Beam region fill
     - 55% at placement
     - 55.8% placed, 58.1% routed
     - 58.2% routed
     - 13
   * - Port registers from the mean ``clk`` latency, slow and fast corner
     - 0.3 ns
     - 0.110 ns, 0.043 ns
     - 0.110 ns, 0.043 ns
     - 13
   * - Static IR drop on each rail
     - 3%
     - 0.076%
     - 0.076%
     - 13
   * - Power on the sustained workload, typical corner
     -
     - 72.2 mW
     - 72.2 mW
     - 13
   * - DRC markers, LVS, antenna faults
     - none
     - 0, match, 0; whole deck 0 (run 9)
     - 0, match, 0; whole deck 0 (run 14)
     - 13, 9, 14
   * - Line and branch coverage
     - 90%
     - 100%, 100%
     - 100%, 100%
     - 13
   * - Mutants caught, all and control
     - 85% and 70%
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 13
   * - ECO cells added or moved (goal)
     - at most 250
     -
     - 149 added, 0 moved, 0 resized
     - 13

The pin sides and port budgets were set and met as in release 1.1 (run 13).
The always-on estimate, made later by ``make always-on`` on run 13's
layouts, was 32.5 mW (run 15).

The lane count was set at the first synthesis (run 1, commit d1acdae). Two,
three and four keyword lanes gave 21,488, 25,351 and 29,690 cells, so the
design has four keyword lanes and a filler lane, five in all, and 16 macros,
not the three keyword lanes and 13 macros of the plan.

Equivalence. The sign-off ``rtl`` check rests seven bits of
``u_confidence.second_bound_low`` on random cycles, in both revisions (run
12), and the proof through the synthesized netlist covers them as in later
releases. The project's equivalence job run directly on the routed netlist
ended undecided (exit 2) in release 1.0's work, and is not part of the flow.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is built from commit f677bbd. In a fresh clone with no build
folder:

::

   git checkout f677bbd
   make signoff SIGNOFF_FLAGS=--release

Run 13 did this and rebuilt both revisions, passing every step in 3,095 s.
``signoff run --release`` gave SIGNOFF PASS on ``signoff/kws_decoder.toml``
(30 checks) and on ``signoff/kws_decoder-eco.toml`` (31 checks), and the
project's own checks passed on both routed netlists. Plain ``make signoff``
(without ``SIGNOFF_FLAGS``) also rebuilds it, without the release bars. The
kit's whole DRC deck passed on the base's GDS in run 9 and on the ECO's in
run 14, with no marker. Its RTL has no gates beyond the lanes and the beam
loop.

For each revision the release consists of the GDS, the abstract LEF, the
netlist, Liberty and SPEF at the slow, typical and fast corners (each
written in a session with that corner alone), and the SDC of the ``func``
and ``shift`` modes, all made by ``make views`` in
``build/kws_decoder/views`` and ``build/kws_decoder-eco/views``. Later
commits of release 1.0 added records, documents and report-only make
targets.
