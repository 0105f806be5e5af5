Keyword decoder specification
=============================

``kws_decoder`` is the keyword-spotting decoder of the always-on voice sensor
chip, in IHP SG13G2. The acoustic-model accelerator to the north sends it 128
log-likelihood scores per 10 ms frame. It runs Viterbi token passing over up
to four keyword graphs and a filler phone loop, scores each keyword that
reaches a final state against the filler, and sends detections south to the
always-on controller. The chip's 128-bit sensor DMA bus passes through from
west to east in two register stages that belong to this block.

The core clock ``clk`` runs at 115 MHz (8.695 ns), or at 130 MHz (7.692 ns)
in the faster speed grade, with the same layout. The register ring has its
own 20 MHz clock ``ring_clk``, asynchronous to ``clk``. The block is laid out
flat as one level, ``kws_decoder``, because the one-cycle beam loop must not
cross a partition edge. The ports, registers and stream behaviour are in
the interface note (Interface of kws_decoder).

Units
-----

============================ ============ =====================================================
Unit (module)                Clock        Job
============================ ============ =====================================================
Score intake                 clk          takes four scores a beat and writes them, one a cycle,
(``score_intake``)                        into the free half of every lane's score memory
Frame sequencer              clk          frame number, banks and halves, run bit, token clear,
(``frame_sequencer``)                     pass start and end, seed and normalization, the
                                          core's copy of the registers
Decode lane x5               clk          arc fetch, token and score reads, candidate sums,
(``decode_lane``)                         token write-back
Beam loop (``beam_loop``)    clk          running best and threshold, pruning, each lane's
                                          compare-select accumulator
History (``history_store``)  clk          the filler reference of every frame
Confidence                   clk          queues keyword final tokens and tests them against
(``confidence_unit``)                     the filler
Detection queue              clk          eight-word FIFO onto the detection stream
(``detection_queue``)
Ring node (``ring_node``)    ring_clk     the block's ring node and master register file
Config crossing              both         asynchronous FIFO of writes to the core, register
(``config_crossing``)                     image after a reset, status back to the ring
DMA pipeline                 clk          two register stages of the DMA bus
(``dma_pipeline``)
============================ ============ =====================================================

SRAMs, clock gates, synchronizers and reset synchronizers sit behind wrappers
(``sram_arc``, ``sram_token``, ``sram_score``, ``sram_history``,
``clock_gate``, ``sync_cell``, ``reset_sync``).

Lane 0 runs the filler phone loop and lanes 1 to ``KW_LANES`` run keyword
graphs of up to eight keywords each. All lanes run in lock step, so frame time
does not depend on the lane count.

Lane count
~~~~~~~~~~

``KW_LANES`` may be 2 to 4 and is chosen to come nearest the customer's
estimate of 31,000 cells, counted at the first synthesis. We synthesized the
first complete RTL with the project's synthesis script (slow corner,
registers kept under their RTL names) for each value:

========== ======= ========== ==============
KW_LANES   Cells   Registers  Area (mm2)
========== ======= ========== ==============
2          21,488  5,066      1.317
3          25,351  5,881      1.665
4          29,690  6,701      2.017
========== ======= ========== ==============

The area includes the macros. Four keyword lanes come nearest, so
``KW_LANES`` is 4. The decoder then has five lanes and 16 macros, the beam loop
takes the maximum of six values, and the floorplan has five lane sites.

The review of the five-lane plan then grew the confidence queue from 16 to 48
entries. The RTL as it now stands synthesizes to 33,536 cells with four
keyword lanes (31,561 without buffers and ties, 7,972 registers, 2.099 mm2).
Built with three keyword lanes it would come to 29,878, but that figure keeps
the queue sized for four. We kept the choice made at the first synthesis.

Formats
-------

Scores are signed fixed point, higher is better. An acoustic score is 16 bits.
A token score is 23 bits, and the code ``0x400000`` (the most negative value)
means dead. Live scores lie between ``-2^22+1`` (the floor) and ``2^22-1``.

Arc word (48 bits, one per arc, arcs of a lane sorted by destination)

======= ============ =======================================================
Bits    Field        Meaning
======= ============ =======================================================
7:0     source       source state
15:8    dest         destination state
22:16   phone        score index, 0 to 127
38:23   weight       signed 16-bit arc weight
39      final        the destination is a keyword final state
40      entry        the source is the seed, and the source field is ignored
43:41   keyword      keyword number, 0 to 7
47:44   reserved     written as 0 and ignored
======= ============ =======================================================

Every arc into one state must carry the same final flag and keyword number.
The decoder takes them from the last arc of the destination's group.

Token word (32 bits)

======= ============ =======================================================
Bits    Field        Meaning
======= ============ =======================================================
22:0    score        signed score, or 0x400000 for dead
31:23   start        frame in which the path entered its lane, modulo 512
======= ============ =======================================================

A dead token is written as ``0x00400000`` (start 0).

Token passing
-------------

Pass k decodes frame k, counted from 0 after every token clear. Frames that
are discarded or dropped take no number. It reads the previous bank of each
lane's token memory (bank ``(k+1) mod 2``) and writes the current one (bank
``k mod 2``). Arc i of every lane is taken for i from 0 to 255, arcs at or
past the lane's ARC_COUNT are not fetched, and such an arc
makes no candidate and belongs to no group.

Candidate
  For an entry arc the source score is the seed ``S`` and the start frame is
  k. For any other arc the source is the previous bank's token at the source
  state, and a dead source makes no candidate. In a keyword lane a source
  whose age ``(k - start) mod 512`` exceeds 500 makes no candidate, so start
  frames never alias and the history word at a live token's start frame is
  still that frame's. With the acoustic score ``a`` of the arc's phone, the arc
  weight ``w`` and the normalization ``N``, the exact sum is
  ``x = s + w + a - N``. The candidate is ``c = clamp(x)`` and the candidate
  less the beam is ``cb = clamp(x - beam)``, where clamp saturates to the live
  range. The filler lane applies no age limit.

Beam and prune
  The running best ``B`` and threshold ``T`` start every pass at the floor.
  Arc i's candidates are judged against the ``T`` left by arcs 0 to i-1 of all
  lanes. A candidate with ``c < T`` is pruned. Then the greatest candidate of
  arc i, over the five lanes and pruned or not, replaces ``B`` if it is
  greater, and its ``cb`` replaces ``T``. Between equal candidates the lowest
  lane wins. Since ``T`` always holds the clamped ``x - beam`` of the
  candidate that set ``B``, a candidate is pruned exactly when it falls more
  than the beam below the best of all earlier candidates, as the customer
  tuned it.

Accumulate
  Arcs to one destination arrive back to back and form a group. A group's
  token is the greatest candidate of the group that was not pruned, the
  earliest one on a tie, or dead if none survived. Every destination that
  some fetched arc reaches is written in every pass. A state that no arc
  reaches is written only by the token clear, so it stays dead.

Seed, normalization and history
  At the end of pass k the filler reference ``S_k`` is the greatest live
  token that lane 0 wrote. If lane 0 wrote none it is lane 0's greatest
  candidate, pruned or not, and if lane 0 made no candidate it is 0, so the
  filler loop always restarts. ``S_k`` is the seed of pass k+1. The
  normalization of pass k+1 is ``B`` at the end of pass k, or 0 if pass k
  made no candidate. Scores thus stay near zero for ever. The running total
  ``C`` of normalizations (32 bits, wrapping) puts every frame on one scale:
  a score stored by pass k means ``score + C_k``. At the end of pass k the
  history writes ``S_k + C_k`` at address ``(k+1) mod 512``, the frame whose
  entries leave from it. The clear writes 0 at address 0 and sets ``S``,
  ``N`` and ``C`` to 0.

Confidence
  When a keyword lane writes a live token to a final state, the confidence
  queue takes its lane, keyword, score ``K`` and start frame ``s``, up to four
  in one cycle in lane order. A keyword lane's graph may have at most eight
  final states, so a pass queues at most 32 tokens. The queue holds 48,
  because the next pass can queue its first tokens while the last ones of the
  previous pass still wait (at most 44 held at once). After the pass ends each
  entry is tested in order, one a cycle.

  - duration ``d = (k - s) mod 512``; a token of zero duration is dropped
    (its path entered and ended in the same frame)
  - keyword score ``P = K + C_k - H[s]``, the keyword path's own score
    without the filler prefix that it left from, read as signed 32 bits
  - likelihood ratio ``R = K - S_k``, against the filler on the same frame's
    scale
  - a detection is sent when ``R >= THRESH[lane][keyword] * d``, exactly,
    with ``P`` saturated to 17 bits in the word

  The threshold is per frame, so the comparison is duration normalized
  without a divider.

Pipeline
--------

Each lane retires one arc per cycle. The stages, with where their registers
stand:

========= ========================== ===============================================
Stage     Register placed at         Work
========= ========================== ===============================================
Fetch     lane logic                 arc address to the arc memory
Arc       arc memory pins            arc word captured
Read      lane logic                 token address (source, previous bank), score
                                     address (phone, current half)
Operand   token and score pins       token word and score captured
Sum       lane logic                 ``x`` and ``x - beam`` from a carry-save stage
                                     and an adder each, both clamped, age check
Carry     beam loop region           both sums, flags and the same-destination flag
Beam      beam loop region           prune, compare-select, best and threshold
Write     token memory pins          finished group token into the current bank
========= ========================== ===============================================

Pass timing, which the reference model follows exactly:

- a decoded frame's last beat is taken in cycle L, and its scores are written
  in L+1 to L+4
- the pass starts in cycle ``P = L+5`` if the run bit is set then, else the
  frame is dropped
- arc i's address reaches the arc memory in cycle P+i-1, and every macro
  read takes one cycle between its address and data registers, so a final
  token of a group whose last arc is i enters the confidence queue in P+i+7
- the pass ends in cycle ``E = P+266``, when the frame-end word is pushed and
  the history written; the finish time seen at the ports is therefore
  ``E+1-L = 272`` cycles against the limit of 280
- a pass is busy from L+1 to E, and ``score_ready`` on the next frame's last
  beat is first high in E+1, so passes can follow each other every 272 cycles
- the confidence unit reads the history for entry j in E+1+j, and pushes its
  detection in E+4+j

The beam loop
~~~~~~~~~~~~~

The best, the threshold and each lane's accumulator update in one cycle and
no stage may be added, because arcs to one destination arrive back to back
and the pruning rule counts every earlier cycle. We close the loop by
restructuring and placement.

- ``T`` is a register, updated by the same select as ``B`` from the ``cb``
  that the sum stage already made, so no subtractor sits in the loop.
- The six-way maximum of ``B`` and the five candidates uses all fifteen
  comparisons side by side and a one-hot select, not a chain of two-way
  maxima.
- Each accumulator's comparison with its candidate runs beside the prune
  comparison, and the loop only selects.
- The same-destination flag is computed a stage early.
- The five carry registers, the five accumulators, ``B`` and ``T`` sit in one
  region at the die centre.

Memories
--------

======== ================================ ===== ==========================================================
Memory   Macro                            Count Use
======== ================================ ===== ==========================================================
Arcs     RM_IHPSG13_1P_256x48_c2_bm_bist  5     one arc a cycle during a pass, written from the ring between passes
Tokens   RM_IHPSG13_2P_512x32_c2_bm_bist  5     two banks of 256; port B reads sources, port A writes destinations and clears
Scores   RM_IHPSG13_2P_256x16_c2_bm_bist  5     two halves of 128; port A writes the next frame, port B reads the current one
History  RM_IHPSG13_1P_512x32_c2_bm_bist  1     one word per frame, at the frame number modulo 512
======== ================================ ===== ==========================================================

Read data leaves little of the period. At the slow corner a token read
takes 6.70 ns to the output, so after 0.26 ns of uncertainty and the 5%
derate about 1.2 ns remain for wire and setup. Every read data bus therefore
goes into a register at the macro's pins with no logic between. The macros
need about 1 ns of hold on data and address at the tree's real slew, so we
clock them about 0.4 ns ahead of the registers around them and budget one
delay cell on each of about 790 macro inputs (149 a lane and 44 for the
history). ``A_DLY`` and ``B_DLY`` and the bit masks are tied high, as the
datasheet asks, and the BIST inputs are tied off.

Floorplan
---------

The core is a rectangle of about 2:1, long side east-west, sized so that the
scan netlist's cell area plus the macro area fill 50% of it. With four keyword
lanes the first synthesis gives about 0.65 mm2 of scan cells and the 16 macros
take 1.475 mm2, so the core is about 4.25 mm2, or 2,915 by 1,458 um. The die
adds a margin for pins and the grid.

Every macro has all its signal pins on one long edge and its signals on Metal1
to Metal4. The macros stand in two tiers on each long side of the core, and the
logic fills the centre band between them.

- North edge tier, pins facing south: lane 2's arc memory at the west corner,
  lane 2's score memory, lane 4's score memory at the centre, lane 3's score
  memory, and lane 3's arc memory at the east corner. The score pins enter in
  the gaps on both sides of lane 4's score memory, above the score intake.
- North inner tier, pins facing south: lane 2's token memory below its arc
  memory, lane 4's arc and token memories towards the centre, lane 3's token
  memory below its arc memory.
- South edge tier, pins facing north: lane 0's (filler) arc memory at the west
  corner, its score memory, the gap for the south pins, lane 1's score memory
  and its arc memory at the east corner.
- South inner tier, pins facing north: lane 0's token memory above its arc
  memory, the history memory beside the centre, lane 1's token memory.

The token memories, lane 4's arc memory and the history face the centre band
directly, because the token read has the least slack and the most pins. An
edge-tier macro faces the back of the inner tier across a channel of at least
60 um, which opens into the centre band through the inner tier's gaps of at
least 60 um. That suits the arc and score reads, which have about 2.6 ns to
spare.

- Each lane's logic sits between its macros and the centre: lane 0 south-west,
  lane 1 south-east, lane 2 north-west, lane 3 north-east, lane 4 north centre.
- The beam region sits at the centre of the centre band. It holds the five
  carry registers, five accumulators, ``B`` and ``T`` with their comparators,
  about 640 flip-flops and 30 comparators. The flow sizes it from the
  measured cell area of the beam loop for 55% fill, which comes to about 306
  by 306 um (51,500 um2 of cells). That leaves about 150 um of the centre band
  above and below it for lane 4, the score intake and the DMA bus.
- The score intake sits at the north centre. The ring node, config crossing,
  confidence unit and detection queue sit at the south centre beside the
  history memory. They hold about 3,000 flip-flops (about 0.22 mm2 of cells),
  more than the room beside the history, so they spread into the south
  channel and the lane 0 and lane 1 areas as placement needs.
- DMA stage 1 sits within about 150 um of the west pins and stage 2 within
  about 150 um of the east pins, both in the centre band. The bus between them
  runs east-west beside the beam region and crosses the lanes' north-south
  buses.

Spare cells
~~~~~~~~~~~

The base carries spare cells, so that the end-detection exemption and any
later fix can be made in the metal and via layers alone, with every front-end
mask of the base reused. The spares are placed in clusters. A cluster holds
one gate of each type below, the tie cells for their inputs and, outside the
beam region, two spare scan flip-flops.

============================= ======================================================
Cell                          Why this type and drive
============================= ======================================================
``sg13g2_inv_2``              polarity of any net, and the second half of an AND or
                              OR made from a NAND or NOR
``sg13g2_nand2_2``,           the two-input terms. The beam loop's prune term is
``sg13g2_and2_2``,            held by an AND on the one-cycle loop, so the two-input
``sg13g2_nor2_2``,            gates carry drive 2
``sg13g2_or2_2``
``sg13g2_nand3_1``,           three- and four-input terms and address decodes
``sg13g2_and3_2``,
``sg13g2_nor3_2``,
``sg13g2_nor4_1``
``sg13g2_a21o_2``,            an OR into an existing net and a term held low, each
``sg13g2_o21ai_1``            in one cell
``sg13g2_mux2_2``             a register's load enable
``sg13g2_xnor2_1``            compares and parity
``sg13g2_sdfrbpq_1``          a new register, the design's own scan flop with reset
``sg13g2_tielo``              holds the spare inputs low, at most eight each
============================= ======================================================

The exemption's own patch, mapped onto these types, needs 16 gates and four
flip-flops:

============================================ ==========================================
Change                                       Spares
============================================ ==========================================
``CTRL[2]`` and its write                    a flop on the register-file gate, a mux2
                                             selected by the existing write of CTRL
``CTRL[2]`` on a ring read of CTRL           an and2 (read taken, address is CTRL) and
                                             an a21o into the word register's next value
``CTRL[2]`` in the register image            a nor4 and a nor3 (image address is CTRL),
                                             an and3, and an a21o into the image side of
                                             the FIFO entry's bit 2, held off by a ring
                                             push
``u_exempt_sync``                            two flops on the free ``clk``
``exempt_pass``                              a flop on the beam loop's gate and a mux2
                                             selected by the pass start
each of lanes 1 to 4                         a nand2 (nand3 where the base net is "not
                                             surviving") and an and2 that holds the
                                             base's "not above T" low for a final arc;
                                             where the base net carries "above T"
                                             ("surviving"), an and2 (and3) and an or2
                                             that hold it high
============================================ ==========================================

Beyond that, every unit gets a share for changes not yet known: one cluster
each for the score intake, the sequencer, the history store, the confidence
unit, the detection queue, the ring node, both sides of the crossing, both
DMA stages and each of the five lanes' logic, and the beam region one more
with flops. The beam region also gets one cluster without flops at each
lane's prune term, which is where a fix to the prune rule lands. The
crossing's ``clk`` side has four flops, two more than the exemption's
synchronizer takes. That is 21 clusters, 273 gates, 34 flip-flops and 105
tie cells.

Sites. The place stage inserts the clusters after the first global
placement, at the centroid of what each one serves, and holds them there:

- the five prune-term clusters at the centroid of the loads of each lane's
  ``carry_valid`` register inside the beam region, where the survive, take
  and win terms are built;
- the beam cluster at the centroid of the beam loop's registers;
- the confidence, ring node, sequencer, intake, history, detection, DMA and
  lane clusters at the centroid of their unit's registers;
- the crossing's two clusters at the centroid of its ``clk`` side (read
  pointer and write pointer synchronizer) and of its ``ring_clk`` side
  (write pointer and register image).

Each cell of a cluster goes on a legal site of the row segments nearest its
site, with a gap of its own width after it, in a band 40 um wide. A site
that falls on a macro or its halo, or within half a band (20 um) of them,
moves to the nearest point half a band beyond the halo, so that the cluster
has rows on every side of its site. The place stage fails if a cluster's centroid lies
over 150 um from its site or a cell over 60 um from that centroid. The cells
are FIRM, so the later placement steps legalize the logic around them and never
move them, and the gates and tie cells are marked do-not-touch so that repair
neither sizes nor removes them.

Inputs and outputs. Every gate input and every spare flop's ``D`` is tied
low through the cluster's own tie cells. Outputs are left unconnected. A
tied gate has a constant output that nothing reads, and signoff takes such
spares without an entry.

Clock and scan. A spare flop's ``CLK`` and ``RESET_B`` go to the nets of a
reference register of its unit that has a reset, behind the unit's clock
gate where there is one. The gate opens only when its unit works, so these spares cost nothing
in idle. The crossing's ``clk`` side spares are on the free ``clk`` and its
``ring_clk`` side on the free ``ring_clk``, since a synchronizer made from
them must see every edge. The spares are stitched into the scan chains of
their clock like every other flop, and are tested by every scan shift run. A
spare never ends a chain, because it may later become a synchronizer's first
stage. A cluster's flops stay next to each other in their chain, so two of
them can become a synchronizer's stages. The six free-clock spares are the
only always-on cost of the flops.

Prune terms. The repairs restructure the beam loop's one-cycle path, and
can take away the net that carries a lane's prune term with no other net
left that carries it. The place stage therefore marks the four synthesized
prune term nets do-not-touch (``prune_term_nets`` in the flow's settings),
and the ECO stage clears the mark where it moves their loads. The names are
those of the current synthesis; the ECO patch's site check compares them
with the nets that the patch rewires.

ECO mapping. The ECO's netlist patch is written gate by gate in spare types.
The patch script finds each base net that the patch reads or replaces by its
values over random register states. A rare decode (a ring address) is also
searched with some register bits held, and a net must match in every such
view. The script then checks the patched base against the new netlist under
fresh random states, and the ECO's equivalence check proves the result. For
each new gate it takes the nearest free spare of that type to a guide point:
the loads of the net that the gate takes over, the flop that it feeds, or
else the centroid of its drivers. The reach is 120 um for the beam loop's
gates (about 0.15 ns of wire on the loop), 600 um for the gates of the ring
node and the register image, which run on ``ring_clk`` (50 ns), and 300 um
elsewhere. For each new
register it takes the nearest free spare flop whose clock comes from the same
gate or port as the register named in the patch, and moves its ``RESET_B``
to the right reset where that differs. When no spare of a type is in reach
the script stops and names the gate. The patch is then rewritten in the
types that remain near the site (an and2 as a nand2 and an inv, an or2 as a
nor2 and an inv, a mux2 as two nand2 and an o21ai), or a flop of another
clock is moved to a nearby leaf of the right clock, which the frozen clock
tree check then names as a changed sink.

Cost. The spares take 6,236 um2, 0.78% of the cell area, and raise the
utilization from 51.13% to 51.27% of the core (place stage, run 24). Their
leakage at the typical corner is about 79 nW by the kit's Liberty. The always-on and
workload figures of release 1.2 are in the project README.

Pins and power
~~~~~~~~~~~~~~

The score stream enters on the north edge, DMA in on the west edge and DMA
out on the east edge (both in the centre band, between the token memories),
and the ring, detections, clocks, resets and scan on the south edge near the
centre, ``clk`` at the centre.

The power grid uses Metal1 rails, Metal5 straps running east-west (over the
macros as well, to reach their Metal4 supply pins) and TopMetal1 straps
running north-south, which are the block's supply pins. TopMetal2 belongs to
the chip grid. We assume its rails cross the block east-west, VDD and VSS
alternating, one pair every 150 um, and feed the drop analysis only where they
cross our TopMetal1 straps. The static drop limit is 3% on each rail. Signals
route on Metal1 to Metal5 only.

Fill
~~~~

The block meets the kit's density rules on every layer that it owns, with
its own fill. The fill is drawn by the final stage after routing, so it
never steers placement or routing, and the ECO stage draws it again on the
layers that it rewires.

================ ============================= ======================================
Layer            Fill shapes                   Space to other shapes
================ ============================= ======================================
Activ            bars 5 and 3 um wide (20 um   1.2 um to any cell's outline, so at
                 long), 5, 3 and 1.5 um        least 1.0 um to NWell and 1.1 um to
                 squares                       Cont and GatPoly; 0.6 um between
                                               shapes; 1.0 um inside the die edge
GatPoly          3 and 1.5 um squares where    as Activ, and 1.2 um to Activ fill;
                 Activ fill does not fit (only 1.0 um between shapes
                 1.5 um ones fit here)
Metal1           5 x 2, 3 x 2, 2 x 1.5 and     0.6 um to any metal and between
                 1 x 1 um, between the rails   shapes; 2 um inside the die edge
Metal2 to Metal4 5, 3, 2 and 1 um squares      0.6 um to any metal, 0.5 um between
                                               shapes; 2 um inside the die edge
Metal5           5, 3, 2 and 1 um squares      1.0 um to any metal, 0.6 um between
                                               shapes
TopMetal1        10 x 5 and 5 x 5 um           3 um to any metal and between
                                               shapes; 5 um inside the die edge
TopMetal2        none                          the chip grid's layer
================ ============================= ======================================

Each space is at least the kit's rule (0.42 um for metal fill to metal and
between fill shapes, 3 um on TopMetal1, 0.42 um between Activ fill shapes,
1.1 um from GatPoly fill to Activ, GatPoly and Cont). The metal spaces are
the smallest that bring the centre's windows over 25% on Metal2 to Metal4,
where the routing is densest. Metal5 keeps 1.0 um, as it reaches its
density with room to spare.

Keep-outs. After the fill is drawn, every metal fill shape that meets a
keep-out is removed. The keep-outs are found by query on the routed
database:

- the clock trees of ``clk`` and ``ring_clk``, traced from the ports through
  buffers, inverters and clock gates: no fill within 1.5 um of a clock wire
  or via on its own layer, nor within 1.0 um of its footprint on the metal
  layers above and below, TopMetal1 over Metal5 included. The idle power is
  mostly the free clock tree, and the always-on estimate has 0.04 mW of
  room. Fill over the free tree's Metal5 on TopMetal1 alone added 0.150 pF
  to it and 0.024 mW to the idle power in a first trial. The same keep-out
  holds the macros' clock nets, whose arrival sets the hold margin at the
  memory inputs;
- the signal pins: none within 5 um, on the pin's layer and the layers next
  to it;
- the memories: none on Metal1 to Metal4 within 2 um of their outline, where
  their pins and obstructions are;
- the spare cells: none on Metal1 and Metal2 within 1 um, so that a
  metal-only change reaches their pins without new Metal1 round them.

The memory data and address inputs where hold is thinnest (+0.107 ns at the
fast corner in the sign-off of release 1.2, on a token memory input) are not
kept out. In the flow's extraction the thinnest hold rises with the fill,
from +0.017 to +0.049 ns, since the data nets gain more delay than the
clocks, which the keep-out holds. Some memory inputs still lose a few ps
(129 of 789, at most 3 ps), so ``make fill-effect`` takes each endpoint's
loss into the bound on the sign-off hold. The beam loop's nets are not kept
out either. Its registers lose up to 0.072 ns of setup in the flow's
extraction (``u_beam.threshold[16]``, 0.858 to 0.786 ns), against about
0.9 ns of sign-off margin, and the bound takes the largest loss at any
endpoint. What each keep-out costs, as fill removed (percent of the die,
run 29):

================== ====== ====== ====== ====== ====== =========
Keep-out           Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
================== ====== ====== ====== ====== ====== =========
clock trees        0.63   2.82   2.56   6.35   1.41   5.38
memories           0.98   0.92   0.96   1.21   n/a    n/a
signal pins        0.03   0.06   0.05   0.03   n/a    n/a
spare cells        0.05   0.07   n/a    n/a    n/a    n/a
================== ====== ====== ====== ====== ====== =========

A fill shape that meets a keep-out is removed whole, so the cost is larger
than the keep-out's own area, most of all for the 10 by 5 um shapes of
TopMetal1.

Density reached (``make density``, run 29; windows of 800 by 800 um at a
step of 400 um, 21 on this die):

========== ======== ============ ============ ============== ============
Layer      Global   Of it, fill  Lowest       Highest        Limits
                                 window       window
========== ======== ============ ============ ============== ============
Activ      35.39%   1.72%        32.34%       36.99%         35-55%,
                                                             25-65%
GatPoly    24.85%   0.04%        22.99%       30.22%         15% min
Metal1     43.73%   17.94%       41.64%       49.01%         35-60%,
                                                             25-75%
Metal2     42.69%   26.71%       26.16%       57.69%         as Metal1
Metal3     41.14%   21.20%       26.34%       50.84%         as Metal1
Metal4     42.01%   22.89%       27.60%       52.83%         as Metal1
Metal5     46.28%   30.03%       33.26%       50.48%         as Metal1
TopMetal1  35.55%   25.16%       30.15%       38.60%         25-70%
TopMetal2  0.00%    none         0.00%        0.00%          the chip's
========== ======== ============ ============ ============== ============

Activ is the tightest. Only about 4% of the die is free of cells (the strips
between the core and the die edge and three gaps beside the memories), and
fill may not cover a cell, so the fill adds 1.7 points and the layer ends
0.4 points over its minimum. GatPoly meets its minimum without fill.

Where the fill lives. The metal fill is held in the database as fill, so
the DEF carries it, the GDS streams it to each metal's fill datatype, and
the sign-off command's routing trace checks it for shorts. Activ and GatPoly
have no routing layer, so their fill is drawn in the GDS alone, as shapes of
the top cell. The flow's extraction counts the metal fill and the sign-off
command's does not (run 28). The final stage's timing, the ECO stage's
timing and every SPEF of the views therefore include the fill, and the
sign-off slack and power figures do not. ``make fill-effect`` bounds the
fill's effect on those figures: it times every endpoint with the flow's
parasitics of each routed revision with and without its fill, applies the
change to the sign-off slack, and adds the fill's capacitance times the
workload's activity to the sign-off power.

The ECO. The Activ and GatPoly fill of both revisions is the same, since it
follows the cells, which do not move. The ECO stage takes the base's fill on
Metal2 to Metal5 out before it routes, so the new wires meet no fill, and
draws those layers again with the same rules and keep-outs once routing is
done. The fill then differs from the base only near the changed wires.
Metal1 and TopMetal1 keep the base's fill. The stepping's changed masks are
therefore Metal2 to Metal5 and Via1 to Via4, with the fill of Metal2 to
Metal5. A new Via1 brings Metal1 of its own, but it lies inside the spare
cell's pin, so the Metal1 mask does not change (``make eco-layers``
compares each layer merged with the cells, run 29). The frozen check's
``base_layers`` holds the cells and their places, not the metal fill (a trial
with one fill shape removed passed it), so the refill is allowed.

Antenna diodes. The base takes no spare antenna diodes. A metal-only change
can fix an antenna fault on a new net by a jumper to a higher layer next to
the gate, and the ECO stage fails on any antenna fault, so a fault would be
seen before sign-off. The release 1.2 ECO had none, with new nets of at most
a few hundred um. Adding diodes to the clusters would place the base again
for a need that has not been shown, so the item stays open.

Clock structure
~~~~~~~~~~~~~~~

The ``clk`` pin sits at the south centre. A trunk runs to the die centre and
splits to the four quadrants, the north centre and the beam region. The macros
are clocked about 0.4 ns ahead of the registers around them. ``ring_clk`` stays
in the south centre with its few hundred registers. The leaves of the beam
loop's gate, of the ``ring_clk`` gates and of every free area tree keep no
more than seven sinks, so that a spare flop can be moved onto a leaf of
another clock in metal under the kit's fanout limit of eight. The tree
builder is given ``sg13g2_inv_8`` as its leaf cell and sizes the leaves by
load afterwards; with it the levels above the leaves come out lighter (the
compact derivative from release 1.5, the delivered outline from release
1.6, whose clock network draws 13.93 mW in the workload against release
1.4's 14.89 mW; runs 71 and 75).

Clocks and resets
-----------------

============ ======================================= ===============================
Name         Kind                                    Figure
============ ======================================= ===============================
clk          core clock                              8.695 ns in func (7.692 ns at
                                                     130 MHz), 50 ns in shift
ring_clk     register ring clock, asynchronous       50 ns
func         functional mode                         setup at slow, hold at slow and fast
shift        scan shift at 20 MHz on both clocks     same uncertainty and derates
============ ======================================= ===============================

Uncertainty is 0.26 ns for setup and 0.05 ns for hold, with a 5% derate on
cells and nets, early and late. The only paths between the clocks are the
FIFO's Gray pointers and data, the status bits and the resets, each through a
synchronizer.

``rst_n`` is sampled by ``clk`` as well as released through a synchronizer, so
that its assertion first turns off every macro enable and only a cycle later
clears the other registers. ``ring_rst_n`` and ``dma_rst_n`` are asserted
asynchronously and released through synchronizers. In a test mode
(``scan_mode`` high) the synchronizers are bypassed so that the resets are
controlled from their pins.

Full scan uses the kit's scan flip-flops in eight chains, with the ring
domain on chains of its own. Clock gates are the kit's scan-enabled gate and
are open in shift.

Clock gating
~~~~~~~~~~~~

The decoder is busy for about 300 of the 1,150,000 ``clk`` cycles of a 10 ms
frame. In release 1.0 only the lanes and the beam loop were gated, and 5,300
of the 7,972 flip-flops stayed clocked between passes, which set an
always-on power of 32.5 mW (run 15). From release 1.1 every unit is gated,
so that between passes only the synchronizers, a few status and pointer
registers and the ring's word path see a clock edge.

Every gate is an instance of the ``clock_gate`` wrapper (the kit's
``sg13g2_slgcp_1``: a latch on the enable, open while the clock is low, and a
test enable ``SCE``). Its enable is a combinational function of registers and
ports of the same clock, formed in the cycle before the edge that it passes,
and timed by the clock-gating checks of the sign-off timing. A register under
a gate keeps its value when the gate is closed, so each enable below covers
every cycle in which a register of its group can take a new value. The
function at the ports is that of release 1.0, cycle for cycle, with one
difference at a port, which the interface note states: ``dma_out_data``
holds the last beat while ``dma_out_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 26 9 30 35

   * - Gate (instance)
     - Clock
     - Registers
     - Enable
   * - ``g_lane[n].u_lane.u_clock_gate``
     - clk
     - all of the lane, the memory pin registers included
     - ``pass_active``, ``clear_active``, an arc load to this lane, ``score_write``, or any memory enable, read or write register high
   * - ``u_beam.u_clock_gate``
     - clk
     - beam loop
     - ``pass_active``, which rises with ``fetch_start``, in the cycle that resets B and T
   * - ``u_intake.u_clock_gate``
     - clk
     - all of the score intake
     - a beat taken (``score_valid`` and ``score_ready``), or scores going out
   * - ``u_sequencer.u_config_gate``
     - clk
     - run, report, beam, arc counts, thresholds, arc load registers
     - a register write applied from the FIFO, or an arc word going out
   * - ``u_sequencer.u_pass_gate``
     - clk
     - token clear, pass control, seed, norm, total, frame number, the four bases of the candidate sums
     - a clear starting or running, a frame's first or last beat taken, ``pass_busy``, ``pass_active``, ``fetch_start``, ``pass_end``, or ``bases_due`` (seed, norm or beam changed at the last edge)
   * - ``u_history.u_clock_gate``
     - clk
     - memory pin registers, read data, the owed zero
     - a write, a read or an owed zero of word 0, a pin register high, the cycle after an access, and the cycle after the memory was enabled
   * - ``u_confidence.u_queue_gate``
     - clk
     - the 48 queue entries
     - a final token from any keyword lane
   * - ``u_confidence.u_test_gate``
     - clk
     - pointers, counts, pass snapshot, test pipeline
     - a final token, ``pass_end``, a test popping, or a test in any of the three stages
   * - ``u_detection_queue.u_clock_gate``
     - clk
     - pointers and count
     - a push, or words in the queue
   * - ``u_detection_queue.u_word_gate``
     - clk
     - the eight words
     - a push
   * - ``u_dma.u_stage1_gate``
     - clk
     - stage 1 data
     - ``dma_in_valid``
   * - ``u_dma.u_stage2_gate``
     - clk
     - stage 2 data
     - stage 1 valid
   * - ``u_ring_node.u_clock_gate``
     - ring_clk
     - CTRL, BEAM, ARC_COUNT, THRESH
     - a ring write to this node
   * - ``u_crossing.u_entry_gate``
     - ring_clk
     - the 32 FIFO entries
     - a push from the ring or the image

Granularity. The target needed most of the tree stopped between passes, so
each gate takes a whole unit or the largest group of a unit that shares one
reason to move, and sits at the root of that group's branch: the branch
stops with it, not only the registers' clock pins. Finer gates, one for each
register group that shares an enable (each threshold word, each queue entry,
each FIFO entry), would save more on the sustained workload but add a gate
and a branch each, and the registers keep their enable multiplexers either
way. The queue entries, the FIFO entries and the DMA data have gates of
their own because they are the largest groups with the rarest enables.

On the free clocks stay the reset synchronizers, every synchronizer of the
crossing (pointers, status, reset states), the crossing's pointers, image
state (``image_pending`` among them) and lost-write logic, the ring node's word path and lost-write bit,
the sequencer's six status bits and ``bases_due``, the DMA valid bits, and
the history's two access flags: about 60 ``clk`` and 60 ``ring_clk``
registers. The synchronizers must see every edge, the ring word path
forwards a word in every ring cycle, and the rest are single bits whose
gating would cost more in enable logic than it saves. The memories' clock
pins stay on the free clock: the kit's memory model draws no clock power
with its enables low, and their branch is only 16 pins.

Wake-up. A port event opens its gate in the cycle in which it arrives:
``score_valid`` with ``score_ready`` opens the intake, and the frame's first
and last beats open the pass gate, ``dma_in_valid`` opens stage 1, and a ring
write opens the register file on the ring clock. The enable from the port
passes through one AND gate and the gate's latch, so no cycle is added, and a
pass still starts five cycles after its last beat. The sustained workload's
longest interval between frame starts (first beat to first beat, which the
bench measures) stays at 292 cycles and the finish time at 272 cycles, the
release 1.0 figures (limits 300 and 280). The port
enables are timed against the input delays of the interface note (3.5 ns for
the scores, 4.8 ns for the DMA bus, 20 ns for the ring).

Resets. Every gate whose registers have a reset is also open while that
reset is asserted (the enable has a term ``!rst_n`` of its domain's
synchronized reset), so its registers see clock edges during a reset as a
free register does. A reset that is already low when the clocks start, with
no falling edge, then still ends in the reset state, in simulation from any
start as in the circuit, and every gate's latch holds a known value when the
reset ends. Registers with a reset clear through their asynchronous pin
whether their gate is open or not. A register without a reset keeps its value
through a reset, as before. Every enable is formed from registers of its own
clock and reset or from ports, so a reset of one domain alone leaves the
other domain's gates as they were. When ``rst_n`` falls, the early reset
copy turns the memory pin registers off one cycle ahead of the rest of the
core, as in release 1.0: a pin register that is high holds its own gate open
(the lane's and the history's enables have a term for each of them), so it
falls at the next edge, and one that is low stays low, since its next value
is the early reset copy ANDed with its request. The ``!rst_n`` term opens
the gates a cycle later, with the core reset. The first cycle after a reset
ends sees each gate's enable from the reset values of its registers.

Crossings. The FIFO entries are written under the ring gate and read on
``clk`` only below the synchronized write pointer, so the gate closing after
a push changes nothing that the core reads. The pointers and every
synchronizer run on the free clocks.

Scan. ``scan_en`` drives every gate's ``SCE``, so all gates are open in
shift and capture is gated as in function. A gate's own latch and enable
logic are tested through the registers that feed its enable.

Floorplan and tree. The clock tree script moves each gate to the median of
its registers before the tree is built, builds the tree below each gate
first, and then the area trees, so that the area trees see the gated
branches' delay and balance them against the free registers. ``ring_clk``
gates get their trees in the same way. The trunk, the area tap buffers and
the delay buffers of the area balance stay on the free clock, as do the
memories' branches. The port registers (score intake, detection queue, DMA
stages) stay within 0.3 ns of the mean ``clk`` latency at their area.

RTL freeze
----------

The RTL is frozen at commit df6f9a1. At that commit the bench covers every
line and branch of the RTL and catches all 30 drawn mutants and all 20 in
control logic, and the routed design has been through a whole sign-off run.
From then on an RTL change needs a reason from a report, a review or a
failing test, given in its commit.

Release 1.1 changes the RTL once, at commit bcd5d0e, for the clock gating
above. The reason is the idle power report of run 15 (``make always-on`` on
release 1.0): 32.5 mW at one frame every 10 ms, nearly all of it clock power
of registers that stayed clocked between passes. The function at the ports,
the reference model, the test cases and the bench runs are those of release
1.0; the testbench files are unchanged.

The ECO revision
----------------

The next stepping adds an end-detection exemption to the prune rule. With
the exemption in force, a candidate in a keyword lane whose arc carries the
final flag is never pruned, and ``B`` and ``T`` update exactly as before. The
filler lane ignores the flag, since it has no keyword final state. With the
exemption off, every port and register behaves as in the base revision,
cycle for cycle. The base RTL stays as it is. The change is a patch in
``eco/`` that the build applies to a copy of the sources.

Register and synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL[2]`` (``end_exempt``) is a third bit of the ring node's CTRL register,
in the ``ring_clk`` domain. It resets to 0 with the ring half, reads back at
address 0x000 and is sent with CTRL in the register image. The core does not
take it from the FIFO. The bit is a level that changes only on a ring write,
so a two-flop synchronizer (``u_exempt_sync``, reset by the core reset) brings
it into ``clk``. The beam loop takes the synchronizer's output into
``exempt_pass`` in the cycle in which it resets ``B`` and ``T`` for a new
pass, so the exemption holds for the whole pass.

================================= ==================================================
Case                              Outcome
================================= ==================================================
CTRL[2] written during a pass     in force from the next pass start
CTRL[2] written near pass start   a write whose data word leaves the ring node at
                                  least six ``clk`` cycles before ``P`` counts for
                                  the pass, one that leaves after ``P-2`` counts
                                  from the next; in between either is allowed
core reset alone                  the synchronizer and ``exempt_pass`` clear. The
                                  ring node keeps the bit, the synchronizer takes
                                  it up again two cycles after the core reset
                                  ends, and the first pass after the image resend
                                  sets run runs with it
ring reset alone                  the bit clears at once, and the pass that starts
                                  after the synchronizer has followed runs without
                                  it, as with every other register after a ring
                                  reset
================================= ==================================================

Implementation
~~~~~~~~~~~~~~

The ECO is a metal-only change, made by a scripted stage on the routed base
database. No cell is added, removed, moved or resized, fill included, so the
stepping reuses every front-end mask of the base.

- The patched RTL is synthesized with the base script. That netlist is the
  reference of the ECO's function, and the equivalence check proves the
  routed ECO netlist against it.
- The netlist patch (``eco/netlist_patch.py``) is written by hand from the RTL
  patch, gate by gate in spare types, as the table of the spare cells gives.
  It reads and replaces base nets, which the patch script finds by their
  values over random register states. A replaced net keeps its driver, and
  its loads move to the spare that now drives them. No base logic becomes
  dead, so none is removed. Before it writes anything, the script checks
  every register input, gate enable and output of the patched base against
  the new netlist under 12,288 random states.
- The new registers are the spare flops that the script picks: one on the
  register file's gate in the ring node for ``control[2]``, two on the free
  ``clk`` at the crossing for ``u_exempt_sync``, and one on the beam loop's
  gate for ``exempt_pass``. Each already sits on a leaf of its clock and in a
  scan chain of that clock, so the ECO changes neither the clock tree nor the
  chains. The synchronizer's spares take the core reset in metal.
- The changed nets have their wires removed, global routing runs
  incrementally, and detailed routing follows. There is no timing repair,
  since a spare's drive cannot change in metal. This takes the guided
  methodology of the reference chapter on incremental placement (Chapter 7,
  Experimental Results, section 7.2.4, where only the changed part of a
  design is processed and the rest keeps its saved placement) to its limit:
  the saved placement is kept whole, and only the changed nets' routing is
  redone.
- The ECO's sign-off configuration holds the ECO to the routed base: the same
  cells in the same places (fill too), ports, pin shapes and order, outline
  and the clock tree, with no cell added, moved or resized.

Verification
~~~~~~~~~~~~

The patched bench keeps every base test and adds the ECO's own. The bench
takes twelve runs at most, so the ECO's test runs after the base's
``image_race`` test in one run (``+test=image_race,eco``). With the bit
clear it repeats base cases and expects the base output. With the bit set, a
keyword candidate below ``T`` whose arc is final survives and can reach a
detection, while ``B`` and ``T`` move as in the base. It writes the bit in
mid-pass, applies each reset alone, and sweeps the write over the phases of
``clk`` against ``ring_clk``. The reference model's ``eco`` option gives the
expected output.

Speed grades
------------

Release 1.4 adds a 130 MHz grade. The block is the same at both grades:
the same RTL, cycle for cycle the same at every port, the same outline,
pins and footprint, and one layout and one mask set for the base and for
its metal-only ECO. Only the clock period and what follows from it differ.

========= ========== ====================================== ===============================
Grade     ``clk``    Constraints                            Sign-off configurations
========= ========== ====================================== ===============================
115 MHz   8.695 ns   ``constraints/func.sdc``               ``kws_decoder``,
                                                            ``kws_decoder-eco``
130 MHz   7.692 ns   ``constraints/func_130.sdc``           ``kws_decoder_130``,
                                                            ``kws_decoder_130-eco``
========= ========== ====================================== ===============================

Both grades read one body of constraints. The port budgets are absolute, so
at 130 MHz the score stream's 3.5 ns leaves 4.19 ns inside the block and the
DMA bus's 4.8 ns on each side leaves 2.89 ns into and out of its stages. The
bounds on the reset and crossing paths stay below one period, at 8.0 ns for
115 MHz and 7.5 ns for 130 MHz. Scan shift stays at 20 MHz and ``ring_clk``
at 50 ns. Setup is judged at the slow corner (1.08 V, 125 C) with 0.26 ns
of uncertainty and 5% OCV, hold at the fast corner, at both grades.

Synthesis maps the RTL for 115 MHz, as in release 1.3, so that the netlist
from which the ECO's patch reads its nets is unchanged. The layout is
closed against the 130 MHz constraints and signed off against both. Setup
repair keeps 0.1 ns in hand, since the fill costs a near-critical endpoint
up to 0.06 ns in the flow's extraction and the sign-off extraction leaves
the fill out.

Release 1.3 at 130 MHz
~~~~~~~~~~~~~~~~~~~~~~

We timed release 1.3's routed and filled base and ECO with the sign-off
command's timing checks at 7.692 ns (run 33). One endpoint fails. The table
gives the worst setup endpoint of each class at the slow corner, and the
same with that endpoint's own loss with the fill added (``make
fill-effect``'s lists of release 1.3).

==================================== ========= ========= ============================================
Class                                Slack     With fill Cause
==================================== ========= ========= ============================================
score stream into the pass gate      -0.093    -0.153    port budget from the mean latency, a gate
                                                         clocked 1.15 ns ahead of it, and a 0.62 ns
                                                         hold delay cell on ``score_valid`` in the path
token memory reads                   +0.007    +0.001    memory clock to ``B_DOUT`` of 6.95 ns at the
                                                         slow corner, then one buffer to the register
beam loop (``B``, ``T``, groups)     +0.108    +0.074    23-bit comparisons and the one-hot select
lane sums and candidates             +0.177    +0.122    sum stage adders
sequencer pass state                 +0.244    +0.215    base sums after a seed or norm change
arc memory reads                     +0.273    +0.234    memory read into the operand registers
confidence and detection             +0.281    +0.203    final-token tests
history word                         +0.379    +0.359    ``seed`` plus ``total`` into the data register
score intake and ports               +0.444    +0.410    beat registers
detection ports                      +0.619    +0.587    4.3 ns output budget
other clock-gate enables             +0.693    +0.632    gate enables from registers
DMA stages and ports                 +0.973    +0.957    4.8 ns budgets on both sides
ring and crossing                    +1.158    +1.101    Gray pointer logic on ``clk``; the bounded
                                                         crossings have +2.5 ns or more
==================================== ========= ========= ============================================

The ECO's figures are the base's within 8 ps, with its loop registers,
exemption spares included, at +0.100 ns. Hold at the fast corner does not
depend on the period and stays at +0.107 ns (the token memories' data
inputs).

Fixes
~~~~~

The layout stages time with the kit's own cell Liberty, which is slower
than the one the sign-off command reads. In that view release 1.3 misses
7.692 ns at 134 endpoints (179 with their fill losses, worst -0.305 ns),
among them the beam loop (-0.209 ns), the sequencer's beam bases and the
history word, although the sign-off command finds only the pass gate. We
therefore close the layout against 7.692 ns in the flow's view, the
stricter one, and keep each fix at its cause.

- Score stream into the pass gate. The pass gate's enable takes the first
  and last beat of a frame, which depend on ``score_valid`` and
  ``score_last`` through the handshake. The port's input delay counts from
  the registers' mean latency, while the gate sits at the root of its
  branch. Hold repair in release 1.3 put a 0.62 ns delay cell on the
  port's input buffer, which every load of ``score_valid`` shares. With the
  130 MHz constraints, setup repair sizes the enable path and hold repair
  takes a smaller delay cell there.
- Token memory reads. The memories stay clocked about 0.4 ns ahead of
  their registers, and repair sizes the read buffers.
- Beam loop, sequencer bases, history word and lane sums. Repair at 130
  MHz sizes and buffers these paths. The loop keeps its comparisons; a
  comparison of logarithmic depth would have been the next step had the
  layout missed, at the cost of a new ECO mapping.
- The reset and crossing bounds come down to 7.5 ns at 130 MHz.
- Setup repair keeps 0.1 ns in the flow's view, which lies below the
  sign-off command's at every near-critical endpoint. The fill is judged
  endpoint by endpoint with ``make fill-effect``, since it costs some
  endpoints more than that (up to 0.29 ns, at slack far above the worst).

The synthesized netlist is release 1.3's, and so is the RTL. The ECO's
patch script now takes each exempted lane's prune-term gates from the beam
cluster sited for that lane while it lies within the loop's 120 um reach,
since in the new placement one lane's terms had taken another's cluster.

Costs, clock tree, spares and fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fixes add repair cells and no RTL logic. The synthesized netlist is
release 1.3's (31,552 logic cells). Release 1.4's routed base had 47,609
cells against 47,069: setup repair's resized, cloned and re-mapped logic (+453)
and buffers (+176), 14 more antenna diodes, and 41 fewer hold delays and 43
fewer clock-tree cells with the new placement. At 115 MHz the workload
takes 50.30 mW without fill (50.53 mW in release 1.3), since the clock
tree lost cells. Hold at the fast corner is +0.089 ns (+0.107 ns), on an
arc memory's data input.

The clock tree keeps its structure and targets: memories about 0.4 ns
ahead of their registers, the beam loop's gated registers 0.25 ns ahead of
the lanes' (0.31 ns after the tree), and port registers within 0.3 ns of
the mean latency (0.12 ns at the slow corner). No register is skewed
beyond these, and no skew buffer goes on the free clock, which carries most
of the always-on power.

The spare cells keep their 412 cells, types and names. Each cluster's site
follows the placed logic that it serves, so the clusters sit 15 um on
average (43 um at most) from release 1.3's. The ECO's patch takes each
exempted lane's prune-term gates from that lane's beam cluster, within the
loop's 120 um reach. The fill plan is unchanged. Activ stays at 35.40%
global density with the repair cells (35.39% in release 1.3), and the
lowest Metal2 window at 25.32%.

Compact derivative
------------------

Release 1.5 adds a derivative of the block for a chip floorplan that needs
it smaller: the same RTL, synthesized netlist, function, interface,
constraints and pins, in an outline at 65% starting utilization of scan
cells and macros (50% in the delivered outline). The delivered outline
stays the released one, built and signed off as in release 1.4. This
section is the derivative's plan, with the estimates that its runs check;
the runs record (``runs/compact-floorplan.rst``) sets the measured figures
beside them.

========================= ========================= =========================
Item                      Delivered outline         Compact derivative
========================= ========================= =========================
Starting utilization      50%                       65%
Core                      2,977.44 x 1,489.32 um    2,611.68 x 1,304.10 um
Die                       2,997.60 x 1,512.00 um    2,631.84 x 1,326.78 um
Die area                  4,532,371 um2             3,491,860 um2 (goal
                                                    3,500,000)
Centre band               646 um high               461 um high
Make                      ``make ...``              ``make OUTLINE=compact ...``
Sign-off configurations   ``kws_decoder``,          ``kws_decoder_compact``,
                          ``kws_decoder-eco``       ``kws_decoder_compact-eco``
========================= ========================= =========================

The flow is the same; ``flow/outline_compact.tcl`` replaces the floorplan
settings that differ, and the build folders are ``build/kws_decoder_compact``
and ``build/kws_decoder_compact-eco``.

Outline
~~~~~~~

The scan cells take 741,378 um2 and the sixteen macros 1,474,823 um2, so at
65% the core is 3,409,540 um2, or 2,612 by 1,305 um at 2:1. The core's
width is rounded up to a site and its height is the area over that width to
the nearest row (345 rows), so the die, with the delivered margins of
10.08 um east and west and 11.34 um north and south, stays under its goal
(rounding both up can put it a row over).

The memories keep their sizes (arc 596.48 by 118.78 um, token 685.49 by
219.77, score 419.95 by 136.97, history 416.64 by 191.34). The delivered
north inner tier, with three token memories and lane 4's arc memory, needs
2,653 um with its gaps, so it cannot stay. Within 2,612 um:

- an inner tier takes at most three token memories (2,056 um and two gaps
  of at least 60 um) and no fourth memory beside them;
- a token memory in an edge tier would make that side 83 um taller, which
  the centre band cannot give up;
- the north edge tier keeps its five memories (2,453 um) and needs two gaps
  for the 67 score pins, 64 um of pins each at four tracks, so its side
  gaps close from 19.2 um to 9.6 um, which leaves 70 um a gap;
- the south edge tier keeps its four memories and its gap for the 91 south
  pins.

Tiers
~~~~~

The tiers keep their structure: two on each long side, the edge tier
against the core edge, the inner tier facing the centre band, a channel of
at least 60 um between them, macro pins facing the logic.

- North edge tier, pins facing south: lane 2's arc and score memories, lane
  4's score memory at the centre, lane 3's score and arc memories, as
  delivered. The score pins enter in the two gaps beside lane 4's score
  memory.
- North inner tier, pins facing south: lane 2's token memory at the west
  corner, lane 4's token memory at the centre, lane 3's token memory at the
  east corner, with two gaps of 277 um into the centre band.
- South edge tier, pins facing north: lane 0's arc and score memories, the
  gap for the south pins (559 um), lane 1's score and arc memories.
- South inner tier, pins facing north: lane 0's token memory, lane 4's arc
  memory, the history memory just east of the centre, lane 1's token
  memory, with three gaps of 75 um.

Rows narrower than a strap pair (79.6 um) are cut in the delivered
outline, so that no rail is left unfed. In the derivative the score pins'
gaps (60 um of rows) and the south inner gaps (66 um) would then leave
whole row heights without a row, which the sign-off placement check does
not handle (run 42). Rows are kept down to 50 um: each of these segments
holds a VDD and a VSS strap. The south inner gaps take a placement
blockage, as cells there crowd the gaps' vertical tracks.

Lane 4's arc memory is the one that moves across the band. Its read is
registered at its pins (the Arc stage), and what leaves it is the arc
word's token and score addresses, which reach lane 4's token and score
memories a stage later (the Read stage), a stage that none of release
1.4's worst timing classes contains. Lane 4's sum stage, whose operands
come from its token and score memories, stays north of the beam region
beside both. Moving the token memory instead would have put the sum
stage's two operands on opposite sides of the band.

The centre band is 461 um high (646 um delivered). The beam region keeps
its size from the measured cell area at 55% fill (306 um, as in release
1.4), which leaves about 77 um of the band above and below it, against
170 um delivered. Lane 4's logic, the score intake and the DMA bus use
that room and route over the region; the region is a placement fence,
not a routing blockage. Each lane's logic sits between its memories and the
centre as before: lane 0 south-west, lane 1 south-east, lane 2 north-west,
lane 3 north-east, lane 4 north centre. The score intake is at the north
centre, and the ring node and detection queue at the south centre beside
the south pins. Lane 4's arc memory takes room at the south centre that
the configuration crossing and the confidence unit had, so placement
spreads them into the band beside it. DMA stage 1
and stage 2 stay within 150 um of the west and east pins, which are centred
on the band (129 pins over 215 um each).

Routing
~~~~~~~

Signals route on Metal1 to Metal5; the memories block Metal1 to Metal4
over their area, and Metal5 carries the east-west supply straps (1.6 um
every 30.24 um) over everything. Horizontal signals use Metal3 and Metal5,
vertical ones Metal2 and Metal4, at 0.42 and 0.48 um pitch, less the
global router's reserve (Metal2 half, Metal3 35%, Metal4 and Metal5 10%).

============================ ============ =========== ======================================
Channel                      Tracks       Demand      What crosses it
============================ ============ =========== ======================================
North channel, east-west     about 210    about 110   lane 2's and lane 3's arc memory buses
(60 um)                                               to the inner tier's gaps
South channel, east-west     about 210    about 110   lane 0's and lane 1's arc memory buses
(60 um)                                               and the south units' spill
North inner gaps (277 um),   about 800    about 700   the edge tier's buses of lanes 2, 3
north-south                                           and 4 and the score intake's writes
South inner gaps (75 um),    about 160    about 200   lane 0's and 1's edge buses; the south
north-south                                           pins (91) in the gap west of the history
Band beside the beam region  about 570    about 330   the DMA bus (129 bits), the lanes'
(2 x 77 um), east-west                                carries into the loop and ``B``/``T``
                                                      back; over the region another 650
                                                      Metal5 tracks
Band west and east of the    about 1,570  about 400   the DMA bus and lanes 0 and 2, or 1
beam region, east-west                                and 3, carries
============================ ============ =========== ======================================

The DMA bus runs east-west through the band and crosses the north-south
buses of every lane: lanes 2 and 0 west of the beam region, lanes 3 and 1
east of it, and lane 4's arc bus, which crosses the band west of the beam
region from the south inner tier to lane 4's logic. Crossings are on
other layers (Metal3 and Metal5 against Metal2 and Metal4), and the DMA
bus also crosses over the beam region on Metal5. The south inner gaps are
the tightest: each holds two or three columns of the grid's vias from
TopMetal1 to the rails, which take about a quarter of its vertical tracks,
so we expect the global route's overflow there, within the free tracks
that the router's reserve keeps.

Timing estimates
~~~~~~~~~~~~~~~~

At the slow corner with 5% OCV and 0.26 ns uncertainty, at 115 MHz
(8.695 ns); the layout is closed at 130 MHz (7.692 ns) as in release 1.4.

- Beam loop. The carry registers, accumulators, ``B`` and ``T`` stay in a
  306 um region at the same fill, so the loop's wire is release 1.4's and so
  is its slack: about +1.4 ns at 115 MHz and +0.4 ns at 130 MHz at sign-off.
- Token read. The read takes 6.70 ns to the memory's output, which leaves
  about 1.2 ns for wire and setup at 115 MHz. The register stays at the
  pins, so the wire is a few tens of microns as before, and the memories
  stay clocked about 0.4 ns ahead of their registers (the tree's target
  is 0.42 ns, within 0.30 to 0.55 ns): no change in slack.
- Hold. The memories need about 1 ns of hold on data and address at the
  tree's slew. Release 1.4 has 1,490 delay cells, most of them on the
  memory inputs, and their count follows the lead more than the wire, so
  we expect about as many.
- Port paths. The DMA pins stay in the band on the west and east edges
  (now 1,327 um high), within 150 um of their stages, as delivered. The
  score pins now enter above lane 4's token memory and reach the band
  through the inner tier's gaps, about 200 um further than delivered:
  about 0.1 ns of the 4.19 ns left inside the block at 130 MHz. The south
  pins keep their way north through the gap west of the history.
- Port registers: within 0.3 ns of the mean latency; the trunk is shorter.

Supply feeds and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~

The chip's TopMetal2 rails cross the block east-west every 150 um, VDD a
quarter pitch above the south edge. On a die 1,326.78 um high that gives 9
VDD and 9 VSS rails (10 and 10 delivered), each feeding the 35 or 34
TopMetal1 straps of its net, so 621 feed points against 790. The power is
about the same, so each feed carries about a quarter more current, and we
expect a static drop of about 0.1% (0.075% delivered) against 3%.
``scripts/power_sources.py`` writes the points from the routed DEF into
``signoff/kws_decoder_compact.supply.toml``.

Spares
~~~~~~

The same 21 clusters, 412 cells and types. Each cluster's site follows the
placed logic that it serves; where that falls on a memory or within half a
band of it (lane 0's registers lie round its token memory) the site moves
beside the memory, as in the delivered outline.

In the delivered outline each beam cluster stands at the loads of its
lane's carry valid register, and the ECO's prune-term gates for lanes 1 to
4 found their own cluster within 24 to 98 um. In the smaller band the
first compact placement put lane 2's and lane 4's prune terms 134 and 186
um from their clusters, beyond the loop's 120 um reach, and the crossing's
ring half spread west, 545 um from the image logic that the ECO extends,
against the patch's 300 um. The derivative therefore sites these five
clusters on the synthesized nets that the ECO patch rewires (lanes 1 to 4
prune terms and the image side of the FIFO entry's bit 2, as the patch
report on the current synthesized netlist names them), and the ECO stage checks that its patch rewires
exactly those nets (``scripts/spare_sites_check.py``). Lane 0 holds the
filler and takes no exemption, so its beam cluster stays at its carry.

Fill and density
~~~~~~~~~~~~~~~~

The cells take about 28% of the free core instead of 22%, and the memories
43% of the core instead of 33%, so there is less room for fill between
denser routes. With the delivered fill plan the second floorplan's base had
Metal2 at 33.98% global density, against the kit's 35% (Metal3 35.39%,
Metal4 36.80%). The derivative's fill on Metal2 to Metal4 keeps the kit's
0.42 um spaces, to wires and between shapes, where the delivered fill keeps
0.6 and 0.5 um (``flow/fill_rules_compact.json``). On the same routed base
that raised the Metal2 fill from 444,752 to 496,122 um2, about 1.5 points
of the die. Release 1.5's first candidate also drew 0.6 um squares (526,786
um2), which the kit's extra rules refuse: a filler shape on Metal2 to
Metal4 must be 1 um wide (MxFil.a1, runs 55 and 56), so the squares stay
at 1 um and over; with them the kit's whole deck finds no marker on either
filled GDS of release 1.5 (runs 66 and 67). Activ rose to 37.94%
(35.40% delivered) on that base, with the memories' larger share of the
die.

Power
~~~~~

Placed cells about release 1.4's 47,609, with fewer repair buffers for the
shorter wires. Wire length about 3.5 m against 3.95 m (the square root of
the area ratio on the global nets). The workload at 115 MHz about 0.5 mW
under release 1.4's 50.30 mW for the wire's capacitance, and always-on about
2.8 mW against 3.0 mW.

Measured (runs/compact-floorplan.rst): the wire came to 3.86 m, but denser
routes made its capacitance 4.4% higher, so the shorter wires saved
nothing, and with the delivered tree's ``sg13g2_inv_16`` leaves the
workload was 50.56 mW (run 44). The derivative's tree builder is therefore
given ``sg13g2_inv_8`` leaves, for which it builds lighter levels above
them: the clock tree drew 13.49 mW against 14.89 mW delivered, the
workload was 48.99 mW (49.11 mW with fill) and always-on 2.27 mW in
release 1.5 (runs 54 and 62). In release 1.6, whose delivered outline takes
the same leaves, the derivative's workload is 48.49 mW (48.61 mW with fill)
against 49.24 mW delivered, and always-on 2.20 mW (runs 75 and 80).
