How the beam loop closed
========================

The beam loop updates the running best ``B``, the threshold ``T`` and each
lane's accumulator in one ``clk`` cycle, and the specification allows no
stage in it (section "The beam loop" of the specification). This record
gathers, from the runs that decided it, how the loop met 115 MHz in the
base revision and what the ECO's prune term did to it.

Base revision: restructuring
----------------------------

The loop was restructured in the RTL before its first synthesis, so no
unrestructured loop was ever built or timed here, and there is no path of
one to compare against. The structure that the specification fixes:

- ``T`` is a register updated by the same select as ``B``, from the
  ``cb = clamp(x - beam)`` that the sum stage has already made, so no
  subtractor sits in the loop.
- The six-way maximum of ``B`` and the five candidates is fifteen
  comparisons side by side and a one-hot select, not a chain of two-way
  maxima.
- Each accumulator's comparison with its candidate runs beside the prune
  comparison, so the loop only selects; the same-destination flag is made a
  stage early.

What is left in the loop is one 23-bit comparison and a select. At the
first synthesis (run 1, commit d1acdae, ideal clocks and fan-out wires,
before repair) the longest paths were not in the loop but in the confidence
unit's threshold product (-1.14 ns) and a lane's sum stage (-0.81 ns); the
placed runs that followed met both.

Base revision: placement
------------------------

Run 3 (commit 0926d76, placed, ideal clocks) showed the beam loop as the
worst group at +0.312 ns, with this path::

    u_beam.carry_score[3][1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   0.479
    _33057_/Y .. _33077_/Y (21 x sg13g2_a221oi_1)           4.317
    rebuffer11777/X (sg13g2_buf_1)                          6.886
    u_beam.threshold[6]$_DFFE_PP_/D                         7.730
    data required time                                      8.042

The comparison is mapped as a ripple of ``a221oi`` gates, each about 0.2 ns,
so the loop's delay is mostly logic, not wire. What placement had to do was
keep wire off it: the five carry registers, the five accumulators, ``B`` and
``T`` and their logic sit in one region at the die centre (307 by 310 um,
55.7% full in run 3). Run 4 then found the global route over capacity in
the middle of that region, where the placer had packed the compare and
select rows; two free sites on each side of every beam-loop logic cell took
it to none, without moving the loop's registers apart (run 4's record has
the trials).

The routed base (run 5's layout, rebuilt byte for byte in runs 8 and 13)
meets the loop with margin. ``make eco-paths`` on it, with the views' SPEF of
each corner:

=============== ========= ========= ============================================
Endpoints       Setup     Hold      Worst setup path
=============== ========= ========= ============================================
``B``           +0.927    +0.280    ``carry_score[0][1]`` to ``best_score[17]``
``T``           +0.838    +0.215    ``carry_score[1][2]`` to ``threshold[10]``
accumulators    +1.503    +0.204    ``group_score[4][1]`` to ``group_score[4][17]``
=============== ========= ========= ============================================

The ``T`` path is the same shape as in run 3: 21 ripple gates from 3.08 to
6.63 ns, then five gates of select to 9.23 ns. The block's worst path at
sign-off is not in the loop but a token macro read (+0.776 ns), so after
placement the loop no longer decided anything.

ECO revision: the prune term
----------------------------

The end-detection exemption changes only the prune term: a candidate whose
destination is final survives when the bit is set. The patch search put the
new gates in front of each keyword lane's survive net, so the comparison
and the select behind it are the base's gates, in the base's places (run
12's record has the table of paths before and after). ``B`` and ``T`` moved
by at most 13 ps; lane 3's accumulators lost 0.52 ns to four small new gates
and ended at +0.984 ns, above the block's worst path. The ECO's sign-off
timing (run 12) equals the base's: setup +0.776 ns, hold +0.073 ns.
