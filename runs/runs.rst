Runs
====

One row for each run that decided something. Slacks are in ns at the slow
corner with 5% derates and 0.26 ns setup uncertainty (hold at the fast corner
with 0.05 ns), overflow is the trial global route's count of gcells over
capacity, and area is the standard-cell area after the stage.

=== ====================== ========= ========== ======= ======== ======== ===== ============ ====================================
Run Commit                 Stage     WNS        TNS     Hold     Overflow DRC   Area (mm2)   Decided
=== ====================== ========= ========== ======= ======== ======== ===== ============ ====================================
1   d1acdae                synthesis -1.14 (1)  -70.5   n/a      n/a      n/a   0.469        lane count, see run 1
2   d1acdae                placement +0.15 (2)  0       -0.76    0        n/a   0.59         three-lane floorplan works
3   0926d76                placement +0.31 (2)  0       -0.76    5        n/a   0.79         five-lane floorplan, see run 3
4   e35d1a5                route     +0.92 (3)  0       +0.03    0        0     0.87         tree, routing and GDS, see run 4
5   81fea78                sign-off  +0.78 (4)  0       +0.07    0        0     0.87         first whole sign-off, see run 5
6   d400b85                release   +0.78 (4)  0       +0.07    0        0     0.87         release bars pass, run06-release.txt
7   8ce4eeb                density   n/a        n/a     n/a      n/a      13    0.87         no fill yet, run07-density.txt
8   1421a76                sign-off  +0.78 (4)  0       +0.07    0        0     0.87         outline goal met, see run 8
9   28dfa19                whole DRC n/a        n/a     n/a      n/a      0     0.87         kit's whole deck clean, see run 9
10  574d9ac                ECO       +0.78 (4)  0       +0.07    0        0     0.87         ECO fails equiv and fanout, run 10
11  6b3717b                ECO       passed (4) 0       passed   0        n/a   0.87         one port buffer missing, run 11
12  20171b9                ECO       +0.78 (4)  0       +0.07    0        0     0.87         ECO signed off, see run 12
13  f677bbd                release   +0.78 (4)  0       +0.07    0        0     0.87         both revisions, fresh clone, run 13
14  20171b9                whole DRC n/a        n/a     n/a      n/a      0     0.87         kit's whole deck clean on the ECO, run14-eco-deck.txt
15  c4f2017                idle      n/a        n/a     n/a      n/a      n/a   0.87         always-on estimate, run15-always-on.txt
16  5d2a653                sign-off  +0.78 (4)  0       +0.07    0        0     0.87         make signoff, fresh clone, run16-signoff.txt
17  f0d20e0 (clone)        idle      n/a        n/a     n/a      n/a      n/a   0.87         earlier 40 mW estimate explained, run 17
18  fb117fa                sign-off  +1.07 (4)  0       +0.09    0        0     0.90         release 1.1 gated, 2.63 mW, see run 18
19  fb117fa                sign-off  +1.07 (4)  0       +0.09    0        0     0.90         make signoff, fresh clone, run19-signoff.txt
20  fb117fa                whole DRC n/a        n/a     n/a      n/a      0     0.90         kit's whole deck clean, base, run20-deck.txt
21  fb117fa                whole DRC n/a        n/a     n/a      n/a      0     0.90         kit's whole deck clean, ECO, run21-eco-deck.txt
22  f677bbd, fb117fa       sign-off  +1.07 (4)  0       +0.09    n/a      n/a   0.90         release 1.1's setup gain traced, run 22
23  70df4e2                route     +1.07 (4)  0       +0.09    0        0     0.90         beam loop's clock lead, run 23
24  565c02c                sign-off  +0.91 (4)  0       +0.11    0        0     0.90         release 1.2, spares and metal ECO, run 24
25  2a0389d                release   +0.91 (4)  0       +0.11    0        0     0.90         release 1.2, fresh clone, run25-release.txt
26  2a0389d                whole DRC n/a        n/a     n/a      n/a      0     0.90         kit's whole deck clean, base, run26-deck.txt
27  2a0389d                whole DRC n/a        n/a     n/a      n/a      0     0.90         kit's whole deck clean, ECO, run27-eco-deck.txt
28  224fb75                extract   n/a        n/a     n/a      n/a      n/a   0.90         only the flow's extraction sees fill, run 28
29  8ea8533                release   +0.91 (4)  0       +0.11    0        0     0.90         release 1.3 with fill, run 29
30  8ea8533                density   n/a        n/a     n/a      n/a      0     0.90         density rules pass but TM2.c, run30-density.txt
31  8ea8533                whole DRC n/a        n/a     n/a      n/a      0     0.90         kit's whole deck clean, filled base, run31-deck.txt
32  8ea8533                whole DRC n/a        n/a     n/a      n/a      0     0.90         kit's whole deck clean, filled ECO, run32-eco-deck.txt
33  8ea8533                timing    -0.09 (5)  -0.09   +0.11    n/a      n/a   0.90         release 1.3 at 130 MHz, run33-130-baseline.rst
34  c55677c to 7c060de     timing    +0.40 (5)  0       +0.09    1 (6)    0     0.91         layout closed at 130 MHz, loop-closure.rst
35  dcf7463, c123a1c       record    +0.40 (5)  0       +0.09    1 (6)    0     0.91         four configurations recorded, run35-record.txt
36  51f0318 (clone)        release   +0.40 (5)  0       +0.09    1 (6)    0     0.91         release 1.4, both grades, run36-release.txt
37  layout of run 35       density   n/a        n/a     n/a      n/a      0     0.91         density rules pass but TM2.c, run37-density.txt
38  layout of run 35       whole DRC n/a        n/a     n/a      n/a      0     0.91         kit's whole deck clean, base, run38-deck.txt
39  layout of run 35       whole DRC n/a        n/a     n/a      n/a      0     0.91         kit's whole deck clean, ECO, run39-eco-deck.txt
40  before fc9cc9e         route     +0.13 (3)  0       +0.04    55       0     0.93         compact at 2.1:1, compact-floorplan.rst
41  fc9cc9e                route     +0.22 (3)  0       +0.05    3        0     0.90         compact at 2:1; Metal2 density, ECO reach
42  d52b203                route     +0.11 (3)  0       +0.08    2        0     0.91         ECO spare sites, fill, routed ECO round
43  a1b9e76, 77c53bb       route     +0.11 (3)  0       +0.07    1        0     0.92         a row at every height; compact layout
44  77c53bb                record    +0.32 (5)  0       +0.14    1        0     0.92         four compact configurations recorded
45  layout of run 43       density   n/a        n/a     n/a      n/a      0     0.92         density rules pass but TM2.c, run45-density.txt
46  layout of run 43       whole DRC n/a        n/a     n/a      n/a      open  0.92         compact base; ended unfinished at 2.4 h
47  dfd57dc (clone)        release   +0.32 (5)  0       +0.14    1        0     0.92         compact, both grades, run47-release.txt
48  6cf4cdd (clone)        rebuild   n/a        n/a     n/a      n/a      n/a   0.91         delivered DEFs equal release 1.4's, run48-rebuild.txt
49  layout of run 43       power     n/a        n/a     n/a      n/a      n/a   0.92         fill effect and always-on, run49-power.txt
50  layout of run 43       whole DRC n/a        n/a     n/a      n/a      open  0.92         compact ECO; ended unfinished at 1.6 h
51  trial before 9f5dc3a   route     +0.10 (3)  0       +0.11    16       0     0.92         three leaf sizes: 48.64 mW, 49,482 cells
52  9f5dc3a                route     +0.21 (3)  0       +0.04    11       0     0.90         inv_8 leaves: 48.99 mW, compact-floorplan.rst
53  9f5dc3a (clone)        rebuild   n/a        n/a     n/a      n/a      n/a   0.91         delivered DEFs equal release 1.4's, run53-rebuild.txt
54  2ef467e                record    +0.35 (5)  0       +0.09    11       0     0.90         four compact configurations recorded, run54-record.txt
55  layout of run 52       whole DRC n/a        n/a     n/a      n/a      210k  0.90         fails MxFil.a1 on 0.6 um fill, run55-deck.txt
56  layout of run 52       whole DRC n/a        n/a     n/a      n/a      210k  0.90         the same, ECO, run56-eco-deck.txt
57  layout of run 52       density   n/a        n/a     n/a      n/a      0     0.90         density rules, 0.6 um fill, run57-density.txt
58  layout of run 52       power     n/a        n/a     n/a      n/a      n/a   0.90         fill effect, 0.6 um fill, run58-power.txt
59  2ef467e (clone)        release   +0.35 (5)  0       +0.09    11       0     0.90         115 MHz pair passed; stopped on run 55
60  5437d1a                route     +0.21 (3)  0       +0.05    11       0     0.90         fill squares 1 um and over, same wires
61  layout of run 60       density   n/a        n/a     n/a      n/a      0     0.90         density rules pass but TM2.c, run61-density.txt
62  layout of run 60       power     n/a        n/a     n/a      n/a      n/a   0.90         fill effect, always-on, ECO masks, run62-power.txt
63  layout of run 60       whole DRC n/a        n/a     n/a      n/a      open  0.90         compact base; ended by a stop, run 66
64  layout of run 60       whole DRC n/a        n/a     n/a      n/a      open  0.90         compact ECO; ended by a stop, run 67
65  5437d1a (clone)        release   +0.35 (5)  0       +0.09    11       0     0.90         compact, both grades, run65-release.txt
66  layout of run 60       whole DRC n/a        n/a     n/a      n/a      0     0.90         compact base, 862 rules, run66-deck.txt
67  layout of run 60       whole DRC n/a        n/a     n/a      n/a      0     0.90         compact ECO, 862 rules, run67-eco-deck.txt
68  layouts of 44, 65      trace     +0.35 (5)  n/a     n/a      n/a      n/a   0.90         pass gate's 0.39 ns, run68-pass-gate-trace.rst
69  5437d1a (clone)        rebuild   n/a        n/a     n/a      n/a      n/a   0.91         delivered DEFs equal release 1.4's, run69-rebuild.txt
70  4d8c07c                route     n/a        n/a     n/a      n/a      n/a   0.91         new netlist: spares, prune term, run71-clock-power.rst
71  e8f0b95 (clone)        release   +1.33 (4)  0       +0.11    n/a      0     0.92         record fails, workload 52.21 mW, same file
72  a13a86a (clone)        tree      n/a        n/a     n/a      n/a      n/a   0.91         release 1.5's tree: 1,657 cells, same file
73  4432816                timing    +0.30 (5)  0       +0.10    n/a      n/a   0.91         inv_8 leaves, released cores: 49.24 mW, same file
74  4432816 (clone)        release   n/a        n/a     n/a      n/a      n/a   0.91         --release --record refused; project checks pass
75  4432816                record    +0.30 (5)  0       +0.10    n/a      0     0.91         eight configurations recorded, run75-record.txt
76  cfad8ae (clone)        release   +0.30 (5)  0       +0.10    2 (7)    0     0.91         delivered, both grades, run76-release.txt
77  cfad8ae (clone)        release   +0.37 (5)  0       +0.14    91 (7)   0     0.91         compact, both grades, run77-release.txt
78  layout of 76           whole DRC n/a        n/a     n/a      n/a      0     0.91         delivered base, 862 rules, run78-deck.txt
79  layout of 76           whole DRC n/a        n/a     n/a      n/a      0     0.91         delivered ECO, 862 rules, run79-eco-deck.txt
80  layouts of 76, 77      power     n/a        n/a     n/a      n/a      n/a   0.91         fill effect, always-on, ECO masks, run80-power.txt
81  layouts of 76, 77      density   n/a        n/a     n/a      n/a      0     0.91         density rules pass but TM2.c, run81-density.txt
82  layout of 77           whole DRC n/a        n/a     n/a      n/a      0     0.91         compact base, 862 rules, run82-deck.txt
83  layout of 77           whole DRC n/a        n/a     n/a      n/a      0     0.91         compact ECO, 862 rules, run83-eco-deck.txt
=== ====================== ========= ========== ======= ======== ======== ===== ============ ====================================

(1) ideal clocks and fan-out wires, before any repair. (2) ideal clocks,
placement parasitics, after repair; the hold figure is before the clock
tree, so every macro input still misses. (3) the route stage's own
extraction, both modes. (4) the sign-off command's extraction, worst of both
modes; the overflow column of runs 4 and 5 is the global route after the
tree. (5) the sign-off command's extraction, ``clk`` at
7.692 ns, the base. (6) one track over the adjusted capacity, within free
tracks. (7) tracks over the adjusted capacity at the route stage's global
route, all within free tracks.

Records
-------

- run01-lane-count.rst: first synthesis and the lane count
- run03-five-lanes.rst: placement of the five-lane floorplan, pictured in
  place.png
- run04-first-route.rst: clock tree, routing and the first GDS
- run05-signoff.rst: the first whole sign-off run, with an excerpt of its
  output in run05-signoff.txt
- run06-release.txt: the same layout judged at the release bars, with the
  recorded figures compared (SIGNOFF PASS, 30 checks)
- run07-density.txt: a trial of the kit's density rules on the same
  layout; with no metal or Activ fill, 13 of the 16 density rules fail
- run08-outline.rst, run08-outline.txt: the whole run with the outline goal
- run09-deck.rst, run09-deck.txt: the kit's whole DRC deck on the base GDS
- run10-eco.rst, run10-eco.txt, run11-eco.txt: the ECO stage, its first
  sign-off and the one after the fixes
- run12-eco.rst, run12-eco.txt: the ECO revision signed off, with its cells,
  timing and the prune term's paths before and after
- run13-release.rst, run13-release.txt: ``make signoff
  SIGNOFF_FLAGS=--release`` from a fresh clone, both revisions at the
  release bars
- run14-eco-deck.txt: the kit's whole DRC deck on the ECO's GDS
- run15-always-on.txt: ``make always-on`` on run 13's layouts, the idle
  power and the always-on estimate of both revisions
- run16-signoff.txt: plain ``make signoff`` from a fresh clone of commit
  5d2a653, both revisions (DEFs byte-identical to run 13's)
- run17-idle-measurement.rst: release 1.0's two idle estimates repeated;
  the earlier 40 mW read the sign-off check's memory Liberty
- run18-gating.rst: release 1.1, every unit clock gated: idle power, both
  sign-offs, the beam region fill, the mutants and the clock-gate bench
- run19-signoff.txt: plain ``make signoff`` from a fresh clone of commit
  fb117fa (release 1.1), both revisions, DEFs byte-identical to run 18's
- run20-deck.txt, run21-eco-deck.txt: the kit's whole DRC deck on release
  1.1's base and ECO GDS
- run22-setup-trace.rst: release 1.1's setup gain over release 1.0 traced
  to the size of one token read-data buffer
- run23-beam-hold.rst: the beam region's hold buffers, caused by the lanes'
  and the beam loop's clock paths parting at the trunk, and the beam loop's
  lead that removes them
- run24-spares.rst, run24-signoff.txt, run24-eco-patch.txt,
  run24-eco-paths.txt, run24-eco-layers.txt: release 1.2,
  the base with spare cells and the ECO as a metal-only change, both signed
  off and recorded; the paths through the spares and the changed layers
- run25-release.txt: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh
  clone of commit 2a0389d (release 1.2), both revisions
- run26-deck.txt, run27-eco-deck.txt: the kit's whole DRC deck on release
  1.2's base and ECO GDS
- run28-fill-extraction.rst: one net extracted with and without fill by
  the flow's extraction and by the sign-off command's
- run29-release.rst, run29-release.txt: release 1.3, ``make signoff
  SIGNOFF_FLAGS=--release`` from a fresh clone of commit 8ea8533 with the
  fill, and the fill's figures (density, keep-outs, its effect on sign-off
  slack and power, the always-on estimate, the layers of the stepping)
- run29-gate-netlist.rst: the clock-gate testbench on the routed netlists,
  and the broken copies that it fails
- run30-density.txt: the sign-off command's density rules on both filled
  GDS files
- run31-deck.txt, run32-eco-deck.txt: the kit's whole DRC deck on release
  1.3's filled base and ECO GDS
- run33-130-baseline.rst: release 1.3's layouts timed at 130 MHz by the
  sign-off command, every endpoint by class with its own fill loss
- run35-record.txt, run36-release.txt: release 1.4, the four
  configurations recorded, then ``make signoff SIGNOFF_FLAGS=--release``
  from a fresh clone at both grades, with the fill's effect per endpoint,
  the always-on estimate at both grades and the layers of the stepping
- run37-density.txt: the sign-off command's density rules on release 1.4's
  filled GDS files
- run38-deck.txt, run39-eco-deck.txt: the kit's whole DRC deck on release
  1.4's filled base and ECO GDS
- loop-closure.rst: how the beam loop met the clock in each revision, and
  how every class of path met 130 MHz in release 1.4
- eco-cells.png: release 1.2's ECO over the macros (blue) and a shade of the
  base's cells: every spare cell in yellow and the 20 spares that the ECO
  uses in red, drawn by ``make eco-picture`` (``scripts/eco_picture.py``)
  from run 24's DEFs. Ten stand in the beam region at the centre (the four
  lanes' prune terms and ``exempt_pass``), the rest by the ring node and the
  configuration crossing in the south
- signoff.csv: the main figures of the eight configurations, written by the
  sign-off command's ``--record`` in run 75 (release 1.5's compact ones
  were run 54's, release 1.4's run 35's, release 1.3's and 1.2's run 24's,
  release 1.1's run 18's, release 1.0's runs 5, 8 and 12), against which
  later runs are compared
- layout.png: the filled base of run 76 (release 1.6) from its GDS, drawn
  by ``make fill-picture`` (``scripts/fill_picture.py``): Metal3 fill in
  blue, whose gaps show the memories, the clock tree's keep-out and the
  densest routing, Activ fill round the core in yellow, and the TopMetal1
  straps
- compact-floorplan.rst: how the compact derivative's floorplan was
  designed and closed (runs 40 to 65), with its pictures compact-place.png,
  compact-congestion.png and layout-compact.png and the run files
  run43-eco-layers.txt to run67-eco-deck.txt, and run69-rebuild.txt (the
  delivered outline rebuilt at release 1.5's commit); its picture
  layout-compact.png is release 1.6's base (run 77)
- run68-pass-gate-trace.rst: the compact pass gate's loss at 130 MHz from
  run 44 to release 1.5 traced to a delay cell on the ``score_valid`` input
- run71-clock-power.rst: runs 70 to 73, the repaired netlist's first
  layouts, the delivered clock tree that grew with them, and the flow
  changes that followed
- run75-record.txt, run76-release.txt, run77-release.txt: release 1.6, the
  eight configurations recorded, then ``make signoff
  SIGNOFF_FLAGS=--release`` from fresh clones of each outline
- run78-deck.txt, run79-eco-deck.txt: the kit's whole DRC deck on release
  1.6's filled delivered base and ECO GDS
- run80-power.txt: release 1.6's fill effect per endpoint, always-on
  estimate and ECO layers in both outlines
- run81-density.txt: the sign-off command's density rules and the density
  figures on release 1.6's four filled GDS files
- run82-deck.txt, run83-eco-deck.txt: the kit's whole DRC deck on release
  1.6's filled compact base and ECO GDS
