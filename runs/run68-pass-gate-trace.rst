Run 68: where the compact pass gate's 0.39 ns at 130 MHz went
=============================================================

The compact derivative's worst class at 130 MHz is the ``score_valid``
input into the enable of the sequencer's pass gate
(``u_sequencer.u_pass_gate.u_cell/GATE``). Release 1.5 (run 65) has
+0.352 ns there; run 44's layout had +0.743 ns. Runs 51 and 52 changed the
tree's leaf cell between them (``sg13g2_inv_16`` to ``sg13g2_inv_8``); the
RTL, netlist, floorplan and constraints are the same.

What was run
------------

- ``scripts/signoff_path.tcl`` in OpenROAD on the sign-off command's own
  exported layout, slow-corner SPEF, Liberty set and effective SDC of the
  130 MHz base configuration, once on run 47's sign-off folder (its
  layout equals run 44's by the DEFs' SHA-256) and once on run 65's. It
  gives +0.743 and +0.352 ns, and run 65's equals the sign-off report.
- The same layouts' fast-corner hold from ``score_valid``, in the same
  way.
- ``scripts/input_hold_trace.tcl`` in the place-and-route tool on the
  tree stage's database of each layout (after the stage's repair), with
  the flow's own corners, modes and placement parasitics: the input's
  worst hold paths and the pass-gate path, as built and with the input
  buffer ``input8989`` as ``sg13g2_buf_1``.

Sign-off path, 130 MHz, slow corner (ns)
----------------------------------------

.. csv-table::
   :header: "Part of the path", "Run 44", "Release 1.5", "Slack change"

   "Port registers' clock, from which the 3.5 ns budget counts (``-reference_pin``)", 2.320, 2.067, +0.253
   "Port wire", 0.014, 0.008, +0.006
   "Input buffer ``input8989``", "0.104 (``buf_1``) and 0.101 (``hold19259``, ``buf_1``)", "0.621 (``dlygate4sd3_1``)", -0.416
   "Rest of the path (and2 to the gate)", 1.597, 1.512, +0.085
   "Pass gate's clock (the beam loop's tap)", 1.088, 0.831, -0.257
   "Gate's setup time (rising data in run 44, falling in 1.5)", 0.141, 0.203, -0.062
   "Slack", +0.743, +0.352, -0.391

The two clock rows nearly cancel. With the lighter leaves the lanes' mean
latency at the tree stage fell from 2.364 to 2.149 ns (the stage's area
balance lines, slow corner), so the balance gave the beam loop's trunk no
delay cells (run 44's had three ``sg13g2_buf_4``, 0.37 ns), and the port
registers' reference moved earlier by about as much. The loss is the input
buffer, which became a delay cell.

Why the buffer became a delay cell
----------------------------------

``score_valid`` also feeds the score intake's registers, whose gated
branch is clocked after the port registers. Its hold budget counts from the
same reference pin with a minimum input delay of 0, so these short paths
bind hold at the fast corner. The tree stage repairs hold at both corners
to a margin of 0.1 ns, on placement parasitics:

.. csv-table::
   :header: "Tree stage, fast corner (ns)", "Run 44", "Release 1.5"

   "Reference register's clock", 0.921, 0.836
   "Intake register's clock (``u_intake.beat_data[15]``)", 1.115, 1.087
   "Lag of the intake behind the reference", 0.194, 0.251
   "Hold into ``beat_data[15]``, ``input8989`` as ``sg13g2_buf_1``", +0.120, +0.025
   "Repair's cell on the input", "``hold19259`` (``sg13g2_buf_1``) after it", "``input8989`` made ``sg13g2_dlygate4sd2_1``"
   "Hold as built", +0.120, +0.113
   "Pass gate setup at 130 MHz, slow corner, as built", +0.548, +0.317
   "The same, ``input8989`` as ``sg13g2_buf_1``", +0.548, +0.544

With the lighter leaves the reference moved 0.085 ns earlier while the
intake's branch stayed, so the input's hold into the intake fell below
the margin (+0.025 ns). The repair took the one cell common to all those
paths, the input buffer, and made it a delay cell; the route stage's repair
then resized it to ``sg13g2_dlygate4sd3_1``. That cell is also on the pass
gate's setup path, which lost 0.23 ns at the tree stage and 0.42 ns at
sign-off. At sign-off the intake's hold from ``score_valid`` is +0.380 ns
at the fast corner (``u_intake.store``), so the margin that the repair
kept was the stage's estimate, not a sign-off miss.

What follows
------------

Release 1.5 meets 130 MHz with +0.352 ns (+0.340 ns with the fill) and is
not changed. A later release that wants the margin back can hold the
intake's inputs at their own registers' D pins (per-endpoint hold
buffers) rather than at the shared input buffer, or clock the intake's
branch with the port registers; either changes the layout, so it needs the
derivative's whole sign-off again. This is not tried here.
