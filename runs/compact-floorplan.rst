How the compact floorplan was designed and closed
=================================================

The compact derivative is the delivered block's netlist, constraints and
pins in an outline at 65% starting utilization (the specification's section
"Compact derivative"). Three layouts were built before the one that is
signed off, each changed for a reason from the reports of the one before.
Slacks in this record are the flow's own view at 130 MHz (7.692 ns, the
layout stages' Liberty and extraction, stricter than the sign-off
command's) unless a sign-off run is named.

Runs
----

=== ================================ ============ ============ ========== ============ ==========================================
Run Layout                           Die (um2)    Beam loop,   Trial GR   Routed setup Outcome
                                                  placed / GR  overflow   / with fill
=== ================================ ============ ============ ========== ============ ==========================================
40  2.1:1, side gaps 19.2 um         3,495,646    -0.043 /     55 gcells  +0.125 /     abandoned for 2:1 (below); its ECO was
    (settings before fc9cc9e)                     -0.266                  not run      not tried
41  2:1, side gaps 9.6 um (fc9cc9e)  3,491,860    +0.041 /     3 gcells   +0.220 /     Metal2 at 33.98% global; the ECO patch
                                                  -0.090                  +0.201       stopped (a spare 545 um from its guide)
42  run 41 with spare sites on the   3,491,860    +0.260 /     2 gcells   +0.056, ECO  the sign-off placement check failed
    ECO's nets, the derivative's                  +0.250                  +0.106 /     (1,049 cells "outside" their regions)
    fill, the routed ECO (d52b203)                                        +0.042
43  run 42 with rows kept in the     3,491,860    +0.162 /     1 gcell    +0.109, ECO  signed off (runs 44, 47), but the
    narrow gaps, the south inner                  +0.083                  +0.109 /     workload 0.21 mW over its target
    gaps blocked (a1b9e76)                                                +0.071
52  run 43's placement, the clock    3,491,860    +0.162 /     1 gcell    +0.214 /     workload 48.99 mW; signed off (below)
    tree built for sg13g2_inv_8                   +0.083                  +0.191
    leaves (9f5dc3a)
=== ================================ ============ ============ ========== ============ ==========================================

Run 40: 2.1:1
~~~~~~~~~~~~~

The first floorplan took the plan's first reading, that the widest tier
(the north edge tier with its two score pin gaps of at least 80 um and side
gaps of 19.2 um, 2,651 um) needs a core of 2.1:1, 2,676 by 1,274 um. Rounding
both core sides up put the die at 3,505,831 um2, over its goal, so the core
height became the area over the width to the nearest row. At placement the
trial global route had 55 gcells over capacity: vertical ones at the mouths
of the south inner tier's 97 um gaps (x 709 to 781, y 421), where two or
three columns of the grid's vias take tracks, and horizontal ones in the
north channel beside lane 3's token memory (x 1,991 to 2,027, y 1,091). The
beam loop read -0.266 ns at global route against +0.008 ns in release 1.4.
The review of the plan then showed that 2:1 holds the tiers if the edge
tiers' side gaps close to the halos' 9.6 um (2,604 um of the 2,612 um
core), which also gives the centre band 461 um instead of 430 um.

Run 41: 2:1
~~~~~~~~~~~

At 2:1 the trial global route had 3 gcells over capacity and the loop read
+0.041 ns placed and -0.090 ns at global route. The layout routed clean
(+0.220 ns, +0.201 ns with fill, 47,076 cells). Two faults showed after it:

- The density report of its filled base (``scripts/density_report.py``)
  gave Metal2 at 33.98% global density, against the kit's 35%, Metal3 at
  35.39% and Metal4 at 36.80%. The delivered fill rules drew 455,907 um2 of
  Metal2 fill, 13.1% of the die against 26.4% in release 1.4: the memories
  hold 43% of the core, and the routes between them are denser.
- The ECO patch stopped: "no free spare for image side of entry bit 2
  within 300 um of 971 224 (nearest 545 um)". The crossing's ring half had
  spread into the west band (its cluster at 710, 493), while the image
  logic that the ECO extends stayed in the south channel. A replay of the
  patch's spare choice on this layout found lanes 2 and 4's prune terms 132
  to 200 um from their beam clusters, so the patch would have stopped at
  lane 4 next (no and2 within the loop's 120 um reach).

Run 42: the fixes
~~~~~~~~~~~~~~~~~

- Spare sites. The four exempted lanes' beam clusters and the crossing's
  ring-side cluster are sited on the synthesized nets that the ECO patch
  rewires (``spare_site_nets`` in ``flow/outline_compact.tcl``), and the ECO
  stage checks that its patch rewires exactly those nets. The check passes
  on release 1.4's patch and, given a wrong net for lane 2, fails with
  "beam_lane2: sited on _13506_, the patch rewires _13505_".
- Fill. Trials on run 42's routed base with only the fill rules changed:

  ========================================== =========== =========== =========== ============
  Metal2 to Metal4 fill rule                 Metal2 fill Metal3 fill Metal4 fill Worst setup,
                                             (um2)       (um2)       (um2)       with fill
  ========================================== =========== =========== =========== ============
  delivered (0.6 to wires, 0.5 between)      444,752     331,165     419,175     -0.005
  0.5 to wires and between                   492,930     349,496     455,407     -0.010
  0.42 to wires and between                  496,122     351,456     456,962     -0.012
  0.42, and 0.6 um squares                   526,786     376,314     477,970     -0.015
  ========================================== =========== =========== =========== ============

  The last, about 2.3 points more Metal2 than the delivered rules, was the
  derivative's fill (``flow/fill_rules_compact.json``) until runs 55 and
  56: the kit's whole deck refused its 0.6 um squares (below).
- Routed ECO. After detailed routing the worst setup was +0.056 ns and -0.005
  ns with fill, on ``det_ready`` into the detection queue's count through
  the port's input buffer, which hold repair had made a 0.64 ns delay cell
  (``sg13g2_dlygate4sd3_1``). On the routed wires that path's hold at the
  fast corner was +0.29 ns. The route stage now runs one ECO round on the
  routed database when setup is short of its 0.1 ns margin: every delay
  cell on a failing path takes the lightest delay master that keeps 0.15 ns
  of hold through it in every scene, setup is repaired, hold is repaired
  only where the round broke it, and the nets of every changed or moved
  cell are routed again. Here it changed that one cell to
  ``sg13g2_dlygate4sd2_1`` (the path's setup went from +0.071 to +0.380 ns),
  resized and buffered 25 cells, and routed 67 nets again: +0.106 ns, and
  +0.042 ns with fill. A first version repaired hold to the global route's
  0.15 ns margin and added 2,126 cells, so the round now repairs hold only
  below zero. The delivered outline reaches +0.155 ns after detailed
  routing, so its round does not run and its layout is unchanged.

The ECO on run 42's base and on run 43's took each exempted lane's
prune-term gate from its own cluster, and the image logic's gate from the
crossing's ring-side cluster (distance from the gate's guide, um):

============================ ======================== ======= ======= =============
ECO use                      Spare                    Run 42  Run 43  Release 1.4
============================ ======================== ======= ======= =============
lane 1 prune term            spare_beam_lane1_and2_2  19.2    24.8    23.2
lane 2 prune term            spare_beam_lane2_and2_2  28.1    6.4     85.8
lane 3 prune term            spare_beam_lane3_and2_2  6.6     8.3     25.2
lane 4 prune term            spare_beam_lane4_and2_2  76.6    14.0    39.1
image side of entry bit 2    spare_crossing_ring      48.8    71.6    157.1
                             _a21o_2
============================ ======================== ======= ======= =============

Congestion at global route
--------------------------

The trial global route of each placement, with the route stage's layer
reserve (tracks left after the reserve, and the share used):

========= ======================= ======================= =======================
Layer     Release 1.4             Run 40 (2.1:1)          Run 43 (2:1)
========= ======================= ======================= =======================
Metal2    361,474, 21.9%          238,846, 32.0%, 35 over 238,678, 32.7%, 0 over
Metal3    622,856, 32.3%          408,336, 45.0%, 20 over 407,613, 46.0%, 1 over
Metal4    660,941, 16.5%          433,436, 23.7%, 11 over 433,856, 24.0%, 0 over
Metal5    1,031,795, 12.7%        800,585, 17.3%, 7 over  800,167, 17.5%, 0 over
========= ======================= ======================= =======================

The route stage's own global route of run 43 ended with 157 tracks over the
reserved capacity (137 on Metal2), all within free tracks, and the detailed
route with no DRC marker. After detailed routing setup was +0.109 ns and
hold -0.011 ns at the fast corner; the routed ECO round repaired hold to
+0.074 ns with 30 cells and routed 74 nets again. ``runs/compact-congestion.png`` is run 43's placed layout
under the router's congestion map (``scripts/congestion_picture.tcl``):
the inner tiers' gaps and the band round the beam region are the busiest,
and no gcell is short of real tracks. ``runs/compact-place.png`` is the
same placement (regions grey, pins in colour).

Run 43: a row at every height
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's placement check failed run 42 (``--record`` runs of
both revisions): "check_placement: region placement (1049)". The cells
named lie inside their regions, and the flow's own placement check passed.
They are the top 33 rows of each of the three regions. In run 42 no row
existed at 34 row heights, y 306 to 431 um, where the four memories of the
south inner tier stand side by side and their 66 um gaps were narrower than
the 79.6 um below which the floorplan cuts rows (a strap pair, so that no
rail is left unfed); the same held for the score pins' 60 um gaps at the
top. OpenROAD's check, which the sign-off command runs, then misplaces the
regions. Adding rows at those 34 heights to run 42's DEF made it pass; the
delivered outline has a row at every height.

The derivative therefore keeps rows down to 50 um wide. Each of the narrow
segments (the two score pin gaps and the three south inner gaps) holds a
VDD and a VSS strap of TopMetal1, which the floorplan's grid check
confirms. The first placement with these rows put cells into the south
inner gaps and the trial global route had 53 gcells over capacity there
(x 709 to 767 um, y 378 to 421 um), as in run 40, so those gaps take a
placement blockage over their rows, and the spare-cell placement skips
blocked rows (lane 1's cluster had landed in one).

Run 52: the clock tree's leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 43's layout drew 50.56 mW in the sign-off workload at 115 MHz, 50.70
mW with fill, against release 1.4's 50.49 mW with fill. The sign-off
command's power by instance (``power/instances.tsv``) put 0.24 mW of the
0.26 mW rise in the clock tree (15.13 against 14.89 mW), and in that tree
the levels above the leaves: 426 ``sg13g2_buf_16`` drew 8.35 mW, against
386 and 7.60 mW delivered, while the 1,081 ``sg13g2_inv_16`` leaves drew
4.29 mW. The flow gave the tree builder ``sg13g2_inv_16`` as its leaf cell.
Its input presents 43.5 fF (the kit's typical Liberty), about as much as
the load that a leaf drives: 7.3 register clock pins of about 3 fF and a
cluster whose pins span 62 um (the median; 97 um at the 90th percentile),
so each level above drives leaves that weigh as much as their registers.

Two trial layouts from run 43's placement, with the sign-off command's
power check alone (``--only power``) on each:

========================== ========== ============ ========== ========== =====================
Leaf cell given            Tree cells ``buf_16``   Clock tree Workload   Cells; route setup
                                      above leaves (mW)       (mW)       at 130 MHz
========================== ========== ============ ========== ========== =====================
``inv_16`` (run 43)        1,816      426          15.13      50.56      48,144; +0.109
``inv_4``, ``inv_8``,      1,618      198          13.14      48.64      49,482; +0.103, after
``inv_16`` (run 51)                                                      a routed ECO round
``inv_8`` (run 52)         1,600      249          13.49      48.99      47,782; +0.214
========================== ========== ============ ========== ========== =====================

A copy of the tree stage that stopped after each call of the tree builder
(not kept) showed how: the trees below the clock gates were built with
1,080 ``sg13g2_inv_8`` leaves and 187 ``sg13g2_buf_16`` above them; the
last call, over the tap trees, which balances the gated trees against
them, sized most of those leaves up to ``sg13g2_inv_16`` (1,080) but left
249 ``sg13g2_buf_16``, where the trees built for ``sg13g2_inv_16`` leaves
from the start had kept 426. The lighter levels above the leaves save the
clock tree 1.6 mW; the registers draw the same (15.64 mW).

Run 51 drew 0.35 mW less, but its route left setup at +0.098 ns, under the
stage's 0.1 ns margin, so the routed ECO round ran and added 433 cells,
after the repair at global route had added 2,026 (1,351 in run 43). Run 52 kept 47,782 cells (173
more than release 1.4) and more setup, so the derivative takes
``sg13g2_inv_8`` (``clock_leaf_cells`` in ``flow/outline_compact.tcl``;
the delivered outline keeps ``sg13g2_inv_16``, and its rebuilt DEFs still
equal release 1.4's, runs 53 and 69). The placement and the trial global route at
placement are run 43's; the route stage's global route ended with 11
tracks over the reserved capacity (157 in run 43), all within free tracks,
the detailed route with no DRC marker, and no routed ECO round.

Runs 55 and 56: the fill's squares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's whole DRC deck on run 52's filled GDS files (runs 55 and 56,
2.8 hours each on two jobs) found no marker in the back-end, front-end and
well rules, but its extra rules failed MxFil.a1, "Min. Metal2:filler width
= 1.00", on Metal2, Metal3 and Metal4: about 210,000 items in each
revision, the 0.6 um squares that run 42 had added for Metal2 density.
The sign-off command's own DRC and density runs leave the extra rules out
(``decks.extra_rules`` is false above 10,000 cells), so the records before
had not seen it. The derivative's fill keeps its 0.42 um spaces, and its
squares stay at 1 um and over (commit 5437d1a). The layout up to the fill
is run 52's: the base DEF without its FILLS section has the same SHA-256
(run 60). Run 60's fill holds 506,278 um2 of Metal2 (535,867 um2 before)
in 97,777 shapes (179,969), and the base 403,580 fill shapes in all
(613,761). The kit's whole deck, with its 272 extra rules, then found no
marker on either of release 1.5's filled GDS files (runs 66 and 67, 2.7
hours each on two jobs).

Sign-off
--------

Run 44 recorded the four configurations on run 43's layout (``--record``,
each SIGNOFF PASS). Two faults of the ECO came out of its first attempt and
were mended before the recorded runs: the ECO's crossing entry named
release 1.4's synchronizer spare (flop3), where this layout's patch took
flop0, and the patch had joined the spare mux to ``ring_in_data[2]``
ahead of the port's buffer, because hold repair had made that buffer a
delay cell (the ``electrical`` check's port buffers). Each outline now
names its own synchronizer spare, and the patch takes a port behind a
delay cell as behind a buffer. Run 47 then built both revisions from a
fresh clone, byte-identical to run 44's DEFs, and passed at the release
bars (``runs/run47-release.txt``), but its workload missed its target.

Run 54 recorded the four configurations again on run 52's layout, each
SIGNOFF PASS; two of the four were ended by the machine's memory limit
the first time, with both whole-deck runs beside them, and were run again
two at a time. Run 59, the first release run from a fresh clone, passed
its 115 MHz pair and was stopped when the whole deck failed the fill
(above). Run 65 built both revisions with the mended fill from a fresh
clone and passed at the release bars (``runs/run65-release.txt``); as the
sign-off extraction leaves the fill out, run 54's record stands.

Each class's worst setup endpoint at the slow corner, by
``scripts/slack_classes.py`` on the sign-off command's timing of run 54's
base, and the same with its own fill loss (``make fill-effect`` on run
60's fill, run 62):

==================================== ========= ========= ========= ========= ============================================
Class                                115 MHz   130 MHz   130 MHz,  130 MHz,  Worst endpoint at 130 MHz
                                                         with fill delivered
==================================== ========= ========= ========= ========= ============================================
score stream into the pass gate      +1.355    +0.352    +0.340    +0.634    ``u_sequencer.u_pass_gate.u_cell``
token memory reads                   +1.364    +0.361    +0.361    +0.421    ``g_lane[4].u_lane.token_word[18]``
confidence and detection             +1.533    +0.530    +0.499    +0.582    ``u_detection_queue.count[3]``
history word                         +1.578    +0.575    +0.571    +0.586    ``u_history.read_data[4]``
score intake and ports               +1.634    +0.631    +0.596    +0.893    ``u_intake.beat_data[55]``
sequencer pass state                 +1.737    +0.734    +0.673    +0.782    ``u_sequencer.conf_lost``
arc memory reads                     +1.765    +0.762    +0.739    +0.615    ``g_lane[1].u_lane.operand_offset[24]``
beam loop (best, threshold, groups)  +1.798    +0.795    +0.759    +0.340    ``u_beam.threshold[22]``
lane sums and candidates             +1.862    +0.859    +0.839    +0.702    ``g_lane[2].u_lane.candidate_beam[1]``
detection ports                      +1.873    +0.870    +0.819    +1.020    ``det_data[21]``
other clock-gate enables             +1.947    +0.944    +0.879    +0.991    ``g_lane[2].u_lane.u_clock_gate.u_cell``
DMA stages and ports                 +2.186    +1.183    +1.143    +0.975    ``u_dma.stage1_data[106]``
ring and crossing                    +2.608    +1.605    +1.557    +1.354    ``u_crossing.read_pointer[1]``
==================================== ========= ========= ========= ========= ============================================

The delivered column is release 1.4's with fill (the loop-closure record).
The fill's largest loss at any endpoint is 0.214 ns, on one with more
slack; release 1.3's method, that loss taken off the worst slack, would
give +0.138 ns at 130 MHz. The worst class is now the score stream into
the sequencer's pass gate (``score_valid``, +0.352 ns, +0.340 ns with
fill), 0.30 ns below release 1.4's and 0.39 ns below run 44's: the gate
takes its clock at the beam loop's tap, 0.83 ns after the edge at the slow
corner, while the input's budget of 3.5 ns counts from the clock's arrival
at the port registers (2.07 ns on this path), so the path loses the tree
between them (the sign-off command's setup report). Run 68 traced the 0.39
ns from run 44: with the lighter leaves the tree stage's hold repair made
the input buffer of ``score_valid``, shared with the score intake's short
hold paths, a delay cell (0.62 ns against 0.21 ns), while the clock shifts
cancelled (runs/run68-pass-gate-trace.rst). The token read follows 0.01 ns
above it; the memories' clock lead at the routed stage is 0.24 to 0.45 ns
at the slow corner (0.33 to 0.40 ns in run 43).

Plan against the layout
-----------------------

================================== =============================== =================================
Estimate (specification)           Plan                            Measured (run)
================================== =============================== =================================
Core; die                          2,612 by 1,305 um; under        2,611.68 by 1,304.10 um;
                                   3,500,000 um2                   3,491,873 um2 (43, 44)
Centre band; beam region           461 um; 306 um                  460.63 um; 306.24 um (43)
Beam loop at sign-off              +1.4 ns, +0.4 ns at 130 MHz     +1.798 ns, +0.795 ns (54)
Token read                         no change (+0.421 ns at 130)    +0.361 ns at 130 MHz (54)
Memory lead, slow corner           about 0.4 ns                    0.24 to 0.45 ns (52)
Delay cells                        about 1,490                     1,476 (52)
Score port paths                   about 0.1 ns longer             score intake 0.26 ns lower,
                                                                   pass gate 0.28 ns (54)
Port registers                     within 0.3 ns                   0.142 and 0.057 ns (52)
Overflow at global route           in the south gaps, within       1 gcell at placement; 11
                                   free tracks                     tracks within free tracks (52)
Feeds; IR drop                     621; about 0.1%                 621; 0.069%, 0.078% at 130 (54)
Spares; prune-term reach           412; within 120 um              412; 6 to 25 um (43)
Metal2 global; Activ               over 35%; over 35.40%           35.40%; 37.71% (60)
Cells placed; wire                 about 47,609; about 3.5 m       47,782; 3.86 m (54)
Workload at 115 MHz                about 0.5 mW under 50.30 mW     48.99 mW, 49.11 mW with fill (54,
                                                                   62); 50.56 mW in run 44
Always-on at 115 MHz               about 2.8 mW                    2.27 mW (62)
================================== =============================== =================================

Release 1.6: the repaired netlist
---------------------------------

The register image repair changed the netlist, so the derivative was laid
out again with the same floorplan settings. Its core now stays at
release 1.5's 2,611.68 by 1,304.10 um (``core_size``), since the larger
cell area would have widened it by two sites. The first layout of the new
netlist (run 70) showed that the sited clusters named release 1.4's nets,
which the new synthesis gives to other nets, and that the ring node's
registers lay round a centroid 343 um from the control register that the
ECO widens; the ring domain's gates now take spares within 600 um, and the
sites name this netlist's prune term and image nets. The CTS stage's setup
repair also rebuilt lane 3's prune term away, so placement keeps the four
prune term nets. Its global route ended 91 tracks over the adjusted capacity,
all within free tracks (11 in run 52), and detailed routing left no
marker. In the flow's view at 130 MHz the route stage came to -0.124 ns
and its ECO round closed it to +0.055 ns with fill; the sign-off
command gives +0.366 ns on a token memory read (+0.358 ns with the fill
per endpoint, on the beam loop's threshold register), and the pass gate is
no longer the limit. The workload is 48.49 mW (48.61 mW with fill) and always-on 2.20
mW (runs 75 and 80); the release run is run 77.
