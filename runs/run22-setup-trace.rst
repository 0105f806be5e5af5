Run 22: where release 1.1's setup gain comes from
=================================================

The base revision's setup slack at the slow corner in functional mode rose
from +0.776 ns in release 1.0 (run 13) to +1.074 ns in release 1.1 (run 18).
Run 18 left the token read's part of it untraced. We rebuilt both releases in
clones of f677bbd and fb117fa with ``make route`` and ``make final``, one after
the other, and ran ``signoff run signoff/kws_decoder.toml --only slack`` on
each. It gave +0.77581 and +1.0743 ns, the figures of runs 13 and 18, on
46,087 and 46,643 placed cells as recorded there.

The path figures below come from OpenROAD sessions that read what the slack
check reads (its exported layout, its own slow-corner SPEF and Liberty set,
and ``constraints/func.sdc``, with propagated clocks and on-chip variation).
They give the same worst slacks. The route stage's figures come from a session
on the routed database with the stage's own SPEF, read as the route stage
reads them.

Cause
-----

The gain is one read-data bit of one memory, not the clock gates. Release
1.0's worst path is lane 1's token memory read into
``g_lane[1].u_lane.token_word[27]``. Its register was placed about 860 um from
the memory's ``B_DOUT[27]`` pin, and the net was driven by ``max_cap12546``, a
``sg13g2_buf_1`` beside the memory, into 116 fF. That buffer was a
``sg13g2_buf_2`` after the tree and after the global route. The setup repair
on the global routes found no violation, but it still resized 569 cells for
slack and area (495 of them down), and this buffer went down to
``sg13g2_buf_1`` on a path that met the 0.05 ns repair margin by far. We
repeated the route stage on release 1.0's tree database with a check of the
buffer after each repair command. Only the setup repair changed it.

In release 1.1 the same buffer (``max_cap12229``, in the same place) stays a
``sg13g2_buf_2`` through every stage, and placement put the register 138 um
nearer the memory (x from 2071.7 to 2209.4 um), so the net carries 98 fF. The
buffer's delay falls from 0.600 to 0.324 ns and the slew at D from 0.736 to
0.320 ns, which takes 0.104 ns off the register's setup time.

The clock works against the path. The new tree is about 0.2 ns longer (mean
register latency 2.014 to 2.203 ns in the route stage's clock report, memories
1.576 to 1.811 ns), and the memories moved later than the registers. On this
path the launch at ``B_CLK`` is 0.250 ns later and the capture 0.166 ns later,
and the pessimism removal is 0.021 ns larger. The token reads as a whole did
not gain, as their median slack fell from +1.438 to +1.384 ns. Only the tail
went, as release 1.0 had two token reads below +1.0 ns (lane 1 bit 27 and lane
2 bit 14, whose register also sat far from its memory) and release 1.1 has
none below +1.1 ns.

Paths
-----

Figures in ns of the slack check's timing. Latencies are the clock arrival at
the start and end pins, less the period at capture.

==================================== ================================ ================================
Figure                               Release 1.0 (f677bbd)            Release 1.1 (fb117fa)
==================================== ================================ ================================
**token read, lane 1, bit 27**
slack                                +0.776                           +1.108
arrival, required                    9.230, 10.006                    9.189, 10.297
launch latency (``B_CLK``)           1.684                            1.934
capture latency                      2.028                            2.194
memory clock to ``B_DOUT``           6.905                            6.906
read-data buffer                     ``buf_1``, 0.600, 116 fF         ``buf_2``, 0.324, 98 fF
wire to D, slew at D                 0.040, 0.736                     0.025, 0.320
setup time, pessimism removal        0.521, 0.064                     0.417, 0.085
**history word**
start and end                        ``seed[1]``, ``macro_din[28]``   ``seed[0]``, ``macro_din[27]``
slack                                +1.119                           +1.074
arrival, required                    8.978, 10.097                    9.147, 10.222
launch, capture latency              2.174, 2.034                     2.370, 2.207
data delay, stages                   6.804, 44                        6.777, 40
slew at D                            0.339                            0.461
setup time, pessimism removal        0.417, 0.045                     0.467, 0.046
==================================== ================================ ================================

The token read's +0.332 ns adds up as +0.291 from the buffer and wire, +0.104
from the setup time, -0.250 from the later launch, +0.166 from the later
capture and +0.021 from pessimism removal.

The history word (``u_sequencer.seed`` plus ``total`` into the history
memory's data register) is release 1.1's worst path, and it lost 0.045 ns.
Both of its ends are now behind new gates (``u_sequencer.u_pass_gate`` at the
launch and ``u_history.u_clock_gate`` at the capture), which made the launch
0.196 ns later and the capture 0.173 ns later. A slower slew at D added
0.050 ns of setup time, against 0.027 ns less data delay.

We swapped the one buffer in each release's timing session, leaving the
extracted wires as they were:

=============================================== =========== =================
Layout                                          Token read  Worst of release
=============================================== =========== =================
release 1.0 as built (``buf_1``)                +0.776      +0.776
release 1.0 with ``max_cap12546`` as ``buf_2``  +1.101      about +0.95
release 1.1 with ``max_cap12229`` as ``buf_1``  +0.822      +0.822
release 1.1 as built (``buf_2``)                +1.108      +1.074
=============================================== =========== =================

With the same buffer in both releases, the register's move and the tree's
changes are together worth +0.007 ns (``buf_2``) and +0.046 ns (``buf_1``).

What the layout stages see
--------------------------

The slack check times the cells with the flow platform's Liberty (revision
0.1.3), while the layout stages read the kit's (revision 0.1.4). On the
history word's 40 to 44 stages the kit's Liberty gives about 0.3 ns more
delay, so in the layout stages' own timing the history word is the worst
path in both releases and the base lost setup. The route stage's report
(``route/route.txt``) reads::

  detailed route   setup   0.687 ns  TNS     0.000 ns  ...    (release 1.0)
  detailed route   setup   0.632 ns  TNS     0.000 ns  ...    (release 1.1)

=============================================== ====================== ======================
Timing                                          Release 1.0            Release 1.1
=============================================== ====================== ======================
slack check (platform Liberty, its extraction)  +0.776 token read      +1.074 history word
the same with the kit's cell Liberty            +0.746 token read      +0.730 history word
route stage (kit's Liberty, stage's SPEF)       +0.687 history word    +0.632 history word
=============================================== ====================== ======================

The 0.30 ns of run 18 is therefore no margin that the layout stages hold. It
is the token read's repaired tail, seen through a Liberty under which the next
path, the history word, is 0.3 ns faster than under the kit's. We
changed nothing, since every figure meets the clock.

Not checked
-----------

- The ECO revision (+0.536 ns in release 1.1, a different path) was not
  traced.
- The buffer swaps keep the slack check's SPEF as extracted, so the new
  cell's input capacitance is the only load change.
- We did not look into why the sizing pass kept ``sg13g2_buf_2`` in release
  1.1.
- The remaining 0.1 ns between the route stage and the slack check with the
  same Liberty was not split further.
- Hold and the fast corner were not looked at.

The sessions ran from scripts outside the repository and are not committed.
