Run 5: first whole sign-off run
===============================

The layout built by ``make final views`` at commit 81fea78 went through
``signoff run signoff/kws_decoder.toml --record -j 8`` in both modes and at
the slow, typical and fast corners. The verdict was SIGNOFF PASS: 29 checks
passed, and frozen, rebuilt, levels, faults and record had nothing to judge
(the record file, runs/signoff.csv, was written by this run). The run took
26 minutes on eight threads. The output is excerpted in run05-signoff.txt.

The kit's extra DRC rules were left out, as the release bar does above
10,000 cells, and the density rules were not run. On the layout of the run
before (the same flow before the name fixes) the main rules had found no
marker and the two extra rule sets that finished had found none either; the
other four were stopped after 32 minutes.

Timing
------

=============== ========= ========= =========
Mode, corner    Setup     Hold      Period
=============== ========= ========= =========
func, slow      +0.776    +0.222    8.695
func, typical   +2.553    +0.133    8.695
func, fast      +3.071    +0.073    8.695
shift, slow     +2.295    +0.222    50.0
shift, typical  +4.587    +0.133    50.0
shift, fast     +5.860    +0.073    50.0
=============== ========= ========= =========

The mean ``clk`` latency is 2.079 ns at the slow corner, with 0.249 ns of
skew and the port registers within 0.127 ns of the mean. Fourteen exceptions
cover 2,758 endpoints, none bounded above 8 ns.

Layout and power
----------------

================================ ======================
Figure                           Value
================================ ======================
cells placed                     46,087 (16 macros)
die                              2,998.6 x 1,512.0 um
core                             2,978.4 x 1,489.3 um
cell and macro area over core    52.9%
wire                             3.97 m, 371,926 vias
router violations, DRC markers   0, 0
power on the workload run        72.2 mW
static drop                      0.076% (0.91 mV)
================================ ======================

The workload run keeps the decoder busy in every frame, so the power figure
is the busy power, not the always-on average at one frame every 10 ms. Clock
and sequential power make up 52 mW of it and the macros 16.8 mW. Leakage at
the typical corner is 14 uW.

Function
--------

The bench's eleven runs pass on the RTL and, from three random starts and
from all ones, on the synthesized and the routed netlists. They cover 100% of
lines and branches, and catch 30 of 30 drawn mutants and 20 of 20 in control
logic. The longest interval between frame starts is 292 cycles (limit 300)
and the longest finish 272 cycles (limit 280). The rtl check proved 27,795 of
27,802 compare points; seven bits of ``u_confidence.second_bound_low`` rest on
20,000 random cycles.

Not checked by the command and run by the project: ``make scan-sim`` on the
routed netlist (all eight chains pass) and ``make xcheck`` on the RTL and the
routed netlist.
