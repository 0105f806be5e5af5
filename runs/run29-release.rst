Run 29: release 1.3, the block with its own fill
=================================================

Release 1.2 carried no Activ or metal fill, and the kit's density rules
failed on every layer that the block owns (run 7). Run 29 is the release
1.3 layout of commit 8ea8533, built and judged by ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder and
an empty HOME, followed by ``make fill-effect always-on`` in the same clone.
Every step passed, in 3,951 s (``run29-release.txt``).

The fill
--------

The final stage draws the metal fill over the whole die with the rules of
``flow/fill_rules.json``, then removes every shape in a keep-out (clock
trees, signal pins, the memories' edges, the spare cells), and
``scripts/fill_gds.py`` draws Activ and GatPoly fill in the GDS where no
cell is. Counts from the final stage and the GDS step:

========== ======== ============ ================ ====================
Layer      Shapes   Fill (um2)   Global density   Lowest, highest
                                                  window
========== ======== ============ ================ ====================
Activ      3,482    78,090       35.39%           32.34%, 36.99%
GatPoly    717      1,613        24.85%           22.99%, 30.22%
Metal1     129,126  813,187      43.73%           41.64%, 49.01%
Metal2     128,064  1,210,529    42.69%           26.16%, 57.69%
Metal3     116,191  961,084      41.14%           26.34%, 50.84%
Metal4     119,791  1,037,494    42.01%           27.60%, 52.83%
Metal5     108,407  1,360,858    46.28%           33.26%, 50.48%
TopMetal1  22,884   1,140,425    35.55%           30.15%, 38.60%
========== ======== ============ ================ ====================

The first filled base had no TopMetal1 keep-out over Metal5 clock wires.
The fill review (finding L1) measured 0.150 pF of it on the free clock tree
and 0.024 mW of idle power. With the keep-out, TopMetal1 loses 5.4% of the
die in fill and ends at 35.55%, and the idle power is release 1.2's again
(2.918 mW against 2.917 mW).

Sign-off
--------

Both revisions gave SIGNOFF PASS at the release bars, the base on 29
checks and the ECO on 30, with the fill in the DEF that the routing trace
reads and in the GDS that drc and lvs read. The ECO's frozen check held it
to the routed, filled base on ``base_layers``, ports, pins, pin order,
outline, clock tree and the TopVia1 and TopMetal1 layers, with no cell
added, moved, resized or removed (65 nets rerouted). The sign-off figures
are release 1.2's to the last digit, since the sign-off extraction does not
count fill (run 28) and the wiring is the same: setup +0.910 ns, hold
+0.107 ns, shift +2.536 and +0.107 ns, workload 50.534 and 50.536 mW, drop
0.066%. The clock-gate bench passed on both routed netlists in its first
run inside ``make signoff``.

The fill in the figures
-----------------------

``make fill-effect`` timed every endpoint with the flow's parasitics of
each revision with and without its fill in OpenROAD's timer. The base
(the ECO is within 0.3 ps of it):

===== ====== ===== ======= ======== ======== ========= ============= ========
Mode  Corner Check Flow,   Flow,    Sign-off Largest   Sign-off      Sign-off
                   no fill fill              loss      moved         bound
===== ====== ===== ======= ======== ======== ========= ============= ========
func  slow   setup 0.7278  0.6984   0.9102   -0.2922   0.8808        0.6180
func  fast   hold  0.0165  0.0469   0.1070   -0.0004   0.1374        0.1066
shift slow   setup 2.3137  2.2365   2.5363   -0.2922   2.4591        2.2441
shift fast   hold  0.0166  0.0469   0.1070   -0.0004   0.1373        0.1066
===== ====== ===== ======= ======== ======== ========= ============= ========

Slacks are in ns. "Moved" applies the change of the worst slack to the
sign-off slack, and the bound applies the largest loss at any endpoint, so
every sign-off slack stays positive with the fill: the lowest bound is
+0.107 ns, on hold. The largest setup loss is on a lane's arc data input
that has about 3 ns of slack. The fill adds delay to data nets more than
to the clocks, which its keep-out holds, so the worst hold rises.

The fill's capacitance times the workload's activity at each net's driver
adds 0.179 mW, so the workload is 50.713 mW on the base and 50.716 mW on
the ECO, 0.36% over release 1.2's 50.53 mW. This leaves out the cells'
internal power under their heavier loads. ``make always-on`` reads the
views' SPEF, which includes the fill, and adds the fill's power to the
frames: 2.96 mW on both revisions (idle 2.918 and 2.919 mW, 137 of 8,009
flops clocked), against the 3.0 mW limit.

The stepping
------------

``make eco-layers`` compared the two filled GDS files. The cells are the
same in the same places. The Activ, GatPoly, Metal1 and TopMetal1 fill and
every front-end layer are the same. The masks change on Metal2 to Metal5
(wires and fill) and Via1 to Via4. A new Via1 adds 39 Metal1 shapes to the
top cell, all inside spare cells' pins, so the merged Metal1 mask does not
change. The ECO stage took out 472,453 fill shapes on Metal2 to Metal5 and
drew 472,396 after routing.

Not run here: the kit's extra rules, which runs 31 and 32 cover, and the
density rules, which run 30 covers.
