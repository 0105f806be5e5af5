Run 23: beam region hold buffers, the beam loop's clock leads the lanes'
========================================================================

In release 1.1 the routed fill of the beam region rose to 60.6% (58.1% in
release 1.0). Most of the growth is hold buffers that the clock tree and route
stages put between the lanes and the beam loop. We rebuilt 70df4e2 in a clone
with ``make final`` (4 threads) and got run 18's layout again: the same
figures in ``cts.txt`` and ``route.txt``, and sign-off slack of +1.074 ns setup
and +0.090 ns hold. Every layout below was built the same way, with only
``flow/cts.tcl`` changed.

A hold buffer is an instance whose name starts with ``hold`` (the name the
repair gives them). It is counted in the region when its centre lies inside
``region_box beam_loop``. Counts after the route stage include those of the
clock tree stage.

Cause
-----

The hold paths run from the lanes into the beam loop. Before the repair, 138
endpoints in ``u_beam`` missed the 0.1 ns margin at the fast corner. All but
three were launched by the lanes' candidate registers (``candidate``,
``candidate_beam``, ``candidate_start`` and the like), and 130 were D pins of
the ``carry_*`` registers. The other direction had 15 such endpoints, and every
one was a scan hop (SCD pin) from the beam loop into a lane. At the slow
corner only one endpoint missed.

These are direct hops with no logic between the registers (0.13 ns from clock
to Q, against a hold time of 0.094 ns and 0.05 ns of uncertainty). The
candidate registers sit within 100 um of the beam region (242 of 284).
However, they are clocked by their lanes' gates, which stand at the middle of
each lane, 150 to 850 um away. The launch and capture clocks therefore part
at ``clock_trunk_2``, the centre buffer. There is only 0.033 ns of
reconvergence credit at that point. Below it, on the worst path at the fast
corner, the lane's clock runs on its own for 0.70 ns and the beam loop's for
0.87 ns.

On average the two trees were balanced. Midway between early and late
arrival, the beam loop's registers were 0.027 ns earlier than the lane
registers that launch into them. The 5% derates on those separate paths made
the late capture 0.160 ns later than the early launch (mean of the 138
endpoints), which left a slack of +0.008 to +0.100 ns. That is under the
repair's margin of 0.1 ns at the clock tree stage and 0.15 ns at the route
stage.

The area balance made this worse. It brings every area to the latest one
(``se``, 2.444 ns at slow). The beam tap lies next to the centre buffer, so
the beam branch got two ``sg13g2_buf_4`` delay cells on top of its four
stages. Those 0.28 ns at slow (0.11 ns at fast) made the beam loop exactly as
late as the lanes, which short hops cannot afford.

Fix
---

In the area balance, the beam loop's target is now the mean latency of the
lanes' gated registers minus a lead, ``beam_lead`` = 0.25 ns at the slow
corner. Every other area keeps its target. In this layout the beam branch
gets no delay cell and leads the lanes by 0.277 ns at slow. The route
stage's clock report puts the beam registers at 0.821 ns at fast, against a
mean of 0.923 ns.

The gap is clamped at zero. A target below an area's mean gave a count of
-1 and a false step of 0.02 ns. In our first build with the lead, that step
put both delay cells back in the next round. ``cts.txt`` now reports the
lead.

Results
-------

============================================ ============ ============ ============
Figure                                       Base         Attempt 1    Fix
============================================ ============ ============ ============
beam lead over the lanes, slow (ns)          0.00         0.126        0.277
beam delay cells                             2            1            0
hold buffers in region, tree stage           127          8            0
hold buffers in region, after route          299          201          47
hold buffers on beam paths, after route      334          239          88
hold buffers, all, tree stage                1,510        1,422        1,418
hold buffers, all, after route               2,631        2,521        2,314
beam region fill, routed                     0.606        0.589        0.573
cells after route                            46,643       46,444       46,535
setup, route stage (ns)                      +0.632       +0.792       +0.628
hold slow / fast, route stage (ns)           +0.154 /     +0.148 /     +0.147 /
                                             +0.034       +0.054       +0.032
port registers from mean, slow / fast (ns)   0.091 /      0.118 /      0.123 /
                                             0.040        0.039        0.044
sign-off setup / hold (ns)                   +1.074 /     not run      +0.840 /
                                             +0.090                    +0.069
============================================ ============ ============ ============

The base is 70df4e2. Attempt 1 used ``beam_lead`` = 0.12 ns, which leaves one
delay cell. It cleared the tree stage, but the route stage's margin of
0.15 ns still added 193 buffers in the region. The fix is ``beam_lead`` =
0.25 ns. Sign-off figures come from ``signoff run --only slack,electrical``
on each final layout. Both passed.

The remaining 47 buffers in the region are on lane 4 (the earliest lane)
into the beam loop (32) and on paths inside the beam loop (15, 14 in the
base).

Costs
-----

- Before the repair, 26 endpoints from the beam loop into the lanes now miss
  0.1 ns at the fast corner (15 before). Seventeen are scan hops and nine
  come from ``group_score``. Their buffers stand at the lane end, outside
  the region.
- The spread of the port registers grew to 0.123 ns at slow (limit 0.3 ns),
  because the beam loop's 563 registers pull the mean down.
- Sign-off setup fell to +0.840 ns on lane 3's token memory output into
  ``token_word[21]``, which does not pass through the beam loop. Its clock
  paths match the base's within 10 ps. The difference is the max-cap buffer
  on the memory output, which stayed at ``sg13g2_buf_1`` (``sg13g2_buf_4`` in
  the base). Hold at +0.069 ns is a lane 1 arc memory input, also outside
  the beam loop.

Not done
--------

Cloning each lane's gate beside the beam region, on the beam branch, would
give the candidate hops a common path down to the beam tap. It changes the
netlist, so we did not try it. Run 18 gives 157 buffers at the tree stage,
and our count is 127 in the region (155 on beam paths anywhere). We did not
find how its count or its 98 setup repair buffers were taken. We did not run
the full ``make signoff``, the ECO layout, ``make always-on`` or the DRC
deck on the fix.

In release 1.2
--------------

The fix went into release 1.2 unchanged (commit 697a7f0), where the base also
carries its spare cells and the tree builder has inverter leaves (run 24).
Counted the same way on run 24's layout:

============================================ ============ ============
Figure                                       Release 1.1  Release 1.2
============================================ ============ ============
beam lead over the lanes, slow (ns)          0.00         0.244
hold buffers in region, tree stage           127          0
hold buffers in region, after route          299          26
hold buffers, all, tree stage                1,510        1,561
hold buffers, all, after route               2,631        2,572
beam region fill, routed                     0.606        0.585
sign-off hold, fast corner (ns)              +0.090       +0.107
============================================ ============ ============

The routed fill of release 1.2 counts the 110 spare cells inside the region.
