Clock gates on the routed netlists
==================================

The clock-gate testbench for gate netlists (``tb/gate_netlist_tb.sv``,
``make gate-netlist-check``) was first run on the routed netlists of release
1.2 (run 24's layouts) and on broken copies of the base, before it joined
``make signoff``. The bench takes the list of ``sg13g2_slgcp_1`` instances
from the netlist itself (``scripts/gate_list.py`` writes it as an include)
and matches it against the 18 rows of the gating table, so a gate that is
missing, renamed or extra fails. Every gate is then watched at its own
pins, GCLK against CLK, through three idle windows of 20,000 ``clk`` cycles
(after reset, after traffic, and after scan shift and a second reset), one
window for each port event with a 200-cycle quiet window after each, and
one shift window. The simulator ran the netlists with the kit's cell and
SRAM models and the specify blocks off, on 4 threads. In run 29 the same
target ran in ``make signoff`` on both filled netlists.

Runs
----

============== ============================================= ============================ ==== ======
Run            Netlist                                       Closing line                 Exit Time
============== ============================================= ============================ ==== ======
base           release 1.2 base, routed                      gatenet: every gate passed   0    11 s
ECO            release 1.2 ECO, routed                       gatenet: every gate passed   0    10 s
beam gate open copy of the base, beam gate's GATE tied to 1  gatenet: 4 passed, 22 failed 2    10 s
============== ============================================= ============================ ==== ======

Both good runs end with::

  gatenet: 26 passed, 0 failed
  gatenet: every gate passed
  gate-netlist-check: passed in 9 s      (base; 8 s for the ECO)

Lines from the base run (the ECO run prints the same counts)::

  gatenet: 18 clock gate cells in the netlist, 18 in the gating table
  gatenet: idle after reset, 20000 clk and 3478 ring_clk cycles, 0 gates opened, 18 shut
  gatenet: DMA beat, 6 clk and 1 ring_clk cycles, 2 gates opened, 16 shut: u_dma.u_stage1_gate.u_cell u_dma.u_stage2_gate.u_cell
  gatenet: ring traffic without a write to this node, 109 clk and 19 ring_clk cycles, 0 gates opened, 18 shut
  gatenet: BEAM write, 65 clk and 11 ring_clk cycles, 4 gates opened, 14 shut: u_sequencer.u_config_gate.u_cell u_sequencer.u_pass_gate.u_cell u_ring_node.u_clock_gate.u_cell u_crossing.u_entry_gate.u_cell
  gatenet: graph load, 758 clk and 132 ring_clk cycles, 10 gates opened, 8 shut: (five lanes, config, pass, history, ring node, FIFO entries)
  gatenet: frame with run clear, 146 clk and 26 ring_clk cycles, 1 gates opened, 17 shut: u_intake.u_clock_gate.u_cell
  gatenet: frame 1, 438 clk and 76 ring_clk cycles, 13 gates opened, 5 shut: (five lanes, beam, intake, pass, history, both confidence gates, both detection queue gates)
  gatenet: frame 1, 2 words on the detection stream, 1 of them detections
  gatenet: shift, 40 clk and 40 ring_clk cycles, 18 gates opened, 0 shut
  gatenet: idle after shift and reset, 20000 clk and 3478 ring_clk cycles, 0 gates opened, 18 shut

Failing run
-----------

The bad input is a copy of base.v in build/gate-netlist/inputs/ with the GATE
pin of \u_beam.u_clock_gate.u_cell tied to 1'b1 (one line changed). The beam
loop's gate then passes every clk edge, and the bench names it in every window
where it must stay shut. The shift and the decoded frames still pass, since
the gate must be open there anyway::

  gatenet: FAIL idle after reset: u_beam.u_clock_gate.u_cell passed 20000 edges, it must stay shut
  gatenet: idle after reset failed with 1 errors
  ...
  gatenet: 4 passed, 22 failed
  FATAL: tb/gate_netlist_tb.sv:537: gatenet: 22 checks failed
  gate-netlist-check: failed, see build/gate-netlist/base_beam_open/gate_netlist.log

Four more broken copies were run the same way, and each failed (make exit 2):

=========================================== ================================================ ================
Copy of the base                            First lines of the failure                       Result
=========================================== ================================================ ================
``u_history`` gate renamed                  ``u_history.u_clock_gate.u_cell`` of the gating  25 passed,
                                            table is not in the netlist, and the renamed     1 failed
                                            cell is a gate outside the table
``u_confidence.u_queue_gate`` deleted       that gate of the gating table is not in the      21 passed,
                                            netlist                                          5 failed
GATE nets of DMA stage 1 and the intake     DMA beat: ``u_intake.u_clock_gate.u_cell``       20 passed,
swapped                                     passed 1 edge, it must stay shut                 6 failed
SCE of the ring node gate tied to 0         shift: ``u_ring_node.u_clock_gate.u_cell``       25 passed,
                                            passed 0 of 40 edges                             1 failed
=========================================== ================================================ ================

The script also stops the target with a message on a netlist that holds no
sg13g2_slgcp_1, or holds one outside the top module, and the target stops on
a netlist file that does not exist.

Not checked
-----------

- The reset terms of the enables. The gates' behaviour while a reset is low is
  not judged, only that every gate is shut and known after each reset.
- An arc load to a single lane. Every graph write starts a token clear, which
  opens all five lane gates, so the lane term of the arc load cannot be told
  apart at the ports.
- The pass gate and the lanes on a frame that is discarded (run clear). The
  gating table names a frame's first and last beat without saying whether a
  discarded frame counts, so the bench leaves these gates free there. Both
  netlists kept them shut.
- The detection queue holding words. det_ready stays high, so the "words in
  the queue" term is only met for the cycle of each push.
- The ECO's end_exempt bit stays clear in the ECO run, and CTRL[2] is never
  written.
- Timing. The netlists run with zero delay and without the timing checks, so
  the clock-gating setup and hold are left to the sign-off timing.
