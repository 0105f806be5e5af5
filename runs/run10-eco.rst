Runs 10 and 11: the ECO revision
================================

The ECO is a stage on the routed base of run 8 (``make eco``): the patched
RTL is synthesized with the base script, ``scripts/eco_cones.py`` finds the
gates to add, and ``flow/eco.tcl`` places and routes them with the base
locked. The base's DEF stayed byte-identical to run 5's through both runs.

How the prune term was patched
------------------------------

The patch search compared the two netlists over 4,096 random patterns and
then settled every endpoint that the four new registers can reach by proof
with an SMT solver (165 endpoints, of which random patterns had shown only
133 to change: bit 2 of the 32 FIFO entries and the ring node's read word
change only in rare states). In each keyword lane the synthesized survive
term of the patched RTL carried the ECO-off function of one base net, so the
new gate went in front of that net and the base's own compare-select gates
behind it were kept. The ring node's read and image paths took CTRL[2]
through gates copied from the new netlist, since synthesis folds the OR into
the view multiplexers.

========================================= ================ ================
Figure                                    Run 10           Run 11
========================================= ================ ================
Commit                                    574d9ac          see runs.rst
Cells added (registers, fanout buffers)   139 (4, 0)       148 (4, 9)
Cells moved or resized                    0, 0             0, 0
Base gates removed as dead                62               61
Fill cells removed, added                 233, 158         248, 165
Nets whose wires were routed again        260              260
Largest distance from a guide point       28 um            32 um
========================================= ================ ================

The new registers joined these leaves: ``exempt_pass`` a leaf of the beam
loop's gated clock, the synchronizer's two stages one ``clk`` leaf with room
for both, ``control[2]`` a ``ring_clk`` leaf; the largest leaf fanout is 8.
The synchronizer pair went into clk chain 5 and ``exempt_pass`` into chain 0,
so the clk chains hold 1,081 or 1,082 registers; ``control[2]`` went into
ring chain 7.

Run 10
------

``signoff run signoff/kws_decoder-eco.toml -j 8`` failed four checks (output
in run10-eco.txt):

- equiv and rtl: the four new registers' next states and resets differed.
  The search had held ``scan_mode`` low along with ``scan_en``, so it mapped
  the new registers' reset to the core reset ahead of its test bypass. The
  checks hold only ``scan_en``. The search now leaves ``scan_mode`` free.
- electrical: nine pins over the fanout limit of eight, where new gates were
  hung on loaded base nets, and two new gates on ``ring_in_data[2]`` and
  ``ring_in_valid`` with no buffer. The search now takes a port's own buffer
  and the least loaded copy of a net, and the stage buffers any touched net
  over eight loads.
- record: no row for the ECO configuration yet.

Timing of the ECO stage's own extraction was the base's: setup +0.686 ns and
hold +0.031 ns at the fast corner in both runs, as on the base. Paths through
the new cells had 7.0 ns of setup slack and 0.21 ns of hold slack at the
fast corner, so the exemption term is not on the critical loop (B and T).

Run 11
------

The same configuration with ``--record`` on the rebuilt ECO (commit 6b3717b).
Equiv, rtl, frozen, slack, crossings, routing, antenna, ir, power, gatesim,
coverage and mutants passed, and fanout passed. One electrical item failed:
``ring_in_data[2]`` still meets two new gates of the ring node's read and
image paths with no buffer, as the search found no proved copy of that port
behind its input buffer. The run was stopped before LVS, DRC, goals and
record had finished, when the work session ended, so the ECO revision is
not signed off. The failure stands in signoff/pending. The lines that the run
printed are in run11-eco.txt.
