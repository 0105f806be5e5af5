Run 12: the ECO revision signed off
===================================

The ECO was rebuilt at commit 20171b9 (``make eco eco-views`` on the routed
base of run 8, whose DEF is byte-identical to run 5's), after the patch
search stopped taking a port's own net as a copy of a new net. ``signoff run
signoff/kws_decoder-eco.toml --record -j 8`` then passed every check: 29
passed, and the only failures were the two pending rows of run 11, under
which nothing failed any more (electrical port buffers and the record). The
rows were removed and runs/signoff.csv took the ECO's 17 figures. The run
took 25 minutes. Its output is in run12-eco.txt. The release bars on the
same layout are run 13.

What the ECO changed
--------------------

Figures of the sign-off command's frozen and layout checks (run 12) and of
the ECO stage's log (``build/kws_decoder-eco/final/eco.log``):

========================================= ===================================
Figure                                    Run 12
========================================= ===================================
cells added                               149: 4 registers, 10 fanout
                                          buffers, 135 logic cells
cells moved, resized                      0, 0
base cells removed as dead                61
fill cells removed under new cells, added 244, 172
added plus moved (goal at most 250)       149
nets whose pins changed or moved          408
wires removed and routed again            259 in the stage; the command
                                          counts 516 nets rerouted
largest distance from a guide point       29.9 um
detailed route                            186 violations after the first
                                          pass, 27, 11, then 0
wire length, vias                         3.989 m and 373,298 (base 3.973 m
                                          and 371,926)
========================================= ===================================

The ECO check (``scripts/eco_check.py``, run by ``make signoff``) counted
149 added, 0 moved and 0 resized, with the 16 macros and the 258 DMA
registers at their base places and masters. On a copy of the ECO's DEF with
one arc macro moved by 0.48 um it failed, naming the macro, and
``make eco-check-inputs`` (in CI) shows each of its rules failing on a
hand-made DEF.

The four registers joined existing leaves: ``u_beam.exempt_pass`` a leaf of
the beam loop's gated clock, the synchronizer's two stages one ``clk`` leaf,
``u_ring_node.control[2]`` a ``ring_clk`` leaf; no leaf has more than 8
sinks. The synchronizer went into clk chain 5 ahead of a lane register, so
no chain ends on its first stage, ``exempt_pass`` into chain 0, and
``control[2]`` into ring chain 7.

Timing
------

Sign-off timing of run 12 (the command's extraction, 5% derates):

=============== ========= =========
Mode, corner    Setup     Hold
=============== ========= =========
func, slow      +0.776    +0.222
func, typical   +2.553    +0.133
func, fast      +3.071    +0.073
shift, slow     +2.295    +0.222
shift, typical  +4.587    +0.133
shift, fast     +5.860    +0.073
=============== ========= =========

These equal the base's of run 8 to the picosecond: the worst setup path is
still the token macro read of lane 1 (``u_token_ram`` to ``token_word[27]``).

The prune term
--------------

``make eco-paths`` reports the worst path through each base net that the ECO
now drives from a new gate (the survive term of each keyword lane and one
net of the ring node's read path), and into the beam loop's registers, on
the routed base and on the ECO, with the views' SPEF of each corner (the
flow's extraction, not the command's). Slack in ns:

=================================== ============ ============ ============ ============
Net or endpoints                    Setup, base  Setup, ECO   Hold, base   Hold, ECO
=================================== ============ ============ ============ ============
lane 1 survive term (``_12821_``)   1.861        1.629        0.410        0.484
lane 2 survive term (``_12609_``)   1.596        1.561        0.500        0.568
lane 3 survive term (``_12401_``)   1.952        0.984        0.411        0.467
lane 4 survive term (``_12214_``)   1.947        1.800        0.494        0.531
ring node read (``_17183_``)        24.009       24.516       0.534        0.640
best ``B``                          0.927        0.925        0.280        0.281
threshold ``T``                     0.838        0.825        0.215        0.215
accumulators                        1.503        0.984        0.204        0.204
=================================== ============ ============ ============ ============

In each keyword lane the new gates went in front of the base net that
carries the survive term, so the base's compare-select gates behind it
stayed. Lane 3's term lost the most. Its path from ``group_score[3][1]`` runs
the ripple comparison (20 ``a221oi`` gates) as before, and then four new
gates (``eco_cell_5``, ``7``, ``9`` and ``13``, 1.43 ns) where the base had
three (``_38087_``, ``_38088_`` and ``_38143_``, 0.57 ns). The new gates come
from synthesis at the smallest drive, and the stage places them at the free
sites nearest their guide points (``eco_cell_7`` stands about 80 um from
the other three) and resizes nothing. The term's 0.98 ns still clears the
block's worst path (the token read at +0.776 in sign-off), so it decided
nothing in the ECO; B and T, the loop's one-cycle registers, moved by at most
13 ps.
