How the beam loop closed
========================

The beam loop updates the running best ``B``, the threshold ``T`` and each
lane's accumulator in one ``clk`` cycle, and the specification allows no
stage in it (section "The beam loop" of the specification). This record
gathers, from the runs that decided it, how the loop met 115 MHz in the
base revision, what the ECO's prune term did to it, and how the loop and
every other class of path met 130 MHz in release 1.4.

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

130 MHz (release 1.4)
---------------------

Release 1.4 closes the block at 130 MHz (``clk`` at 7.692 ns) with the RTL
and synthesized netlist of release 1.3. Run 33 timed release 1.3's layout at
7.692 ns, run 34 the layout closed against 7.692 ns (commit c55677c and
later, the working tree's build), run 35 recorded the same layout's four
sign-off configurations in a fresh clone, and run 36 signed it off at the
release bars at both grades (release 1.4, commit 51f0318). Slacks are in ns, setup at the
slow corner, from the sign-off command's timing facts of each endpoint
(``scripts/slack_classes.py``) and its paths (``scripts/signoff_path.tcl``
on its own layout, Liberty and parasitics).

How it closed
~~~~~~~~~~~~~

The layout stages time with the kit's own cell Liberty, which is slower
than the one the sign-off command reads. In that view release 1.3 missed
7.692 ns at 134 endpoints, with the beam loop at -0.209 ns, although the
sign-off command found only one (design review P1). We therefore closed
the layout against 7.692 ns in the stages' own view, with 0.1 ns of setup
margin, and left the RTL as it was:

- synthesis maps for 115 MHz as before, so the netlist is release 1.3's;
- placement, the clock tree stage's repair and the repair on global routes
  time against ``constraints/func_130.sdc``;
- the reset and crossing bounds are 7.5 ns at 130 MHz.

After the tree the stages' view read -2.087 ns (TNS -361.6 ns), and setup
repair brought it to +0.308 ns. After detailed routing it read +0.155 ns,
and +0.095 ns with the metal fill in the final stage. Hold repair kept
+0.100 ns at the fast corner after the tree and +0.150 ns on the global
routes.

Every class before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Base, sign-off, worst setup endpoint of each class (ECO in brackets where
it differs by more than 5 ps). The fill column adds each endpoint's own
loss with the metal fill in the flow's extraction (``make fill-effect`` on
run 35's layout, which run 36 signed off); the class's worst endpoint with
fill can differ from its worst without:

==================================== =========== =========== =========== ==============================================
Class                                Run 33      Run 34      With fill   Worst endpoint, run 34
==================================== =========== =========== =========== ==============================================
score stream into the pass gate      -0.093      +0.669      +0.634      ``u_sequencer.u_pass_gate.u_cell/GATE``
beam loop (``B``, ``T``, groups)     +0.108      +0.399      +0.340      ``u_beam.threshold[13]``
                                     (+0.100)    (+0.398)    (+0.339)
token memory reads                   +0.007      +0.421      +0.421      ``g_lane[4].u_lane.token_word[0]``
lane sums and candidates             +0.177      +0.790      +0.702      ``g_lane[0].u_lane.candidate[20]``
sequencer pass state                 +0.244      +0.808      +0.782      ``u_sequencer.total[25]``
arc memory reads                     +0.273      +0.649      +0.615      ``g_lane[1].u_lane.operand_offset_beam[24]``
confidence and detection             +0.281      +0.646      +0.582      ``u_detection_queue.count[3]``
history word                         +0.379      +0.586      +0.586      ``u_history.read_data[0]``
score intake and ports               +0.444      +0.925      +0.893      ``u_intake.beat_data[36]``
detection ports                      +0.619      +1.044      +1.020      ``det_data[24]``
other clock-gate enables             +0.693      +1.044      +0.991      ``u_dma.u_stage1_gate.u_cell/GATE``
DMA stages and ports                 +0.973      +0.986      +0.975      ``u_dma.stage1_data[33]``
ring and crossing                    +1.158      +1.401      +1.354      ``u_crossing.read_pointer[3]``
==================================== =========== =========== =========== ==============================================

The ECO's spares on the loop (the exempted lanes' prune terms) end at
``group_score`` and ``group_start``, whose worst is the loop's +0.398 ns.
Hold at the fast corner is +0.089 ns (an arc memory's data input, 0.107 ns
in release 1.3), and the beam loop's own registers keep +0.149 ns.

The pass gate
~~~~~~~~~~~~~

The enable of the sequencer's pass gate takes the first and last beat of a
frame through the handshake, so ``score_valid`` reaches it through eight
gates after its 3.5 ns budget. Two things changed (path of run 33 above,
run 34 below): hold repair put a smaller delay cell on the port, and setup
repair buffered the two weak gates at the end, whose slew had made the
gate's setup time 0.305 ns.

.. code-block:: text

        3.500    5.895 v input external delay
        0.622    6.526 v input8407/X (sg13g2_dlygate4sd3_1)
        ...
   0.520 0.438   7.959 ^ _26666_/Y (sg13g2_nor4_1)
   0.380 0.506   8.465 v _27479_/Y (sg13g2_nand3b_1)
                 8.467 v u_sequencer.u_pass_gate.u_cell/GATE (sg13g2_slgcp_1)
       -0.305    8.375   library setup time
                -0.093   slack (VIOLATED)

        3.500    5.878 v input external delay
        0.325    6.211 v input8875/X (sg13g2_dlygate4sd2_1)
        ...
   0.196 0.242   7.287 ^ _26666_/Y (sg13g2_nor4_1)
   0.129 0.133   7.606 v _27479_/Y (sg13g2_nand3b_1)
        0.177    7.783 v rebuffer16862/Y (two inverters)
                 7.785 v u_sequencer.u_pass_gate.u_cell/GATE (sg13g2_slgcp_1)
       -0.190    8.455   library setup time
                +0.669   slack (MET)

The token reads
~~~~~~~~~~~~~~~

Release 1.3's token memory was clocked only 0.10 ns ahead of its read
register in lane 3 (the plan's lead is about 0.4 ns), and its output went
through a load buffer with 0.245 ns of slew. In run 34 the memory leads
the register by 0.27 ns, the register sits at the memory's pin with no
buffer, and the data arrive 0.45 ns earlier:

.. code-block:: text

   run 33  B_CLK 2.011  B_DOUT[22] 8.958  buffer 0.275  D 9.239  setup 0.393  slack +0.007
   run 34  B_CLK 1.875  B_DOUT[22] 8.785  no buffer     D 8.786  setup 0.326  slack +0.563

The beam loop
~~~~~~~~~~~~~

The loop's comparison stays a ripple of 21 ``sg13g2_a221oi_1`` gates, 3.1
ns in both layouts, since the kit has no larger a221oi and the RTL is
unchanged. The gain is in the launch and the select. The worst path of run
34 starts at 2.069 ns (2.171 ns in run 33), loses 0.31 ns in the carry
register's buffer tree where run 33 lost 0.64 ns, and ends at 8.698 ns
against a capture at 1.855 ns:

.. code-block:: text

   u_beam.carry_score[1][1] CLK 2.069, Q 2.474
   rebuffer4191, rebuffer13635                  2.983
   _38533_ a21oi, 21 a221oi (_38534_ to _38554_) 6.292
   remap15864 or3, remap15883 nor2, _38584_ ... 8.698 u_beam.threshold[13]/D
   required 9.097, slack +0.399

In run 33 the same endpoint had +0.282 ns, and ``best_score[13]`` +0.108
ns, now +1.003 ns.

Cells
~~~~~

Synthesis is release 1.3's. Placed and routed, the base has 47,609 cells
(without the macros) against release 1.3's 47,069:

================ =========== ======== =======
Class            Release 1.3 Run 34   Change
================ =========== ======== =======
logic            17,454      17,907   +453
buffers          6,762       6,938    +176
antenna diodes   30          44       +14
inverters        8,247       8,228    -19
hold delays      1,531       1,490    -41
clock tree       1,748       1,705    -43
flops, gates,    11,297      11,297   0
ties, spares
================ =========== ======== =======

The logic and buffers are setup repair's: it resized, cloned and re-mapped
gates on the paths that missed 7.692 ns after the tree (190 of the 621
``a221oi_1`` of the netlist became other forms), and buffered long nets.
Hold delays and the tree lost a few cells with the new placement. The
spares keep their 412 cells, types and names, and their clusters sit 15 um
on average (43 um at most) from release 1.3's, as their sites follow the
placed logic.
