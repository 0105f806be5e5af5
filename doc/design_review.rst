Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each worked concrete cases
through it and reported faults with a failing case. A second set of cases was
later found by reading the plan and the requirements. Every finding below has
been fixed in the specification, and each fix is covered by the named
testbench run (``+test=NAME``) or flow run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A keyword token that idles in a self-loop from frame 1000 reads a
       duration of 0 at frame 1512 and a rewritten history word, so the test
       passes on noise. A start equal to the current frame also gives 0.
     - serious
     - Keyword tokens older than 500 frames are dead at the sum stage, and the
       confidence unit drops a token of zero duration.
     - ``+test=history``
   * - R2
     - Pass 0 after reset reads a token bank that nothing wrote. With random
       or all-ones memories every keyword state survives or a random best
       prunes everything. The same for destinations whose arcs are all pruned
       and arcs past a short graph's end.
     - serious
     - Both banks are cleared after reset and after a graph load, every
       reached destination is written (dead if nothing survived), a dead
       source makes no candidate, each lane has an arc count, the seed starts
       as a live zero.
     - ``+test=graph``, and every run at gate level from random and all-ones
       starts
   * - R3
     - A core reset after beat 17 makes the intake count beat 18 as beat 0
       for ever after, and a 4-cycle core reset loses about 8 DMA beats.
     - serious
     - ``score_last`` marks beat 31 and the intake resynchronizes on it after
       reset. The DMA stages have their own reset on the valid registers only.
     - ``+test=core_reset``
   * - R4
     - A beam write lands at arc cycle 120 while the threshold still holds the
       old best less beam, and its cycle of arrival varies by one clock.
       ``rst_n`` alone clears the core's copies while the ring keeps its own.
     - serious
     - Writes are applied only between passes, and after a core reset the
       ring half resends the whole register image before a frame is decoded.
     - ``+test=writes``, ``+test=core_reset``
   * - R5
     - The ring has no back-pressure and arc writes arrive faster than a
       handshake, so most writes of a load made during a pass or a reset are
       dropped silently.
     - serious
     - A 32-entry asynchronous FIFO, graph writes only while run is clear, a
       stated sustained rate, and a sticky lost-write bit.
     - ``+test=workload`` (full load at the full ring rate), ``+test=writes``
   * - R6
     - A late frame (last beat at 250) followed by an early one (last beat at
       424) ends 363 cycles after its last beat.
     - serious
     - The intake holds ``score_ready`` low on a frame's last beat until the
       previous pass has ended.
     - workload (``finish_cycles``)
   * - R7
     - The beam registers, 18 comparators and muxes fill 63% of 300 by 300 um
       before the tree and repair, and over 95% after.
     - serious
     - A region of about 400 by 400 um, about 55% full.
     - placement runs, region fill in the floorplan check
   * - R8
     - The sum stage from lane 2's token pins with the beam subtracted after
       the sum comes to 9.6 ns derated against 8.3 ns.
     - serious
     - The candidate and the candidate less beam are computed side by side and
       registered where the bus reaches the beam region.
     - worst sum-stage path in each placed timing report
   * - R9
     - A 24-bit candidate of -4,500,000 written as 23 bits reads back as
       +3,888,608 and prunes every lane.
     - minor
     - Saturate to 23 bits in the sum stage, 23-bit loop.
     - ``+test=saturation``, and model tests of the clamp
   * - R10
     - An unsaturated candidate less beam at the floor wraps to the top and
       prunes the next cycle.
     - minor
     - Best and threshold start at the floor, the subtraction saturates.
     - ``+test=saturation``, and model tests of the clamp
   * - R11
     - ``det_ready`` held low for many frames overflows the detection queue.
     - minor
     - Eight words, new words dropped when full, sticky overflow bit.
     - ``+test=stream``
   * - R12
     - Ring words in the two cycles after ``ring_rst_n`` rises are lost to
       every node downstream.
     - minor
     - The interface note requires four idle ring cycles after release.
     - ``+test=resets``, ``+test=sweep``
   * - R13
     - The ECO's new flops join clock leaves that the frozen clock-tree check
       counts.
     - minor
     - They are listed under the ECO configuration's exceptions with a reason.
     - ECO sign-off run
   * - R14
     - The token memory faced the back of the arc memory across a closed 60 um
       channel with one exit of 142 Metal3 tracks for about 93 nets.
     - minor
     - Token memories stand inward with their pins facing the logic, arc
       memories at the edge.
     - floorplan check (macro orientation and channels)
   * - R15
     - At the tree's real slew the macros need 0.94 to 1.13 ns of hold, so
       about 600 inputs need a delay cell even with the macros clocked early.
     - minor
     - Budgeted in the cell count, with room left in the channels.
     - hold repair in the routed runs
   * - R16
     - Four keyword lanes need 16 macros and a fifth lane site.
     - minor
     - The first synthesis pointed to four keyword lanes, so the floorplan and
       the beam loop were redrawn for five lanes and reviewed again (L1 to L5
       below).
     - lane-count table in the specification, floorplan check
   * - R17
     - The ECO's ring bit joins a ring_clk leaf already at the fanout limit.
     - minor
     - Free sites near the ring node and no more than 7 sinks on its leaves.
     - clock-tree report of the base run
   * - R18
     - 3,900 scan flops at 63.5 um2 already make 0.25 mm2, above the 0.4 mm2
       example's logic share.
     - minor
     - None needed beyond sizing the core from the first synthesis.
     - floorplan sizing from the synthesis report

Review of the five-lane plan
----------------------------

The redrawn floorplan, the six-way loop and the register map for four
keyword lanes were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Four keyword lanes of eight keywords can hold 32 live final tokens in a
       pass against a queue of 16, so keywords late in arc order are never
       tested. With 32 tests after a pass, register writes that wait for the
       confidence unit find no free cycle at the full frame rate.
     - serious
     - At most eight final states per keyword lane, a queue of 48 (at most 44
       are held while one pass is tested and the next queues), and only
       THRESH writes wait for the tests.
     - ``+test=stream`` (queue overflow), model tests of the queue and of the
       write rules
   * - L2
     - The register image grew to 41 entries against a 32-entry FIFO, so after
       a ring reset the image could fill the FIFO and host writes at the full
       rate were lost.
     - serious
     - The image sender pushes only while at least 27 entries are free, ring
       writes go first, and the interface note states the remaining cause of
       lost writes.
     - ``+test=resets``, ``+test=sweep``
   * - L3
     - The stated frame interval of 277 cycles did not follow from the pass
       timing, which allows a pass every 272 cycles.
     - minor
     - Corrected to 272.
     - workload (``frame_cycles``)
   * - L4
     - The hold budget of 600 delay cells counted three keyword lanes. Five
       lanes and the history have about 790 timed macro inputs.
     - minor
     - About 790 delay cells, and the bit masks are stated as tied high.
     - hold repair in the routed runs
   * - L5
     - A beam region of 450 by 450 um would be 37% full and leave only 87 um of
       the centre band for lane 4, the intake and the DMA bus, while the south
       centre group needs about 0.45 mm2 against 0.29 mm2 of room.
     - minor
     - The region is sized from the beam loop's measured cell area for 55%
       fill (306 by 306 um), and the south group spreads into the south
       channel and the lane 0 and lane 1 areas.
     - floorplan check (region fill), placement picture

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 20

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - A
     - With every filler token pruned the seed becomes dead and nothing is
       detected again until reset.
     - Fixed. When lane 0 writes no live token, the seed is its best candidate, pruned or not, and 0 when it made none.
     - ``+test=graph``
   * - B
     - An asynchronous ``rst_n`` changes a macro's address inside its hold
       window during a read, which can disturb arcs that are never reloaded.
     - Fixed. rst_n is sampled by clk, macro enables turn off through clocked registers, and the rest of the core is cleared a cycle later.
     - ``+test=core_reset``
   * - C
     - Graph writes sent just after run is cleared meet a pass still in
       progress.
     - Fixed. Graph writes wait in the FIFO until the pass ends and are then taken, since the run bit was cleared first.
     - ``+test=writes``
   * - D
     - With run clear while frames keep coming, the score stream's behaviour
       was undefined.
     - Fixed. While run is clear, beats are taken and discarded, and decoding resumes with the first frame whose first beat comes after run is set.
     - ``+test=writes``
   * - E
     - A core reset during a graph load loses writes without setting
       lost-write.
     - Fixed. The ring half sets lost_write when a core reset finds a graph write in the FIFO or one arrives during the reset.
     - ``+test=core_reset``
   * - F
     - Changing only an arc count revives old tokens.
     - Fixed. An ARC_COUNT write is a graph write: taken only while stopped, and followed by a token clear.
     - ``+test=graph``

ECO review
----------

The plan of the ECO revision (the specification's section on it, the RTL
patch and the routed base) was reviewed before the ECO's layout stage was
built, by a reviewer who had no part in the plan. It was given the
requirements, the specification and the plan, and worked through a write of
the bit in mid-pass and near pass start, each reset alone and both together,
the crossing in every phase, hold on the new registers at the fast corner,
scan order, clock leaves and the count of added cells.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the bit set, ``ring_rst_n`` held low across several frames. The
       bit clears at once and reaches the core in three cycles, but the core
       keeps run, BEAM and THRESH until the image after the reset, so passes
       run without the exemption and with thresholds set for it.
     - serious
     - None in the design. The requirements name a ring register bit with a
       two-flop synchronizer taken at pass start, which a path through the
       FIFO would not be. The interface specification now gives the outcome,
       and a host sets the bit again after a ring reset.
     - ``+test=eco`` (ring reset before a pass start and inside a pass)
   * - E2
     - THRESH written and then CTRL with bit 2 while passes follow each other
       back to back. THRESH waits in the FIFO, the bit does not, so passes run
       with the exemption and the old threshold.
     - minor
     - Documented under "Requests that meet" of the ECO revision, with the
       order a host should use.
     - ``+test=eco``, case ``eco_thresh_order``: THRESH of lane 1's keyword 1
       and then CTRL with bit 2, written while passes start every 272
       cycles; the probe keyword detects under the old threshold from the
       next pass start on, and THRESH lands after the last pass
   * - E3
     - The interface specification did not describe CTRL[2]: a write of
       0x0007 reads back 0x0003 in the base and 0x0007 in the ECO.
     - minor
     - Added: the register, its timing against pass start, each reset and the
       path outside the FIFO.
     - ``+test=eco`` (CTRL read back after each case, writes of 0xFFFB and 0xFFFC)
   * - E4
     - Changed registers found over random cycles: bit 2 of the 32 FIFO
       entries and the ring node's read word differ only in rare states, so a
       patch built from the changes seen would read CTRL[2] back as 0.
     - serious
     - Every endpoint in reach of the new registers is compared by proof,
       and a net of the base is reused only once proved equal.
     - ECO patch log (169 endpoints proved); ``equiv`` and ``rtl`` of the ECO sign-off
   * - E5
     - No ``clk`` leaf next to the ring node has room for both synchronizer
       stages under the fanout limit of eight.
     - minor
     - The stage takes the nearest leaf with room for both stages and
       places them by its buffer.
     - ECO run record (leaf of each new register); ``electrical`` of the ECO sign-off
   * - E6
     - New registers in the chain of their stripe make the clk chains differ
       by three, against the limit of two.
     - minor
     - Each new register goes into the shortest chain of its clock, the
       synchronizer pair first and as one unit.
     - Floorplan and scan check on the ECO's routed DEF; scan shift simulation of the ECO netlist
   * - E7
     - The ECO's sign-off configuration had no ``[frozen]`` table and no
       target for the cell count.
     - minor
     - Added the table (ports, pins, pin order, outline, clock tree, the new
       registers excepted) and a goal on cells added and moved, and the
       project's ECO check for macros and DMA registers.
     - ``frozen`` and ``goals`` of the ECO sign-off; ``make signoff``

Clock gating review (release 1.1)
---------------------------------

The clock-gating plan of release 1.1 (the specification's clocking section,
with the interface note) was read against the requirements by a reviewer who
had no part in it and saw no RTL, bench or flow. The review worked through
gates closing with a transfer between the clocks in flight, each reset alone
and a reset that is low when the clocks start, the first cycle after each
reset, a score beat, ring word and DMA beat arriving at a stopped unit, scan
entry and exit, the memories' early reset, and the clock tree and the ECO's
leaves. Where the finding was a gap in the documents and not in the design,
the fix is the text that closes it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - If ``score_ready`` were a register of the intake, its gate (open only
       for a taken beat or scores going out) could not raise it after the
       last-beat hold or at the end of a clear, and the stream would stall.
     - high as read; no fault in the design
     - ``score_ready`` is decoded from the intake's state, which changes only
       under its own enable, and from the sequencer's ``pass_busy`` and
       ``clear_active``; the specification's gate table says which registers
       each gate holds.
     - ``+test=workload`` (back-to-back frames, 292 cycles), ``+test=stream``
   * - G2
     - The beam gate's enable ``pass_active`` was not tied to the cycle that
       resets B and T and takes ``exempt_pass``; a later rise would prune
       with the last pass's threshold.
     - medium
     - ``pass_active`` rises with ``fetch_start``, in the cycle that resets B
       and T; stated in the gate table.
     - every bench run with a pass; ``+test=eco`` in the ECO bench
   * - G3
     - The ECO's synchronizer could join a gated ``clk`` leaf and miss
       CTRL[2] while the gate is closed.
     - medium
     - The synchronizer joins a free ``clk`` leaf (the ECO stage searches the
       leaves of the clock's own tree, which stops at gates), and every free
       leaf keeps a pin spare.
     - the ECO stage's clock report; ``make signoff`` (ECO sign-off, rtl and
       equivalence)
   * - G4
     - ``ring_rst_n`` alone while writes wait in the FIFO had no stated
       outcome.
     - medium
     - Stated in the interface note: writes the core takes within the two
       ``clk`` cycles in which it sees the ring reset are applied, the rest
       dropped without ``lost_write``. Unchanged from release 1.0.
     - ``+test=resets``, ``+test=reset_writes``
   * - G5
     - The clocking section gave 292 cycles as the frame interval, the pass
       timing 272 cycles between passes.
     - low
     - The section now says that 292 is the longest interval between frame
       starts that the bench measures, 272 the finish time.
     - ``+test=workload`` figures in ``make signoff``
   * - G6
     - The reset paragraph credited the token clear with opening the gates
       when ``rst_n`` falls, but the clear takes its reset value a cycle after
       the early reset copy.
     - low
     - Reworded: a memory pin register that is high holds its own gate open
       and falls on the next edge, one that is low stays low.
     - ``+test=core_reset``; the clock-gate bench (``make gate-check``)
   * - G7
     - The ECO note said passes starting two ``clk`` cycles after a ring
       reset run without the exemption; through the two-flop synchronizer
       and the capture at pass start only about six cycles are sure.
     - low
     - The interface note now says six cycles, with either outcome before.
     - ``+test=eco`` in the ECO bench (ring reset alone)
   * - G8
     - The beats in the first cycles after ``dma_rst_n`` rises had no stated
       outcome, against the rule that the bus is two cycles late.
     - medium
     - The reset table says beats in the first two cycles after release may
       be dropped, never altered, as the bench allows.
     - every bench run (DMA checker across ``dma_rst_n``)
   * - G9
     - If the "register image is in" flag sat under the sequencer's
       register gate, the end marker (outside the register classes) would
       never open it and no frame would be decoded after a core reset.
     - low as read; no fault in the design
     - The flag (``image_pending``) is on the free clock in the crossing;
       listed among the free registers.
     - ``+test=core_reset``, ``+test=resets``

Spare-cell review
-----------------

The spare-cell plan (the specification's spare cells and the metal-only ECO)
was read against the requirements by a reviewer who had no part in it, while
the first base with spares was being laid out. The reviewer also ran the
patch script on copies against that base. The cases included a spare flop
clocked between passes, a floating spare input, chain lengths in the scan
shift test, a spare far from the loop, spare outputs in the logic check, a
type with no free spare in reach, new flops joining leaves and chains in
metal, and the dead base logic that release 1.1's ECO removed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A cluster's cells went to the first row segment east of its site, so
       106 of 410 spare cells stood 83 to 1,455 um away, the crossing's
       clusters in the east, and the patch found no a21o or ``clk`` flop in
       reach.
     - serious
     - Row segments are ranked by their distance from the site, and the
       place stage fails when a cluster's centroid lies over 150 um from its
       site (a site on a macro tier moves to the nearest rows) or a cell over
       60 um from that centroid. The spare report gives both for each
       cluster.
     - place stage (``spares.txt``), run 24
   * - S2
     - Guide points averaged far drivers, so the exemption's mux2 and the
       lanes' NAND gates had no spare within the loop's 120 um reach.
     - serious
     - A gate that takes over a net is guided by that net's loads, a gate
       that feeds a flop by that flop, and the lanes' NAND gates by the
       prune term that they hold. The spare table lists two a21o.
     - ``make eco-patch``, run 24
   * - S3
     - The ECO's crossing entry named ``u_ring_node.control[2]`` and
       ``u_exempt_sync.first_stage``, which a metal-only ECO never creates,
       so the crossings check would fail.
     - serious
     - The entry names the spare flops that carry the two registers, as the
       patch report maps them.
     - crossings in the ECO's sign-off, run 24
   * - S4
     - Nets found by random-state signatures are not proved, and the
       patch's own check reused the searches' states, so a near-miss net
       (a write to address 0 of any node) could pass both.
     - medium
     - The check runs under fresh states, in every biased view, and the
       write decode is searched with the node and kind bits held. The proof
       is the sign-off equivalence of the routed ECO netlist against the
       patched RTL's netlist and the RTL, which a wrong net fails.
     - ``equiv`` and ``rtl`` in the ECO's sign-off, run 24
   * - S5
     - New long nets end on single small spare inputs, and a metal-only ECO
       can add no diode.
     - medium
     - None needed here: the ECO stage and the sign-off find no antenna
       fault. A later patch that meets one must hop layers; the base has no
       spare diode (listed open). Release 1.3 changes the front end for its
       Activ fill and was weighed again; the fill plan keeps the base
       without diodes, since adding them would place the base again for a
       need not shown.
     - ECO stage antenna check and ``antenna`` in the ECO's sign-off, runs
       24 and 29
   * - S6
     - Only two spare flops were on the free ``clk`` and the exemption takes
       both. Units with two gates have spare flops behind one only, and a
       flop moved to another leaf changes the frozen clock tree.
     - medium
     - The crossing's ``clk`` side now has four. A flop for another gate is
       moved to a leaf of that gate in metal, which the frozen clock tree
       check names; that ECO then lists the flop under its ``except``.
     - spare report, run 24
   * - S7
     - The ECO stage reported timing but failed on nothing, and a spare
       cannot be resized afterwards.
     - medium
     - The stage fails on negative setup or hold at either corner after
       routing, and ``make eco-paths`` reports the paths through the spares
       and into the beam loop's registers.
     - ECO stage, ``make eco-paths``, run 24
   * - S8
     - The metal-only claim rests on the DEF's cells, not on the masks.
     - medium
     - Not taken. The sign-off's ``base_layers`` item (the same cells in
       the same places, fill included) is the check of a metal-only change,
       and the project writes no check of its own for it.
     - ``frozen`` in the ECO's sign-off, run 24
   * - S9
     - 410 cells in the base serve no function.
     - medium
     - The spares are the release's purpose: the stepping reuses every
       front-end mask. Their cost is stated in the specification.
     - spare report, run 24
   * - S10
     - Lane and DMA spares took a reference register without a reset, so
       their ``RESET_B`` was tied high and ``Q`` unknown until a gate opened.
     - minor
     - The reference register must have a reset.
     - four-state reset check on the routed base, run 24
   * - S11
     - The two ``clk`` spares were not next to each other in their chain.
     - minor
     - A cluster's spare flops stay next to each other in one chain. Their
       leaf is the tree builder's, and their hold is timed.
     - chain list, scan shift on the routed ECO, run 24
   * - S12
     - The beam region's spares are not members of its placement group.
     - minor
     - Not changed: they are FIRM, and the region's fill counts every cell
       whose centre lies in it, spares included.
     - floorplan check, run 24

Fill review (release 1.3)
-------------------------

The fill plan (the specification's fill section, with the fill and ECO
stages that implement it) was read against the requirements by a reviewer
who had no part in it, on the first filled base. The reviewer also measured
that layout: the clock wire under each fill layer, the free clock tree's
capacitance and idle power with and without fill, every endpoint's slack in
both extractions, sliding density windows at a 25 um step, and the spacing
of fill to every other shape in three of ten columns of the die. The cases
were fill in a memory's obstruction, on a pin or against a wire, fill
coupling on the beam loop at the slow corner and into the memories at the
fast corner, fill beside the clock nets and the always-on figure, windows
beside the memories and in the densest routing, the ECO's wires through the
fill and the layers that the stepping changes, and the DRC run time.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The clock keep-out left TopMetal1 out over Metal5 clock wires, on a
       wrong oxide figure (0.85 um from Metal5 to TopMetal1, against 0.54 um
       from Metal4 to Metal5). 6.65 mm of the free tree's 21.7 mm of Metal5
       ran under TopMetal1 fill, which added 0.150 pF (3.5%) to the free
       clock nets and 0.024 mW to the idle power, 60% of the always-on
       room.
     - medium
     - TopMetal1 fill keeps 1.0 um off the footprint of every Metal5 clock
       wire, like the other layers next to a clock wire. It costs about 1.8
       points of TopMetal1 density, which stays far over its 25% minimum.
     - ``make always-on`` and ``make density``, run 29
   * - L2
     - The plan gave the beam loop's setup loss as the worst path's 0.032
       ns, but the loop's own registers lose more (``u_beam.threshold[16]``
       0.858 to 0.786 ns in the flow's extraction), and the largest loss at
       any endpoint is 0.288 ns on a lane's arc data input.
     - minor
     - The plan quotes the loop's own figures, and ``make fill-effect``
       bounds every sign-off slack by the largest loss at any endpoint.
     - ``make fill-effect``, run 29
   * - L3
     - "Fill beside a data net only adds delay to it" is false: 129 of 789
       memory inputs lose hold slack at the fast corner (up to 3 ps, on a
       history data input), through the added capacitance of the nets that
       launch and clock them.
     - minor
     - The argument is dropped. The plan gives the thinnest hold with and
       without fill, and the bound covers each endpoint's hold loss.
     - ``make fill-effect``, run 29
   * - L4
     - Metal1 was named as a layer that the stepping changes, but every new
       Via1 lands inside a cell's pin metal, so the merged Metal1 mask is
       the same in both revisions. The layer compare read only the top
       cell's shapes.
     - medium
     - ``make eco-layers`` also compares each layer merged with the cells'
       own shapes around every difference, and names a layer only where
       that mask differs.
     - ``make eco-layers``, run 29
   * - L5
     - Nothing in ``make signoff`` judges density. The density report
       exits 0 whatever it prints, and the sign-off command's density run
       failed on TM2.c with no pending row.
     - medium
     - The judge is the sign-off command's density run on both GDS files
       (``make density-rules``), kept apart from ``make signoff`` for its
       half hour a revision, with TM2.c in the pending list as the chip's
       rule and its reason. The density report stays a report of figures.
     - ``make density-rules``, run 30
   * - L6
     - The kit's fill-shape rules (widths, fill-to-fill spaces, space to
       TRANS) are in its extra rules, which no routine or release run of a
       design this size takes, so they had not run on a filled layout.
     - minor
     - The whole deck with the extra rules runs on both filled GDS files.
     - ``make deck``, runs 31 and 32 (0 markers on both)
   * - L7
     - Runs 29 and 30 were cited before they existed, the keep-out costs
       could not be traced to a log, the ECO report counted all six layers'
       fill as Metal2 to Metal5's, the plan did not list the 3 um Activ
       bars, and no 3 um GatPoly square was drawn.
     - minor
     - The final stage prints each keep-out's cost by layer, the ECO report
       counts its own layers, and the plan lists the shapes that are drawn.
       The run records name what each figure comes from.
     - final stage log and ``eco.txt``, run 29

The reviewer found no fill in a memory's obstruction, on a pin or within the
rule's space of a wire. The density run's back-end and front-end decks on
the filled base gave no marker but TM2.c. The closest same-layer fill to a
clock wire was 1.505 um. No sliding window was under its minimum (lowest
25.50% on Metal2 and Metal3) or over its maximum (highest 58.67% on Metal2),
the Activ margin is 0.39 points in both revisions, and the refill of the ECO
differs from the base only within the changed area. The density
configuration's DRC took 33 minutes on the filled die, well inside its
time-out.

Speed-grade review (release 1.4)
--------------------------------

The plan of the 130 MHz grade (the specification's speed-grade section and
run 33) was read against the requirements by a reviewer who had no part in
it, on release 1.3's layout. The reviewer timed that layout at 7.692 ns in
the flow's own view (the layout stages' Liberty and extraction) and in the
sign-off command's, joined every endpoint with its fill loss, traced the
paths through the ECO's spares, the score port's hold without its delay
cell, and measured the Activ share of the cells that repair adds. The
cases were the loop with the fill, the ECO's spares and their reach, hold
into the memories after skew, the gate enables, the port budgets, scan
shift and the crossing bounds, the always-on figure at both grades and the
Activ margin.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan judged release 1.3 at 130 MHz by the sign-off command's
       timing alone. The layout stages read the kit's own cell Liberty,
       which is slower than the one the sign-off command reads (run 22),
       and in that view 134 endpoints of release 1.3 fail at 7.692 ns (179
       with their fill losses, worst -0.305 ns). The beam loop reads -0.209
       ns, ``entry_base_beam[23]`` -0.275 ns and the history word -0.160
       ns, where the sign-off command gives +0.108, +0.244 and +0.379 ns.
       The final stage fails on negative slack with fill in that view.
     - high
     - The layout is closed against 7.692 ns in the flow's view, which is
       the stricter of the two, so every class is repaired there. The new
       base ends at +0.155 ns without fill and +0.095 ns with it in the
       flow's view, and at +0.399 ns at sign-off. The RTL keeps its
       comparisons.
     - final stage, run 34; sign-off at 130 MHz, runs 35 and 36
   * - P2
     - The 130 MHz always-on limit of 3.39 mW is 3.0 mW scaled by the
       clock. The reviewer's estimate from release 1.3 was 3.34 mW, which
       passes 3.39 mW and misses 3.0 mW.
     - medium
     - The 3.0 mW figure belongs to the 115 MHz grade, and 3.39 mW is the
       130 MHz grade's own limit as the release asks for it. The 130 MHz
       figure (3.15 mW) is also given against 3.0 mW, as a miss, in the
       README.
     - ``make always-on``, run 35
   * - P3
     - The 115 MHz always-on room was 0.0385 mW, about 26 free-tree cells,
       and a new tree at 130 MHz could spend it.
     - medium
     - The tree keeps release 1.3's structure and targets, and no skew
       buffer goes on the free clock. Both grades are measured on the new
       layout.
     - ``make always-on``, run 35
   * - P4
     - The fallback RTL changes (a restructured pass-gate enable, a
       comparison of logarithmic depth) would change both grades and could
       remove the single prune-term net that the ECO's patch finds.
     - medium
     - Neither fallback was needed: the layout closed with the RTL and
       synthesized netlist of release 1.3, and the ECO's patch found every
       prune term.
     - ECO patch report and sign-off of both revisions, run 36
   * - P5
     - The 0.1 ns setup margin was said to cover the fill's loss at a
       near-critical endpoint of up to 0.06 ns. Release 1.3's lists give
       0.077 ns below 0.3 ns of slack, and 512 endpoints lose more than
       0.1 ns (up to 0.292 ns).
     - low
     - The margin is stated against the flow's view, in which the layout
       is closed, and the per-endpoint bound of ``make fill-effect`` is
       the judge.
     - ``make fill-effect``, run 35
   * - P6
     - Run 33's ECO column "with fill" repeated the slack without fill,
       since no ECO lists were at hand.
     - low
     - The record says so. The ECO's own lists are measured on release 1.4.
     - run 33 record; ``make fill-effect``, run 35
   * - P7
     - The useful-skew rule judged the hold of a skewed register's own
       inputs, not of the endpoints it launches into, such as the token
       memory's data inputs (+0.107 ns at sign-off, +0.017 ns in the flow's
       view).
     - low
     - No register is skewed beyond the tree's existing targets. Hold is
       judged at every endpoint, the memory inputs named, at sign-off and
       with the fill.
     - sign-off at both grades, run 36, and ``make fill-effect``, run 35
   * - P8
     - Run 33 named the 8.0 ns crossing bound as the cause of the ring and
       crossing class's worst slack, but that endpoint is a plain clk path.
       The bounded paths have +2.536 ns (``ring_clk`` into ``clk``), +6.658
       ns (``clk`` into ``ring_clk``) and +4.178 ns (reset ports) at 8.0
       ns.
     - low
     - The record is corrected. At 7.5 ns the bounded paths keep about
       +2.0, +6.2 and +3.7 ns.
     - run 33 record; sign-off at 130 MHz, run 36

The reviewer found the loop at +0.074 ns with its own fill loss at
sign-off, every ECO path through the exemption spares at +0.56 ns or more
with all loop gates within their 120 um reach, memory hold at +0.107 ns,
every gate enable and port budget met but the pass gate's, whose delay cell
``score_valid`` does not need for hold (+0.17 ns without it), and shift
unchanged. Cells that repair adds raise the Activ density, since their
Activ share (34 to 52%) is above that of the fill cells they displace.

Compact derivative review (release 1.5)
---------------------------------------

The plan of the compact derivative (the specification's section "Compact
derivative") was read against the requirements by a reviewer who had no
part in it, on the first two layouts (runs 40 and 41). The reviewer parsed
their DEFs and reports, replayed the ECO patch's spare choice on the routed
layouts, counted the nets through each tier gap, and estimated the density
of each layer from the fill figures. The cases were the tiers at the new
width and height, the DMA bus against the lanes' buses, the beam region and
the loop's reach, the token read and memory hold, the ECO's spares on the
loop, the supply feeds and the drop, the Activ and Metal2 margins, scan and
the port registers.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Metal2 below the kit's 35% global density. Run 41's base drew
       455,907 um2 of Metal2 fill (13.1% of the die, 26.4% delivered), and
       the density report then gave Metal2 33.98%, Metal3 35.39%.
     - high
     - The derivative's fill on Metal2 to Metal4 keeps the kit's 0.42 um
       spaces (run 42's trials). Its 0.6 um squares broke the kit's 1 um
       filler width (MxFil.a1, runs 55 and 56) and were taken out.
     - density rules on both filled GDS, runs 45, 57 and 61; the kit's
       whole deck, MxFil.a1 among its rules, runs 66 and 67 (0 markers)
   * - C2
     - The ECO's prune-term spares. On run 41, lanes 2 and 4's prune terms
       lay 132 to 200 um from their beam clusters, which stand at the loads
       of the lane's carry valid, and lane 4's and2 had no spare within the
       loop's 120 um reach. The patch in fact stopped earlier, on the image
       logic's gate 545 um from the crossing's ring-side cluster.
     - high
     - These five clusters are sited on the nets that the patch rewires,
       and the ECO stage checks that the patch rewires those nets. The
       terms' and2 gates lie 6 to 25 um from their guides in run 43 (7 to
       77 um in run 42), the image gate 72 um.
     - ECO of runs 42 and 43; sign-off of the ECO, runs 44, 47, 54 and 59
   * - C3
     - The plan's channel table and its "no overflow" at global route. Run
       40's trial route had 55 gcells over capacity, at the south inner
       gaps' mouths, where two or three columns of grid vias take about a
       quarter of the tracks, and in the north channel by lane 3's token
       memory. The north gaps carry about 700 nets, not 250.
     - medium
     - The table counts the via columns and the measured demand. The 2:1
       floorplan has 2 gcells over at placement and 15 tracks over the
       reserve at the route stage, all within free tracks.
     - runs 41 and 42, this section's record (runs/compact-floorplan.rst)
   * - C4
     - The units that the plan put at the south centre do not fit beside
       lane 4's arc memory. The crossing went to the west band and 362
       ``ring_clk`` registers to the north-west area (none delivered), and
       the ring scan chain grew from 14.2 to 18.2 mm.
     - medium
     - The plan now says where these units go. The ``ring_clk`` tree's
       wider spread is measured by the always-on estimate, and the ring
       chain by scan shift on the routed netlists.
     - ``make always-on``, runs 49 and 58 (2.85, then 2.27 mW); scan
       shift, runs 47 and 59
   * - C5
     - The plan's 2.1:1 rested on 80 um score gaps. With 9.6 um side gaps
       the widest tier needs 2,604 um, so 2:1 holds.
     - medium
     - The derivative is 2:1 (run 41 on), and the plan gives its figures.
     - floorplan check, runs 41 and 42
   * - C6
     - The loop's "same wire, same slack" did not hold before the tree:
       -0.266 ns at run 40's global route against +0.008 ns delivered.
     - low
     - Run 42 reads +0.260 ns placed and +0.250 ns at global route; the
       loop's sign-off slack is measured at both grades.
     - sign-off at 130 MHz, runs 44 and 54
   * - C7
     - Lane 4's score memory stands over its token memory, so the score
       bus detours to a north gap; some of lane 4's Arc-stage registers
       sit far from its arc memory's pins, as in the delivered outline.
     - low
     - Left as placed: the arc read and lane 4's sum stage are timed in
       their classes at sign-off.
     - sign-off timing classes, run 54 (runs/compact-floorplan.rst)
   * - C8
     - Port registers within 0.297 ns of the mean latency in run 40,
       against 0.3 ns.
     - low
     - Run 42: 0.125 ns at the slow corner and 0.041 ns at the fast one.
     - clock report of run 42; ``make signoff``, runs 47 and 59
   * - C9
     - The plan's lead and delay-cell figures matched neither release 1.4
       nor the runs.
     - low
     - Corrected in the plan: the tree's lead target of 0.42 ns, and
       release 1.4's 1,490 delay cells.
     - clock reports and cell counts of run 42
   * - C10
     - Feed points: 621 in the 2:1 outline (9 and 9 rails), not the
       plan's 595; each VSS feed carries up to 1.39 times its delivered
       current. The chip's rail phase is an assumption.
     - low
     - Corrected in the plan. The drop is judged at sign-off; the rail
       phase stays an assumption stated in the integration notes.
     - IR drop at sign-off, runs 44 and 54
   * - C11
     - Wire length 3.81 to 3.88 m, not 3.5 m, and no power measured.
     - low
     - The figures are quoted from sign-off and ``make always-on`` only.
     - runs 44, 49, 54 and 58
   * - C12
     - Scan and unknowns checks wrote one folder for either outline.
     - low
     - Each outline's checks write folders of their own.
     - ``make signoff``, runs 47 and 59
   * - C13
     - The compact 130 MHz configurations include the 130 MHz grade's
       limits, whose die goal is the delivered outline's.
     - low
     - By design: those configurations judge the grade, and the compact
       die goal is judged by ``kws_decoder_compact`` and its ECO.
     - runs 44, 47, 54 and 59
