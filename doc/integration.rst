Integration notes
=================

``kws_decoder`` is hardened flat as one block of 2,997.60 by 1,512.00 um
(core 2,977.44 by 1,489.32 um) and is delivered as GDS, an abstract LEF, a
netlist, Liberty and SPEF for each corner, and SDC. These notes give what the
chip needs to place it, connect it and time it. Every figure is from the
release 1.2 layout of run 24 unless another source is named; release 1.1's
were from run 18 and release 1.0's from run 5 (commit 81fea78). Release 1.2
kept the outline, the pins and the supply straps of release 1.1.

Coordinates are in um from the south-west corner of the block in its
delivered orientation (R0).

Speed grades
------------

One layout serves two speed grades, and so does its metal-only ECO. The
chip picks the grade by its ``clk`` period and takes the matching
constraints. Nothing else differs: the GDS, LEF, netlist, Liberty and SPEF
views, the pins, the supply feeds, the port budgets, the reset rules and
the clock arrival are the same at both grades.

========= ========== ==================================== ================================
Grade     ``clk``    Block constraints                    View
========= ========== ==================================== ================================
115 MHz   8.695 ns   ``constraints/func.sdc``             ``kws_decoder_func.sdc``
130 MHz   7.692 ns   ``constraints/func_130.sdc``         ``kws_decoder_func_130.sdc``
========= ========== ==================================== ================================

The two grade files set the period and the bounds on the reset and crossing
paths (8.0 ns at 115 MHz, 7.5 ns at 130 MHz, each below one period), and
read the same body, ``constraints/func_common.sdc``. Scan shift is
``constraints/shift.sdc`` at both grades (20 MHz on both clocks). At 130 MHz
the score stream's 3.5 ns budget leaves 4.19 ns inside the block and the
DMA bus's 4.8 ns leaves 2.89 ns. The always-on power and the workload power
differ between the grades (Always-on power).

Pins
----

Signal pins lie on the die edge, 0.20 by 0.72 um on Metal2 on the north and
south edges and 0.72 by 0.20 um on Metal3 on the west and east edges. They are
placed four tracks apart, which is 1.92 um on Metal2 and 1.68 um on Metal3.
The span is the centre of the first and the last pin along the edge (x on the
north and south edges, y on the west and east ones), bit 0 first.

================================== ====== ====== ===================== ==============
Pins                               Side   Layer  Span (um)             Clock
================================== ====== ====== ===================== ==============
``score_last``, ``score_ready``,   north  Metal2 1,135.68 to 1,139.52  clk
``score_valid``
``score_data[30:0]``               north  Metal2 1,141.44 to 1,199.04  clk
``score_data[63:31]``              north  Metal2 1,799.52 to 1,860.96  clk
``dma_in_valid``                   west   Metal3 646.80                clk
``dma_in_data[127:0]``             west   Metal3 648.48 to 861.84      clk
``dma_out_valid``                  east   Metal3 646.80                clk
``dma_out_data[127:0]``            east   Metal3 648.48 to 861.84      clk
``scan_out[7:0]``                  south  Metal2 1,404.96 to 1,391.52  see Test
``scan_in[7:0]``                   south  Metal2 1,420.32 to 1,406.88  see Test
``scan_mode``, ``scan_en``         south  Metal2 1,422.24, 1,424.16
``ring_out_data[15:0]``            south  Metal2 1,454.88 to 1,426.08  ring_clk
``ring_out_valid``                 south  Metal2 1,456.80              ring_clk
``ring_in_data[15:0]``             south  Metal2 1,487.52 to 1,458.72  ring_clk
``ring_in_valid``                  south  Metal2 1,489.44              ring_clk
``rst_n``, ``ring_rst_n``          south  Metal2 1,491.36, 1,493.28    async
``ring_clk``                       south  Metal2 1,495.20
``clk``                            south  Metal2 1,499.04
``dma_rst_n``                      south  Metal2 1,502.88              async
``det_ready``, ``det_valid``       south  Metal2 1,504.80, 1,506.72    clk
``det_data[31:0]``                 south  Metal2 1,508.64 to 1,568.16  clk
================================== ====== ====== ===================== ==============

The score pins stand in the two gaps beside lane 4's score memory, so there
is nothing between 1,199.04 and 1,799.52 um on the north edge. The DMA bus
passes through the block's own two register stages, so the chip connects it
at the west and east pins and does not route it over the block.

The abstract LEF obstructs Metal1 to TopMetal1 over the whole outline, and
TopMetal2 is left to the chip. Chip signals must not cross the block below
TopMetal2.

Supply
------

The block's supply pins are its TopMetal1 straps, running north-south over
the full core height. Inside, they feed Metal5 straps (east-west, 30.24 um
pitch) and the Metal1 rails. The block has no ring.

====== ========= ====== ======= ===================== ========= ===================
Net    Layer     Straps Width   x of first and last   Pitch     y span
====== ========= ====== ======= ===================== ========= ===================
VDD    TopMetal1 40     4.0 um  28.98 to 2,977.38     75.6 um   11.12 to 1,500.88
VSS    TopMetal1 39     4.0 um  66.78 to 2,939.58     75.6 um   11.12 to 1,500.88
====== ========= ====== ======= ===================== ========= ===================

The x values are strap centres, and VDD and VSS alternate 37.8 um apart.

The chip grid must cross the block on TopMetal2 with east-west rails, VDD and
VSS alternating, one pair every 150 um, with a via at every crossing with a
strap of the same net. Sign-off fed the block only at those crossings, with
rail centres at:

- VDD: y = 37.5 + 150 k um, k = 0 to 9, which gives 400 feed points
- VSS: y = 112.5 + 150 k um, k = 0 to 9, which gives 390 feed points

These points are the ``[power]`` sources of the sign-off configuration. The
static drop with ideal supplies at them is 0.105% (1.26 mV) on VDD and
0.103% (1.23 mV) on VSS at the typical corner on the sustained workload at
115 MHz (release 1.6, run 76; 0.076% and 0.068% in run 5), against the
specification's 3% on each rail. The drops of the block and
the chip add, so the chip's grid may take at most the rest of the 3% at the
block's edge. Rails at other positions, or fewer of them, change the feed and
need a new drop run.

Fill
----

The block carries its own fill on every layer that it owns, drawn after
routing (doc/spec.rst, Fill):

- Activ and GatPoly fill in the GDS alone, as shapes of the top cell, in the
  strips between the core and the die edge and the gaps beside the memories,
  at least 1.2 um from every cell;
- Metal1 to Metal5 and TopMetal1 fill in the database, so the DEF carries it
  as fill and the GDS has it on each metal's fill datatype (22);
- no fill on TopMetal2, which is the chip grid's layer;
- standard-cell fill in the rows (plain fill cells, no decap), as before.

With it the block passes every density rule of the layers that it owns
(runs 29 and 30). TopMetal2 carries nothing of the block, so the global
TopMetal2 rule (TM2.c, at least 25%) fails on the block alone and is the
chip's to meet with its grid and fill. The chip fill must leave the block's
area alone on every other layer. Clock nets, signal pins and the memories'
edges have keep-outs in which the block draws no fill, and the chip must not
fill them either.

The SPEF of the views includes the metal fill, since the flow's extraction
counts fill shapes in the database. The sign-off command's extraction does
not (run 28), so its slack and power figures are those of the block without
fill, and ``make fill-effect`` bounds the fill's effect on them (run 29).
A chip-level timing run that reads the views' SPEF sees the fill.

The margins with the fill (run 29) are:

- setup at the slow corner: +0.910 ns in sign-off, +0.881 ns with the
  fill's change of the worst path, and at least +0.618 ns if every endpoint
  lost as much as the worst-hit one (a lane's arc data input, -0.292 ns)
- hold at the fast corner: +0.107 ns in sign-off, +0.137 ns with the fill,
  at least +0.107 ns. In the flow's own extraction, which the views' SPEF
  comes from, the thinnest hold is +0.047 ns with the fill and +0.017 ns
  without, on a token memory data input
- workload power 50.71 mW with the fill's capacitance, 0.36% over the
  sign-off figure, and always-on 2.96 mW

The memories are clocked about 0.4 ns ahead of their registers, so the
chip's own timing with the views' SPEF must show hold at the fast corner
again.

Timing views
------------

``make views`` writes the views into ``build/kws_decoder/views``. The netlist,
LEF and SDC come from one session. Each corner's Liberty and SPEF come from a
session with that corner alone, so no corner's clock arrival leaks into
another corner's model.

============================ ===================================================
View                         Contents
============================ ===================================================
``kws_decoder.gds``          the merged layout
``kws_decoder.lef``          abstract, pins and supply straps, Metal1 to
                             TopMetal1 obstructed
``kws_decoder.v``            routed netlist without fill cells
``kws_decoder_func.sdc``     func mode at 115 MHz as written by the timer
``kws_decoder_func_130.sdc`` func mode at 130 MHz as written by the timer
``kws_decoder_shift.sdc``    shift mode as written by the timer
``kws_decoder_slow.lib``     timing model at 1.08 V, 125 C
``kws_decoder_typ.lib``      timing model at 1.20 V, 25 C
``kws_decoder_fast.lib``     timing model at 1.32 V, -40 C
``kws_decoder_*.spef``       one extraction with the kit's nominal rules,
                             capacitance scaled by 1.12 (slow), 1.0 (typ) and
                             0.88 (fast), resistance not scaled
============================ ===================================================

The views are made from the SDC with its ``set_driving_cell`` lines removed,
since the timing model would otherwise count the driver into every arc. The
written SDC gives each port budget against the clock pin of one port register
(``-reference_pin``), so a flat chip run with the netlist sees the same
reference as the block. The timing models' arcs do not depend on the
period, so one set of Liberty views serves both grades; their sessions read
the 130 MHz constraints.

The views' own sessions report setup +0.727 ns (slow) and hold +0.017 ns
(fast), against +0.910 ns and +0.107 ns in sign-off (run 24). The difference
is the driving cell and sign-off's own extraction, and the sign-off figures
are the ones that bind.

Clock arrival
~~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the block's port
registers, as the chip's budgets do. The chip's tree must therefore balance
its own leaves against those registers, which means taking the ``clk`` and
``ring_clk`` pins as sinks with the block's mean insertion delay. The
figures are release 1.6's (the sign-off command's reference register at
each corner, run 76), and the same at both grades:

========== ======= ======= =======
Clock      Slow    Typical Fast
========== ======= ======= =======
clk        2.325   1.502   1.036
ring_clk   1.436   0.924   0.628
========== ======= ======= =======

Release 1.4's were 2.264, 1.463 and 1.010 ns on ``clk`` and 1.482, 0.945
and 0.635 ns on ``ring_clk``; release 1.6's tree is new, with lighter
leaves. Delays are in ns, as the sign-off command measures them. At the
slow corner the ``clk`` skew is 0.354 ns, and its port-skew figure is 0.223
ns (0.323 ns in release 1.4). The register at that distance is a beam-loop
register, which the tree clocks ahead of the lanes by plan; the command's
clock check passes. The project's clock report, which takes the registers
on the functional port paths only, puts them within 0.104 ns of their
mean.

Port budgets
~~~~~~~~~~~~

Each figure is the input or output delay in the block's constraints, the
outside's share of the cycle. The minimum delay is 0 ns on every port, so
hold is timed with no delay outside the pin. Inputs are driven as by
``sg13g2_buf_2`` and outputs drive 20 fF.

===================== ============================================== ========== ============
Interface             Ports                                          Clock      In and out
===================== ============================================== ========== ============
Score stream          ``score_valid``, ``score_last``,               clk        3.5 ns
                      ``score_data``, ``score_ready``
Detection stream      ``det_ready``, ``det_valid``, ``det_data``     clk        4.3 ns
DMA bus               ``dma_in_*``, ``dma_out_*``                    clk        4.8 ns
Register ring         ``ring_in_*``, ``ring_out_*``                  ring_clk   20 ns
Scan, core chains     ``scan_in[5:0]``, ``scan_out[5:0]``,           clk        3.478 ns
                      ``scan_en``, ``scan_mode``                                (3.077 at 130)
Scan, ring chains     ``scan_in[7:6]``, ``scan_out[7:6]``            ring_clk   20 ns
Resets                ``rst_n``, ``dma_rst_n``, ``ring_rst_n``       async      8 ns max
                                                                                (7.5 at 130)
===================== ============================================== ========== ============

The scan figures in func mode are 40% of each chain's clock period. The
reset pins are asynchronous, with a maximum delay of 8 ns (7.5 ns at 130
MHz) from the pin and no hold check. In shift mode both clocks run at 50 ns
and every port has 20 ns outside.

Resets
------

Each reset clears only its own domain, and the chip can assert any of them
alone. At power-up all three can be held low together, with both clocks
running.

=============== =========================== =============================================
Reset           Minimum low time            Notes
=============== =========================== =============================================
``rst_n``       250 ns                      ``clk`` must run while it is low, because the
                                            pin is sampled by ``clk``. ``ring_clk`` must
                                            run too
``ring_rst_n``  250 ns, both clocks running no ring word for four ``ring_clk`` cycles
                                            after it rises
``dma_rst_n``   4 ``clk`` cycles            in the chip's DMA reset domain. Core and ring
                                            resets never touch the DMA stages
=============== =========================== =============================================

After ``rst_n`` rises, a 512-cycle token clear starts at the third ``clk``
edge that samples ``rst_n`` high, so ``score_ready`` can be high at the
earliest after the 515th such edge, and it stays low until the clear ends. No
frame is decoded until the ring half has resent the register image (5 + 9 x
KW_LANES entries, 41 with four keyword lanes), which starts once both
``rst_n`` and ``ring_rst_n`` are high. The arcs in the macros survive a core
reset, so the host need not reload the graph. A ring reset alone restores the
registers to their reset values, so the decoder stops after its current pass
until the host sets them again.

Always-on power
---------------

The chip runs the decoder with one frame every 10 ms, so it is idle for
almost all of the time. The average power at that rate is an estimate, built
from the sign-off power check's workload run and from the project's idle run
(``make always-on``, after ``make signoff``). Neither is a run of the
sign-off command at that frame rate. The figures below are run 24's (the
release 1.2 layouts); release 1.1's are beside them.

Sustained workload
~~~~~~~~~~~~~~~~~~

The sign-off power check computes power from the activity of the bench run
``test=workload``, at the typical corner (1.20 V, 25 C), on the routed
netlist with extracted parasitics. That run lasts 554.8 us at 8.695 ns. It
first loads full graphs into all five lanes at the ring's full rate, then
decodes 60 frames, whose segment the bench case gives as 16,976 ``clk``
cycles (147.6 us). The longest interval between frame starts is 292 cycles
(2.539 us).

==================== ========== ========== =========== ===========
Group                Workload   Workload   Idle        Idle
                     1.2        1.1        1.2         1.1
==================== ========== ========== =========== ===========
Clock network        15.208     15.289     2.554       2.243
Sequential           15.818     15.689     0.356       0.334
Combinational        2.732      2.700      0.005       0.004
Macros               16.776     16.776     0.003       0.003
Total                50.534     50.455     2.917       2.585
==================== ========== ========== =========== ===========

Figures are in mW, base revision. The workload columns are the sign-off
check's (run 24 and run 18); release 1.2 spends 28,038.4 nJ over the run,
with 0.015 mW of leakage. The idle columns are ``make always-on`` on run
24's and run 18's routed bases. The ECO revision gives 50.536 mW on the
workload and 2.918 mW idle. Release 1.0 gave 72.2 mW on the workload and
32.5 mW idle; release 1.1 cut both by clocking each unit only when it takes
data.

Idle
~~~~

``make always-on`` simulates each routed netlist (``tb/idle_tb.sv``) with
the kit's cell and memory models at zero delay, from a two-state random
start (seed 7), with all resets released after 300 ns and both clocks
running. No score beat, ring word or DMA beat arrives. After 2,000 ``clk``
cycles (the image resend and the token clear are over, and the bench fails
unless ``score_ready`` is high) it dumps 2,300 cycles (20.0 us) of the
design's nets and every cell's and macro's pins. OpenROAD's
``report_power`` reads that dump with the kit's typical Liberty of cells and
macros and the typical SPEF of the views; the activity of every pin comes
from the dump. The power report runs in OpenROAD because the place-and-route
tool's gave each flop's clock pin half the internal power of its Liberty
tables (2.46 against 5.02 uW for one ``sg13g2_sdfrbpq_1`` on the free clock,
where the tables give about 0.043 pJ a cycle, 4.9 uW at 115 MHz).

Eighteen clock gates (``sg13g2_slgcp_1``; the specification's clocking
section lists them) stop every unit between passes. In idle 137 of the
8,009 flops see a clock edge in release 1.2, in the base and the ECO alike:
release 1.1's 131 and the six spare flops on the free clocks of the
crossing. Release 1.0 clocked 5,300. By unit, release 1.1 and 1.0:

=========================================== ========== ==========
Unit                                        Clocked    Clocked
                                            1.1        1.0
=========================================== ========== ==========
config crossing (synchronizers, pointers,   91         923
image and lost-write state, both clocks)
ring node (word path, lost-write bit)       20         595
frame sequencer (status bits, bases_due)    7          853
reset synchronizers                         9          9
DMA stages (valid bits)                     2          258
history (access flags)                      2          77
confidence unit                             0          2,082
detection queue                             0          266
score intake                                0          82
five lanes                                  0          155
beam loop                                   0          0
=========================================== ========== ==========

What is left is the free clock tree: 2.55 of the 2.92 mW in release 1.2.
The trunk, the area branches and their delay buffers (77 cells) draw
1.39 mW, of which the memories' branches, which stay on the free clock,
about 0.6 mW; the tree builder's cells below the taps draw 1.14 mW, and the
18 gates 0.03 mW (an instance report of the same idle run). In release 1.1
the tree builder's cells drew 0.85 mW; its inverter leaves of release 1.2
come with a deeper tree above them. The macros draw 0.003 mW, their
leakage, since the kit's memory Liberty gives no clock power with every
enable off. The DMA figure is for a still bus, so the chip's own DMA traffic
adds to it.

An earlier estimate for these notes gave 39.96 mW for release 1.0, against
run 15's 32.47 mW. Run 17 found why: it read the memory Liberty that the
sign-off power check writes for its own use, in which each memory's read
data is a combinational arc from its clock pin where the kit's is
edge-triggered. The timer then carried ``clk`` through the memories onto the
read-data nets and the 488 registers that they feed, and the power report
gave those pins the clock's activity in place of the idle dump's. That added
1.10 mW of switching on the read data, which the estimate took for macro
clock power, 2.47 mW to the clock group and 4.53 mW to the sequential
group, and 456 lane registers that it counted as clocked. The sign-off
check's own figures are not affected, because it sets the activity of every
pin from its bench run. No bench run of the sign-off configuration has an
idle stretch (the bench drives DMA beats in most cycles), so the sign-off
check was not run on an idle window; run 17 compares its workload figures
instance by instance with the idle run instead.

Average at one frame every 10 ms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The energy of one frame is bounded from above by giving all of the
workload's energy above the idle floor to its 60 frames (``make always-on``,
``scripts/always_on.py``, run 24's sign-off reports):

- the energy above idle is 28,038.4 nJ - 2.917 mW x 554.8 us = 26,420 nJ
- a frame then costs at most 26,420 nJ / 60 = 440 nJ, because the graph load
  also spends energy above idle that we could not separate
- the average is 2.917 mW + 440 nJ / 10 ms = 2.917 + 0.044 mW, about
  2.96 mW in both revisions; release 1.1 gave 2.63 mW and release 1.0
  32.5 mW

With the fill (run 29) the idle power reads the views' SPEF, which includes
it, and the workload's energy gains the fill's 0.179 mW over its 554.8 us
(99.4 nJ). Idle is then 2.918 mW, a frame at most 442 nJ, and the average
still 2.96 mW in both revisions.

The assumptions are these:

- a frame's energy does not depend on the interval between frames, so a
  pass at 10 ms costs what a pass at 292 cycles costs
- the workload's graphs (256 arcs in every lane, with detections) are as
  busy as the chip's
- the ring and the DMA bus are idle between frames
- typical corner, and no glitch power, since both activities come from
  zero-delay simulation
- the idle run's memory views are the kit's, the workload's are the
  sign-off check's
- leakage is the typical corner's 0.015 mW. We have not computed it at
  125 C

A chip budget can take 2.96 mW for the block at one frame every 10 ms. It is
a typical-corner figure for a still DMA bus, so the chip adds its own margin
for the corner, for leakage at 125 C and for its DMA traffic. Gating the
memories' clock branches would take off about another 0.6 mW.

Test
----

Every register, spares included, is on one of eight scan chains, and the ``ring_clk``
registers are on chains 6 and 7. ``scan_mode`` must be high in every test
mode, where it bypasses the reset synchronizers so that the resets are
controlled from their pins. ``scan_en`` opens every clock gate, and each
``scan_out`` is held low while ``scan_en`` is low. Shift runs at 20 MHz on
both clocks. The layout writes the chain order (``scan_chains.txt`` in the
placement folder), and ``make scan-sim`` passed a pattern through all eight
chains of the routed netlist (run 24; every clock gate is open while
``scan_en`` is high). The chains hold the 34 spare flops as well, each next
to its cluster's others and none at a chain's end. The SRAMs' BIST ports are tied off, so
the macros are tested only through their functional ports.

The ECO revision
----------------

The next stepping adds the end-detection exemption (``CTRL[2]``). From
release 1.2 it is a metal-only change: the ECO rewires spare cells that the
base already carries, so the stepping reuses every front-end mask of the base
and the chip sees the same block with the following changes:

============ =========================================================================
Area         Change from the base revision
============ =========================================================================
Ports, pins  none. The port list, pin places, outline, supply straps and LEF are the
             base revision's
Registers    ``CTRL[2]`` (``end_exempt``) at 0x000, reset 0 with the ring half,
             read back, and sent in the register image. With it clear the block
             behaves as the base, cycle for cycle. A write counts from the next
             pass start
Flops        four spare scan flops take the new registers: ``u_ring_node.control[2]``
             on ``spare_ring_node_flop1`` (ring node's register file gate), the two
             stages of ``u_exempt_sync`` on ``spare_crossing_core_flop3`` and
             ``flop1`` (free ``clk``), and ``u_beam.exempt_pass`` on
             ``spare_beam_flop1`` (beam loop's gate), in release 1.6's delivered
             outline (``spare_ring_node_flop0`` for ``control[2]`` in release
             1.4; the compact outline's are in its ECO crossing). They were
             already on their clocks and chains, so chain lengths and order are
             the base's
Timing       one new crossing from ``ring_clk`` to ``clk`` through the two-flop
             synchronizer. The constraints and port budgets are the base
             revision's, and the beam loop's prune term gains the exemption
Layout       no cell added, removed, moved or resized, fill included. Only the
             nets that the patch touches are routed again
Views        new GDS, netlist, Liberty, SPEF and SDC, which the chip must take.
             The LEF is the base's
============ =========================================================================

In release 1.2 the ECO revision passed sign-off in run 24 with the base's
timing to the picosecond: setup +0.910 ns at the slow corner and hold
+0.107 ns at the fast corner. Each keyword lane's prune term now passes one
spare ``sg13g2_and2_2``, which leaves it +1.228 to +1.878 ns. The static
drop is 0.066% on each rail and the workload power 50.536 mW. In release 1.1
the ECO added 169 cells and had +0.536 ns of setup.

Layers of the stepping
~~~~~~~~~~~~~~~~~~~~~~

``make eco-layers`` compares the wiring of the routed base and ECO
databases' DEFs, net by net and layer by layer. The stepping changes
Metal2 to Metal5 and Via1 to Via4. Metal1, TopVia1, TopMetal1 and every
front-end layer stay the base's, since no cell changes and the new wires
reach the spares' pins through Via1 (run 24):

========= ============= ======= =====  ============
Layer     Base shapes   Removed Added  Nets changed
========= ============= ======= =====  ============
Metal1    598           0       0      0
Via1      171,558       61      77     62
Metal2    231,164       195     231    64
Via2      162,730       122     191    63
Metal3    134,927       120     245    63
Via3      45,558        15      100    36
Metal4    38,504        13      166    36
Via4      39,353        6       74     20
Metal5    34,299        5       65     20
TopVia1   14,124        0       0      0
TopMetal1 79            0       0      0
========= ============= ======= =====  ============

The ECO stage touched 62 nets: 16 new ones, and 46 base nets whose wires it
removed and routed again (the patch's nets and the spares' tie nets). The
router moved the wires of two neighbouring nets as well. A shape is a wire
segment or a via of the DEF.

Spare cells
~~~~~~~~~~~

The base carries 21 clusters of spare cells for later metal-only changes,
placed as the specification's floorplan section plans them. Each cluster
holds one gate of each of 13 types with inputs tied low through its own tie
cells, and most hold two spare scan flops on the clock and reset of a
register of their unit. ``doc/spare_cells.rst`` lists them by type and
cluster with their use, and ``doc/spare_cells.csv`` every cell with its
place, clock and reset. Both are written by ``make spare-list`` from the
routed base and the ECO's patch report. A later change takes the free
spares nearest its site, as ``eco/netlist_patch.py`` does for the exemption.

Compact derivative
------------------

The compact derivative (from release 1.5) is the same block in a smaller
outline for chips that need it: 2,631.84 by 1,326.78 um (core 2,611.68 by
1,304.10 um; die 3,491,873 um2 against 4,532,371 um2). The figures here
are from release 1.6's layout and its sign-off runs (run 75, recorded, and
run 77, the release run); release 1.6 keeps release 1.5's outline and
pins. Nothing else
changes for the chip: the netlist, function, cycle timing, ports, pin
sides and order, pin layers and pitch, port budgets, constraints, reset
rules, test access and the ECO revision's behaviour are the delivered
block's, and both speed grades are offered as before (see the targets in
the release notes for the 130 MHz result).

Pins
~~~~

The pins keep their sides, order, layers and pitch and follow the new
edges: the score pins stand in the two gaps beside lane 4's score memory,
the DMA pins are centred on the centre band, and the south group is
centred on ``clk`` at the middle of the south edge.

===================================== ====== ====== ===================== =====================
Pins                                  Side   Layer  Compact span (um)     Delivered span (um)
===================================== ====== ====== ===================== =====================
``score_last`` to ``score_valid``     north  Metal2 1,039.20 to 1,043.04  1,135.68 to 1,139.52
``score_data[30:0]``                  north  Metal2 1,044.96 to 1,102.56  1,141.44 to 1,199.04
``score_data[63:31]``                 north  Metal2 1,529.76 to 1,591.20  1,799.52 to 1,860.96
``dma_in_valid``, ``dma_in_data``     west   Metal3 554.40 to 769.44      646.80 to 861.84
``dma_out_valid``, ``dma_out_data``   east   Metal3 554.40 to 769.44      646.80 to 861.84
``scan_out[7:0]`` to ``scan_en``      south  Metal2 1,222.08 to 1,241.28  1,404.96 to 1,424.16
``ring_out_data[15:0]`` to            south  Metal2 1,272.00 to 1,312.32  1,454.88 to 1,495.20
``ring_clk``
``clk``                               south  Metal2 1,316.16              1,499.04
``dma_rst_n`` to ``det_data[31]``     south  Metal2 1,320.00 to 1,385.28  1,502.88 to 1,568.16
===================================== ====== ====== ===================== =====================

Every pin of the south group is 182.88 um west of its delivered place, and
the west and east pins 92.40 um lower.

Supply
~~~~~~

====== ========= ====== ======= ===================== ========= ===================
Net    Layer     Straps Width   x of first and last   Pitch     y span
====== ========= ====== ======= ===================== ========= ===================
VDD    TopMetal1 35     4.0 um  28.98 to 2,599.38     75.6 um   11.12 to 1,315.66
VSS    TopMetal1 34     4.0 um  66.78 to 2,561.58     75.6 um   11.12 to 1,315.66
====== ========= ====== ======= ===================== ========= ===================

With the chip grid as above (TopMetal2 rails every 150 um, VDD at y = 37.5
+ 150 k um and VSS at y = 112.5 + 150 k um, k = 0 to 8) the block is fed at
315 VDD and 306 VSS points, which ``signoff/kws_decoder_compact.supply.toml``
holds. The sign-off command's static drop at these feeds is 0.069% of the
supply at 115 MHz and 0.077% at 130 MHz on the sustained workload (run 77),
against the specification's 3%; as for the delivered outline the chip's
rail positions are assumed, and other positions need a new drop run.

Views and clock arrival
~~~~~~~~~~~~~~~~~~~~~~~

``make views OUTLINE=compact`` and ``make eco-views OUTLINE=compact`` write
the same set of views as the delivered outline into
``build/kws_decoder_compact/views`` and ``build/kws_decoder_compact-eco/views``.
The timing models and SPEF are the derivative's own; the chip must not mix
them with the delivered outline's. The sign-off command's reference arrival at the
port registers (run 77), in ns:

========== ======= ======= ======= ==========================
Clock      Slow    Typical Fast    Delivered (slow, typ, fast)
========== ======= ======= ======= ==========================
clk        1.984   1.290   0.892   2.325, 1.502, 1.036
ring_clk   1.466   0.954   0.659   1.436, 0.924, 0.628
========== ======= ======= ======= ==========================

Its port-skew figure is 0.171 ns (0.223 ns delivered). The ``clk``
arrival is 0.34 ns earlier than delivered, and the ``ring_clk`` arrival
0.03 ns later; the ring ports' 20 ns budgets take it. Release 1.5's
arrivals were 1.968, 1.283 and 0.888 ns on ``clk`` and 1.873, 1.181 and
0.781 ns on ``ring_clk`` (run 54).
