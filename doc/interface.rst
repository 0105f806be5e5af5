Interface of kws_decoder
========================

The decoder has five interfaces: the score stream from the acoustic-model
accelerator, the detection stream to the always-on controller, the register
ring, the DMA bus that passes through, and the scan ports. This note defines
what is seen at each of them, cycle by cycle where the reference model does,
and the outcome wherever two requests meet on one address or resource.

Ports
-----

Every input is driven as by ``sg13g2_buf_2`` and every output drives 20 fF.
Budgets count from the mean clock arrival at the registers.

================== ===== ====== ========= ============ =========================================
Port               Dir   Width  Clock     Budget       Edge and use
================== ===== ====== ========= ============ =========================================
clk                in    1                             south, core clock, 115 MHz
rst_n              in    1      async                  south, core reset, active low
ring_clk           in    1                             south, ring clock, 20 MHz
ring_rst_n         in    1      async                  south, ring reset, active low
dma_rst_n          in    1      async                  south, DMA stage reset, active low
score_valid        in    1      clk       3.5 ns       north
score_ready        out   1      clk       3.5 ns       north
score_last         in    1      clk       3.5 ns       north, marks beat 31 of a frame
score_data         in    64     clk       3.5 ns       north, four signed 16-bit scores
det_valid          out   1      clk       4.3 ns       south
det_ready          in    1      clk       4.3 ns       south
det_data           out   32     clk       4.3 ns       south
ring_in_valid      in    1      ring_clk  20 ns        south
ring_in_data       in    16     ring_clk  20 ns        south
ring_out_valid     out   1      ring_clk  20 ns        south
ring_out_data      out   16     ring_clk  20 ns        south
dma_in_valid       in    1      clk       4.8 ns       west
dma_in_data        in    128    clk       4.8 ns       west
dma_out_valid      out   1      clk       4.8 ns       east
dma_out_data       out   128    clk       4.8 ns       east
scan_en            in    1                20 ns shift  south, scan shift enable
scan_mode          in    1                             south, held high in every test mode
scan_in            in    8                20 ns shift  south, chain inputs
scan_out           out   8                20 ns shift  south, chain outputs
================== ===== ====== ========= ============ =========================================

In functional mode ``scan_en`` and ``scan_mode`` are low, and ``scan_out`` is
held low. Each ``scan_out`` bit is the AND of its chain's last register and
``scan_en``, so it shows the chain only while shifting.

Cycle convention
----------------

A transfer takes place at the rising edge that ends a cycle in which both
valid and ready are high. Cycle numbers below count ``clk`` rising edges, and
"at cycle t" means during cycle t. Both streams follow the usual rules: valid
never waits for ready, and the sender holds data and valid until the transfer.

Score stream
------------

A frame is 128 scores, sent as 32 beats of four. Beat ``b`` carries scores
``4b`` to ``4b+3`` at ``score_data[15:0]`` to ``score_data[63:48]``.
``score_last`` must be high on beat 31 and low on every other beat.

Pacing
  After a beat is taken at cycle t, ``score_ready`` is low in cycles t+1 to t+3,
  because the four scores are written one a cycle into the lanes' score
  memories. A frame therefore takes at least 128 cycles.

Last-beat hold
  On beat 31 of a frame that will be decoded, ``score_ready`` stays low while
  the previous pass is busy (defined below). A frame's pass therefore always
  starts five cycles after its last beat, so every pass ends within the finish
  limit however late the previous frame came.

``score_ready`` depends only on internal state, never combinationally on
``score_valid`` or ``score_last``. It is low during core reset and during a
token clear. In every other cycle it is high.

Whether a frame is decoded is decided at its first beat. It is decoded when
the run bit is set, the register image is in after a core reset, and the
intake is not resynchronizing. Every other frame is taken at the same pace and
discarded. A decoded frame whose pass is not started because the run bit was
cleared meanwhile, or because a token clear ran, is dropped without a trace at
the ports. Such a frame still counts as busy from its last beat to P.

Framing errors
  A beat with ``score_last`` high before beat 31 ends the frame early. It is
  dropped, the sticky ``frame_error`` bit is set, and the next beat is beat 0.
  A beat 31 with ``score_last`` low drops the frame, sets ``frame_error``, and
  the intake then resynchronizes: it discards beats up to and including the
  next one with ``score_last`` high.

After a core reset the intake also resynchronizes, so frames stay aligned to
the sender's ``score_last``. That is not a framing error.

Detection stream
----------------

The detection queue holds eight 32-bit words. ``det_valid`` is high whenever
it holds a word, and ``det_data`` is then its oldest. A word pushed in cycle t
can be taken from cycle t+1. The queue never stalls the decoder: a push that
finds eight words held at the start of its cycle is dropped, even if a word
leaves in the same cycle, and sets the sticky ``det_overflow`` bit.

Two kinds of word share the stream, told apart by bit 31.

Detection (bit 31 set)

========= ================ ===================================================
Bits      Field            Meaning
========= ================ ===================================================
31        kind             1
30:29     lane             keyword lane less one (0 to 3 for lanes 1 to 4)
28:26     keyword          keyword number within the lane, 0 to 7
25:17     duration         frames from the start frame to the end frame, 1 to 500
16:0      keyword_score    the keyword path's own score, saturated to 17 bits
========= ================ ===================================================

Frame end (bit 31 clear), pushed only while ``CTRL.frame_report`` is set

========= ================ ===================================================
Bits      Field            Meaning
========= ================ ===================================================
31        kind             0
30:22     frame            frame number, modulo 512
21:0      filler_score     bits 22:1 of the filler reference of the frame
========= ================ ===================================================

For a pass that ends in cycle E the frame-end word is pushed in cycle E, and
the detections of that frame follow, the j-th tested final token (counting
from 0 in queue order) in cycle E+4+j. A token that fails its test, or has a
duration of zero, leaves its cycle empty. The fields are defined in the
specification's section on confidence.

Register ring
-------------

The ring is a daisy chain of 16-bit words with a valid bit and no
back-pressure. The node registers every word and sends it on one ``ring_clk``
cycle later, so ``ring_out`` in cycle r+1 is ``ring_in`` of cycle r, with the
one change below. The node's number is the parameter ``RING_NODE`` (1 by
default).

A transaction is a header word followed, in the next ring cycle, by a data
word. Both must be valid. A write whose header is followed by an idle cycle is
abandoned. A read header for this node always leaves with its response bit
set, since the node sends it on before the next word arrives, and a host that
sees it without a data word behind it discards it.

======= ============ ==============================================================
Bits    Field        Meaning
======= ============ ==============================================================
15:12   node         node number the transaction is for
11      write        1 for a write, 0 for a read
10      response     set by the node that answered a read; nodes ignore such headers
9:0     address      register address
======= ============ ==============================================================

A write to this node is applied to its register file and forwarded
unchanged. A read to this node is forwarded with the response bit set in its
header, and its data word replaced by the register's value. Transactions for
other nodes pass unchanged. The sustained rate is one transaction every two
ring cycles, or ten million register writes per second.

The ring must stay idle for four ring cycles after ``ring_rst_n`` rises,
because the node's internal reset ends two cycles after the pin and a word in
that window would be lost to every node downstream.

Registers
---------

The ring node's register file is the master copy. It takes every write to
this node, also one that the core drops (run set, FIFO full, core in reset),
and the next register image sends that value. Writes reach the core through
an asynchronous FIFO of 32 entries, in the order they were made.

================ ============== ===== ======= ==================================================
Address          Name           Kind  Reset   Fields
================ ============== ===== ======= ==================================================
0x000            CTRL           RW    0x0000  [0] run, [1] frame_report
0x001            BEAM           RW    0x0800  [15:0] beam width, unsigned score units
0x002            STATUS         R/W1C         see below
0x004 + l        ARC_COUNT[l]   RW    0x0000  [8:0] arcs of lane l (0 filler, 1 to 4 keyword), 0 to 256
0x00C            ARC_ADDR       W             [10:8] lane, [7:0] arc index
0x00D            ARC_DATA0      W             arc word bits 15:0
0x00E            ARC_DATA1      W             arc word bits 31:16
0x00F            ARC_DATA2      W             arc word bits 47:32, writes the arc and steps the index
0x010 + 8(l-1)+k THRESH[l][k]   RW    0x0000  [15:0] signed threshold per frame of keyword k in lane l
================ ============== ===== ======= ==================================================

Reads of write-only and unused addresses return 0. ARC_COUNT and THRESH exist
for the lanes that are built (``KW_LANES``). The others read 0, and a THRESH
write beyond them waits like any THRESH write and is then ignored. An
ARC_COUNT above 256 counts as 256.

STATUS bits

==== ================ =========================================================
Bit  Name             Meaning
==== ================ =========================================================
0    lost_write       sticky, a write was dropped (causes below)
1    det_overflow     sticky, a detection or frame-end word was dropped
2    conf_overflow    sticky, a final token was dropped from the confidence queue
3    frame_error      sticky, a score frame was badly framed
4    busy             a pass or a token clear is in progress
5    ready            the core is out of reset, has its register image and no clear runs
6    core_reset       the core is in reset
==== ================ =========================================================

Writing 1 to a sticky bit clears it. Bits 4 to 6 and the core's sticky bits
pass through two-stage synchronizers, so a read shows them up to three ring
cycles late.

Write classes and when they take effect
  The core applies a register write (CTRL, BEAM, ARC_ADDR, ARC_DATA0,
  ARC_DATA1) in the first cycle in which no pass is busy. A THRESH write also
  waits until the confidence unit has finished the test of every token of the
  last pass, that is until after cycle E+4+j of the last token j. A pass
  therefore runs, and its frame is scored, with the values in force at its
  start. A graph write (ARC_DATA2 and ARC_COUNT) waits like a register write
  and is then applied only if the run bit is clear. Otherwise it is dropped
  and sets ``lost_write``. An entry of the register image is the exception
  (see Register image). A graph write that is applied also starts a token
  clear. A STATUS write takes effect when it reaches the core, in any cycle.
  When the core is idle, a write takes effect at most three ring cycles and
  six clk cycles after its data word leaves the ring node.

Causes of lost_write
  - a write that finds the FIFO full. It holds 32 entries, and the ring can
    deliver at most 27 writes while a pass and its tests hold the FIFO (about
    307 clk cycles), so this happens only when writes arrive at the full rate
    across several passes that follow each other within 300 cycles
  - a graph write from the ring while the run bit is set in the core
  - a write to ARC_COUNT, ARC_ADDR or ARC_DATA that arrives while the core is
    in reset
  - a core reset while a graph write is still in the FIFO

Register image
  After either reset, once both are released, the ring half sends the whole
  register image through the FIFO: CTRL with run cleared, BEAM, ARC_COUNT of
  each lane, every THRESH, CTRL as it is, and an end marker (5 + 9 x
  ``KW_LANES`` entries, 41 with four keyword lanes). The image sender pushes
  an entry only while at least 27 entries are free, and writes from the ring
  go first, so the image never takes room that a host writing at the full
  rate needs.
  Each entry reads the ring node's register as it is when the entry is
  pushed, and the FIFO marks it as an entry of the image. The core applies
  every image entry, whatever the run bit: a ring write that overtakes the
  image, a CTRL write with run set among them, never makes the core drop an
  image entry or set ``lost_write``, and an ARC_COUNT entry starts a token
  clear as any applied graph write does. By the end marker the core thus
  holds every register as the ring node holds it, unless the core dropped a
  ring write to it (see Causes of lost_write).
  After a core reset no frame is decoded until the end marker has arrived.
  After a ring reset alone the image holds the reset values, so the decoder
  stops after its current pass. Writes that still wait in the FIFO when
  ``ring_rst_n`` falls are applied only if the core takes them at one of the
  first two ``clk`` edges after the fall (the third, when its synchronizer
  resolves late); the rest are dropped without ``lost_write``, and the host
  writes them again.

Loading a graph
  The host clears run, writes ARC_ADDR once per lane, and then ARC_DATA0,
  ARC_DATA1 and ARC_DATA2 for each arc in order, since the index steps after
  each ARC_DATA2. It writes ARC_COUNT for each lane and sets run. The clear
  that the last graph write starts takes 512 clk cycles, during which
  ``score_ready`` is low. Changing only an ARC_COUNT also clears the tokens, so
  a lane restarts with dead tokens.

DMA pass-through
----------------

``dma_out_valid`` in cycle t+2 is ``dma_in_valid`` of cycle t, and while it is
high ``dma_out_data`` is ``dma_in_data`` of cycle t. Each stage takes a data
word only with its valid, so while ``dma_out_valid`` is low ``dma_out_data``
holds the last beat (release 1.0 passed every word through). There is no
ready. Only ``dma_rst_n`` clears the two valid registers. A core or ring reset
never touches the bus.

Resets
------

Each reset clears only its own domain.

============ ======================= ========================================================
Reset        Minimum low time        While it is low
============ ======================= ========================================================
rst_n        250 ns, both clocks run ``score_ready`` and ``det_valid`` are low. The ring node
                                     answers reads, shows STATUS.core_reset, keeps its
                                     registers, which still take writes, and drops graph
                                     writes to the core (lost_write)
ring_rst_n   250 ns, both clocks run ``ring_out_valid`` is low and ring words are ignored. The
                                     core goes on decoding with the registers it has
dma_rst_n    4 clk cycles            ``dma_out_valid`` is low. Decoding and the ring go on.
                                     The release passes through a two-stage synchronizer,
                                     so beats in the first two cycles after ``dma_rst_n``
                                     rises may be dropped, never altered
============ ======================= ========================================================

``rst_n`` is sampled by ``clk``: its assertion first stops every memory access
through clocked enables, and one cycle later clears the rest of the core, so no
macro sees its address change inside its hold window. ``score_ready`` and
``det_valid`` fall with ``rst_n`` at once, before any ``clk`` edge. The 250 ns
cover this, the two-stage synchronizers of both clocks (five ring cycles for
the ring half to see a core reset), and the FIFO's pointers. The first ``clk``
cycle after release in which ``score_ready`` can be high follows the
512-cycle token clear, which starts at the third ``clk`` edge that samples
``rst_n`` high, so ``score_ready`` can be high at the earliest after the 515th
such edge.

After ``rst_n`` alone the core comes back with dead tokens, frame number 0, a
seed of live zero and an empty confidence and detection queue. The arcs are
kept, since the macros are not written during reset. Frames resume with the
first one whose first beat is taken once the register image is in.

Further rules
-------------

- ``det_data`` is meaningful only while ``det_valid`` is high, and
  ``dma_out_data`` only while ``dma_out_valid`` is high. The DMA data registers
  have no reset.
- A badly framed frame sets ``frame_error`` whether it was to be decoded or
  not. Beats discarded while the intake resynchronizes never set it.
- A sticky bit that is set in the same cycle as a STATUS write clears it stays
  set.
- A write to an address outside the register, graph and STATUS classes is
  taken from the FIFO in any cycle and ignored.
- A graph write that the core drops writes no arc, does not step the index
  and starts no clear. For lanes that are not built, graph writes are classed
  by address as usual and start a token clear, but write no arc or count.
- STATUS.busy covers a pass (from its frame's last beat to its end) and a
  token clear. The confidence unit testing the last frame's tokens does not
  count.
- Arcs must be sorted by destination. If a graph writes one state from two
  groups, every write counts, in arc order.
- Only history word 0 is written by the clear. A live token never reaches a
  history word older than its own start frame, so the others need no clear.
- Bits outside a register's fields are not stored and read as 0. Address
  0x3FF carries the image's end marker inside the block, so a ring write to it
  is not passed to the core.
- The ring half sees the core's reads of the FIFO up to three ring cycles
  late. A write can therefore find the FIFO full just after the core has taken
  an entry, and a graph write that the core took in the last three ring cycles
  before a core reset can still count as lost.
- While passes follow each other back to back and every pass queues final
  tokens, a THRESH write waits for a pass that ends with nothing to test, and
  the writes behind it wait too. At the customer's frame interval of 10 ms
  this never arises.
- During a core reset, STATUS writes and writes to unused addresses update
  only the ring node.
- A core reset clears the core's copies of the registers, the FIFO, the
  sticky bits held in the core and both queues. The arcs, the history, the
  ring node's registers and the DMA stages are kept.

Requests that meet
------------------

================================================ ==============================================================
Requests                                         Outcome
================================================ ==============================================================
History read against history write               The write of frame f's reference is made in cycle E, and the
                                                 confidence reads begin in E+1, so every read sees it
Graph write against a pass                       The write waits in the FIFO until the pass ends, then is
                                                 applied if run is clear or it is an image entry, else
                                                 dropped with lost_write
Register write against pass start                A write applied before cycle P counts for the pass. One that
                                                 arrives later waits for the pass to end. Which of the two
                                                 happens to a write that reaches the core within a few cycles
                                                 of P is free, and the bench does not depend on it
Graph write during a token clear                 The clear starts again from the beginning
Push to a full detection queue                   Dropped, det_overflow set, even if a word leaves that cycle
Push to a full confidence queue                  Dropped, conf_overflow set, even if a test takes an entry in
                                                 that cycle. The tokens of one cycle are taken in lane order
                                                 while there is room. Only a graph with more than
                                                 eight final states in a lane can fill the queue
Ring write and image entry in one ring cycle     The ring write goes first
rst_n and ring_rst_n together                    Both domains restart. The image is sent once both are released
rst_n during a graph load                        Writes in the FIFO are lost and lost_write is set
Final tokens of several lanes in one cycle       Queued in lane order
================================================ ==============================================================

ECO revision
------------

The ECO revision differs at the ports only in CTRL. Everything above holds
for it, with these additions.

======= ============== ===== ======= ===============================================
Address Name           Kind  Reset   Fields
======= ============== ===== ======= ===============================================
0x000   CTRL           RW    0x0000  [0] run, [1] frame_report, [2] end_exempt
======= ============== ===== ======= ===============================================

``end_exempt`` is stored in the ring node, read back at 0x000 and sent in the
register image. The core does not take it from the FIFO. A two-flop
synchronizer carries it into ``clk``, and the beam loop takes it in cycle
``P-2`` of each pass and holds it to the end of the pass. While it is in
force, a candidate in a keyword lane whose arc has the final flag is never
pruned. The filler lane ignores the flag. ``B`` and ``T`` are updated as in the
base revision.

=============================================== ==============================================================
Requests                                        Outcome
=============================================== ==============================================================
end_exempt written during a pass                In force from the next pass
end_exempt written near pass start              A data word that leaves the ring node at least six clk cycles
                                                before P counts for the pass, one that leaves after P-2
                                                counts from the next pass. In between either is allowed
end_exempt written after a THRESH or BEAM write The bit does not wait in the FIFO, so it can be in force for
that still waits in the FIFO                    one or more passes before the earlier write is applied
rst_n alone                                     The ring node keeps the bit. The core takes it up again two
                                                cycles after the reset ends, well before the image lets a
                                                pass run
ring_rst_n alone                                The bit clears at once. A pass whose start P lies six or more clk
                                                cycles after ring_rst_n falls runs without the exemption, one
                                                that starts earlier may run with it. The core decodes on with
                                                its other registers
=============================================== ==============================================================

A host that relies on the exemption therefore writes CTRL[2] together with
run, after the thresholds, and sets it again after a ring reset.
