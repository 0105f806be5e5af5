Run 8: whole sign-off with the outline goal
===========================================

At RTL freeze the specification's limits gained the outline goal
(``die_area_um2`` at most 4,600,000). The layout was rebuilt from commit
1421a76 and its DEF was byte-identical to run 5's. ``signoff run
signoff/kws_decoder.toml --record -j 8`` then judged it with the new limits
file. The verdict was SIGNOFF PASS with 29 checks passed, the goals check
among them (3 of 3 items). It took 25 minutes. runs/signoff.csv was written
again with the same figures as run 5. The output is in run08-outline.txt.

========================= ============== ==============
Figure                    Run 8          Limit or goal
========================= ============== ==============
die area                  4,533,820 um2  at most 4,600,000
setup slack, worst mode   +0.776 ns      at least 0
hold slack, worst mode    +0.073 ns      at least 0
frame interval (bench)    292 cycles     at most 300
finish time (bench)       272 cycles     at most 280
power, workload           72.2 mW        reported
========================= ============== ==============

What the run left out is the same as in run 5. The kit's extra DRC rules
were off (run 9 ran them on this GDS), density was not checked (run 7), and
the rtl check rests 7 of 27,802 compare points on random cycles (see the
README's note on equivalence).
