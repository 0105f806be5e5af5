Run 18: release 1.1, every unit clock gated
===========================================

Commits bcd5d0e (RTL) to fb117fa, layouts built in the working build by
``make final``, ``make eco`` and ``make signoff SIGNOFF_FLAGS=--record``,
with ``make always-on`` after it. The reason for the RTL change is run 15's
idle power report (32.5 mW at one frame every 10 ms, 5,300 of 7,972 flops
clocked between passes).

What changed
------------

- RTL: twelve new gates behind the ``clock_gate`` wrapper (eighteen in
  all), listed with their enables in the specification's clocking section.
  The lanes' gates now also hold the memory pin registers. Every enable
  also opens its gate while the domain's reset is asserted: without that
  term the first bench run failed (``score_ready`` high two cycles after
  ``rst_n`` rose), because a reset that was low from time zero never gave
  ``clear_active`` a clock edge or a falling edge. The DMA data registers
  take a word only with its valid.
- Clock tree: the ``ring_clk`` gates are moved to their registers and get
  trees of their own; every free leaf keeps a pin spare for the ECO.
- ECO stage: a new register goes into a chain of the clock port ahead of its
  gate. The first ECO layout put CTRL[2] (now behind the ring node's gate)
  into clk chain 4, which the floorplan and scan check of ``make signoff``
  caught (``chain 4 mixes clocks ['clk', 'ring_clk']``); the sign-off
  command does not trace chains and the scan shift simulation, which runs
  both clocks at 20 MHz, passed it.
- Floorplan check: the routed beam region is held to the 65% ceiling, the
  plan's 55% to the placed layout (see below).

Idle power
----------

``make always-on``::

  always-on: kws_decoder
  idle flops: 7975 of which 131 clocked
  always-on: idle 2.585 mW (leakage 0.015 mW)
  always-on: workload 27994.7 nJ in 554.8 us, 26560.6 nJ above idle over 60 frames
  always-on: at most 442.7 nJ a frame, so 0.0443 mW at one frame every 10 ms
  always-on: estimated average 2.63 mW
  always-on: kws_decoder-eco
  idle flops: 7979 of which 133 clocked
  always-on: idle 2.597 mW (leakage 0.015 mW)
  always-on: estimated average 2.64 mW

Of the 2.585 mW, 2.243 mW is the free clock tree. An instance report of the
same idle run gives 1.36 mW to the 75 hand-placed tree cells (trunk, area
branches, delay buffers, and the memories' splitters and buffers, about
0.6 mW of it), 0.85 mW to the tree builder's 1,553 cells, and 0.03 mW to the
18 gates. The memories' branches are the next step if the figure must fall
further. The first attempt reached the target, so no second was needed.

Sign-off
--------

Both configurations gave SIGNOFF PASS (base 29 checks, ECO 30; the record
check is not applicable on a run with ``--record``). Figures, release 1.0's
(run 13) in brackets:

============================ ==================== ====================
Figure                       Base                 ECO
============================ ==================== ====================
setup, slow, func            +1.074 (+0.776)      +0.536 (+0.776)
hold, fast, both modes       +0.090 (+0.073)      +0.090 (+0.073)
setup, slow, shift           +2.431 (+2.295)      +2.431 (+2.295)
workload power               50.455 mW (72.203)   50.479 mW (72.2)
static drop                  0.106% (0.076%)      0.106%
placed cells                 46,643 (46,087)      46,740 (46,175)
synthesized cells            33,666 (33,728)      33,765
coverage, lines / branches   100% / 98.7% (100%)  100% / 98.7%
mutants, all / control       29 of 30, 15 of 20   29 of 30, 15 of 20
                             (30, 20)
ECO cells added or moved     n/a                  169 (149)
============================ ==================== ====================

- Setup grew by 0.30 ns in the base: the worst path is now the history word
  (``u_sequencer.seed`` plus ``total``) into the history memory's data
  register, where release 1.0's was a token read. We did not trace why the
  token read gained. The ECO's worst path runs from ``u_beam.group_score``
  through lane 4's group comparison and seven of the ECO's gates
  (``eco_cell_15`` to ``eco_cell_27``, at synthesis sizes, 2.3 ns) into
  ``u_beam.group_start``: +0.536 ns.
- Hold grew from +0.073 to +0.090 ns at the fast corner; the worst is a token
  memory data input of lane 2.
- The static drop rose from 0.076% to 0.106% with the tree's new cells and
  the new placement; the limit is 3%.
- The rtl check now rests one bit, ``u_confidence.second_bound_low[10]``, on
  random cycles (seven in release 1.0).

Project checks of ``make signoff``: scan shift through all eight chains of
both routed netlists with every gate open, the four-state reset check, the
port registers within 0.091 ns (slow) and 0.040 ns (fast) of the mean
``clk`` latency, the ECO check (16 macros, 260 frozen registers), and the
floorplan, scan and fill check on both.

Beam region fill
----------------

The floorplan check failed at first on the routed base: the beam region's
fill was 60.6% against the plan's 55% with a tolerance of five points (58.1%
in release 1.0). The placed fill is 55.8% in both releases. The growth is
at the tree and route stages: 157 and 168 hold buffers in the region, on the
lanes' candidate registers into the beam loop's carry registers (five gated
trees against the beam loop's own), and 98 setup repair buffers. Two tries
at balancing the six gates' trees with buffers ahead of the earlier gates
(``sg13g2_buf_4``, then ``sg13g2_buf_1``) did not converge: the gates'
means lay within 0.12 ns of each other, below one buffer's delay
(0.115 to 0.13 ns), each round overshot, and the routed fill came out at
61.1% and 60.7%. Both were taken out. The specification sizes the region
for 55% at placement and holds it to 65% afterwards, so the check now judges
the placed layout against the plan (in CI) and the routed one against the
ceiling. A routed DEF with the region shrunk by 8% fails it at 71.6%.

Mutants
-------

The draw changed with the RTL. Of the six survivors, five are on the new
enables and one on older logic:

===== ======================================================= ==========================================
No.   Mutant                                                  Outcome
===== ======================================================= ==========================================
26    ``!rst_n`` stuck at 1 in the confidence test enable     gate always open: ports unchanged; the
                                                              clock-gate bench fails (idle edges)
90    lane pin terms stuck at 1 in ``pins_busy``              the same, lane gates
91    ``!rst_n`` stuck at 1 in the lane enable                the same, lane gates
102   arc pin terms stuck at 0 in ``pins_busy``               no test can catch it: every arc load comes
                                                              with the token clear that its write starts,
                                                              which holds the lane gate open 512 cycles,
                                                              so the arc pins fall anyway
104   ``u_history.zero_due`` stuck at 1                       at the ports only after 512 frames; the
                                                              clock-gate bench fails (history gate open
                                                              in idle)
109   ``macro_write`` inverted in the history enable          gate open but for writes, which
                                                              ``macro_enable`` covers: ports unchanged;
                                                              the clock-gate bench fails
===== ======================================================= ==========================================

Each row's bench result is a run of ``make gate-check`` on a scratch copy of
the RTL with that one change. The sign-off bench cannot reach these, since a
gate left open changes no port; the sign-off bench's bars (85% and 70%) pass
at 96.7% and 75%.

The clock-gate bench
--------------------

``tb/gate_tb.sv`` (``make gate-check``, in CI) was written from the
specification's gating table. It passed on the RTL in under a second. It
failed on scratch copies of the RTL with the early reset copy's
``scan_mode`` bypass removed (every token write pin still high one edge
after ``rst_n`` fell in scan mode), with the DMA stage 1 gate's enable tied
low (ten beats out as unknowns), and with a token read pin held high
between passes (33 of 38 memory pins never high, both idle windows).
