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
43  run 42 with rows kept in the     3,491,860    +0.162 /     1 gcell    +0.109, ECO  signed off (below)
    narrow gaps, the south inner                  +0.083                  +0.109 /
    gaps blocked (a1b9e76)                                                +0.071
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

  The last, about 2.3 points more Metal2 than the delivered rules, is the
  derivative's fill (``flow/fill_rules_compact.json``).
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
bars (``runs/run47-release.txt``).

Each class's worst setup endpoint at the slow corner, by
``scripts/slack_classes.py`` on the sign-off command's timing of run 44's
base, and the same with its own fill loss (``make fill-effect``):

==================================== ========= ========= ========= ============================================
Class                                115 MHz   130 MHz   130 MHz,  Worst endpoint at 130 MHz
                                                         delivered
==================================== ========= ========= ========= ============================================
token memory reads                   +1.327    +0.324    +0.421    ``g_lane[2].u_lane.token_word[27]``
confidence and detection             +1.532    +0.529    +0.582    ``u_confidence.second_bound_high[19]``
history word                         +1.515    +0.512    +0.586    ``u_history.read_data[4]``
arc memory reads                     +1.600    +0.597    +0.615    ``g_lane[1].u_lane.operand_offset[24]``
sequencer pass state                 +1.664    +0.661    +0.782    ``u_sequencer.entry_base_beam[23]``
other clock-gate enables             +1.721    +0.718    +0.991    ``g_lane[1].u_lane.u_clock_gate.u_cell``
score stream into the pass gate      +1.746    +0.743    +0.634    ``u_sequencer.u_pass_gate.u_cell``
beam loop (best, threshold, groups)  +1.775    +0.772    +0.340    ``u_beam.threshold[1]``
score intake and ports               +1.781    +0.778    +0.893    ``score_ready``
lane sums and candidates             +1.888    +0.885    +0.702    ``g_lane[2].u_lane.candidate[6]``
detection ports                      +1.940    +0.937    +1.020    ``det_data[11]``
DMA stages and ports                 +2.215    +1.212    +0.975    ``u_dma.stage1_data[52]``
ring and crossing                    +2.539    +1.536    +1.354    ``u_crossing.read_pointer[0]``
==================================== ========= ========= ========= ============================================

The delivered column is release 1.4's with fill (the loop-closure record).
The compact figures lose nothing with the fill at these endpoints. The
fill's largest loss at any endpoint is 0.201 ns, on one with more slack;
release 1.3's method, that loss taken off the worst slack, would give
+0.123 ns at 130 MHz. The token read is now the worst class, 0.10 ns below release
1.4's, as the memories' clock lead is 0.32 to 0.44 ns at the slow corner
against the tree's 0.42 ns target; the score pins' longer way through the
north gaps costs the score intake 0.12 ns.

Plan against the layout
-----------------------

================================== =============================== =================================
Estimate (specification)           Plan                            Measured (run)
================================== =============================== =================================
Core; die                          2,612 by 1,305 um; under        2,611.68 by 1,304.10 um;
                                   3,500,000 um2                   3,491,873 um2 (43, 44)
Centre band; beam region           461 um; 306 um                  460.63 um; 306.24 um (43)
Beam loop at sign-off              +1.4 ns, +0.4 ns at 130 MHz     +1.775 ns, +0.772 ns (44)
Token read                         no change (+0.421 ns at 130)    +0.324 ns at 130 MHz (44)
Memory lead, slow corner           about 0.4 ns                    0.32 to 0.44 ns (43)
Delay cells                        about 1,490                     1,564 (43)
Score port paths                   about 0.1 ns longer             score intake 0.12 ns lower (44)
Port registers                     within 0.3 ns                   0.125 and 0.041 ns (43)
Overflow at global route           in the south gaps, within       1 gcell at placement; 157
                                   free tracks                     tracks within free tracks (43)
Feeds; IR drop                     621; about 0.1%                 621; 0.066%, 0.075% at 130 (44)
Spares; prune-term reach           412; within 120 um              412; 6 to 25 um (43)
Metal2 global; Activ               over 35%; over 35.40%           36.25%; 37.78% (43)
Cells placed; wire                 about 47,609; about 3.5 m       48,144; 3.86 m (44)
Workload at 115 MHz                about 0.5 mW under 50.30 mW     50.56 mW, 50.70 mW with fill (44)
Always-on at 115 MHz               about 2.8 mW                    2.85 mW (49)
================================== =============================== =================================
