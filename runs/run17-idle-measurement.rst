Run 17: the two idle power estimates of release 1.0
===================================================

The idle power of the routed base revision had two estimates. Run 15
(``make always-on``) gave 32.469 mW with 155 lane flops clocked. An earlier
estimate made outside the build, quoted in the integration notes before run
15, gave 39.96 mW with 611 lane flops clocked and 1.10 mW of macro power. Its
script is lost, but its text names the tools and inputs, and it ran on the
same layout (the DEFs of runs 5 and 13 are byte-identical). We repeated both
estimates on the build of a clone of f0d20e0, whose RTL is release 1.0's,
after ``make signoff`` had passed there for both revisions (1,822 s).

The earlier estimate read the memory Liberty that the sign-off power check
writes for its own use, and that file puts the memories' read data on the
clock. Its 7.5 mW excess comes from that file, not from the design. The idle
figure of run 15 stands.

Run 15 repeated
---------------

``make always-on`` gave run 15's lines again, digit for digit::

  idle: window to 37688.478 ns, 2300 clk cycles, 0 output valid changes after reset
  always-on: kws_decoder
  idle flops: 7972 of which 5300 clocked
  always-on: idle 32.469 mW (leakage 0.014 mW)
  always-on: estimated average 32.51 mW
  always-on: kws_decoder-eco
  idle flops: 7976 of which 5303 clocked
  always-on: idle 32.483 mW (leakage 0.014 mW)
  always-on: estimated average 32.52 mW

Its power log counts 155 clocked flops in the lanes and none in the beam
loop. The target deletes its dump, so we ran the idle bench again with the
same command line and kept the dump. Read as in the target, it gives
32.46856 mW, which is the target's figure. Seeds 3 and 11 of the random start
give 32.459 and 32.470 mW.

Variants
--------

Each hypothesis was run on its own against the run-15 set-up (OpenROAD on
the DEF, the kit's typical Liberty of cells and memories, the views' typical
SPEF, the dump of the 2,300-cycle window). A copy of the idle bench with the
settle time and window length as plusargs gave the dumps of the other
windows, and it also counts the cycles in which each clock gate's enable is
high. Flops count as clocked when their clock pin toggles, as in
``scripts/idle_power.tcl``.

========================================== ====== ====== ===== ===== ====== ======= =====
Variant                                    Clock  Seq.   Comb. Macro Total  Clocked Lane
                                                                                    flops
========================================== ====== ====== ===== ===== ====== ======= =====
run 15 (``make always-on``)                11.947 20.514 0.004 0.003 32.469 5,300   155
netlist as Verilog in OpenSTA              11.947 20.519 0.004 0.003 32.474 5,300   155
scope names with a leading backslash       11.947 20.554 0.118 4.896 37.516 5,300   155
no name matched (scope without ``dut``)    22.242 57.930 23.78 12.18 116.13 7,972   2,264
window from the reset release              14.385 22.990 0.115 1.587 39.077 7,409   2,264
sign-off check's memory Liberty            14.421 25.044 0.004 1.102 40.572 5,300   155 + 456
the same in OpenSTA, Verilog netlist       14.421 25.047 0.004 1.102 40.575 5,300   155 + 456
earlier estimate (as published)            14.128 24.714 0.021 1.099 39.959 5,756   611
========================================== ====== ====== ===== ===== ====== ======= =====

Figures are in mW, base revision, typical corner. The OpenSTA rows read a
dump of the bench copy, which gives 32.474 mW in OpenROAD as well, so the
netlist format and the tool change nothing. "155 + 456" means 155 lane flops
whose clock pin toggles and 456 whose data pin takes the clock's activity.

Each hypothesis leaves a different mark:

- A name mismatch leaves pins to the activity that the tool propagates from
  its defaults. With no name matched, every flop is clocked, the beam loop's
  563 too, and the total is 116 mW. With only the escaped scopes missed
  (109,282 of 164,487 pins annotated), the lanes stay gated, and tied-off
  memory read and write enables take a duty of 0.5, which gives 4.9 mW of
  macro internal power. Neither matches the earlier figures.
- A window that holds the token clear clocks every lane flop. The lane clock
  gates are open for the first 577 cycles after the reset release (the
  512-cycle clear, started again by the register image's ARC_COUNT writes),
  and run 15's window starts at cycle 2,000. The clear's token writes give
  1.587 mW of macro internal power. The total of 39.08 mW is close to the
  earlier one by chance, but the lane count (2,264) and the macro figure are
  not.
- The sign-off check's memory Liberty gives the earlier lane count exactly,
  the macro figure to three digits (1.0995 mW), and the clock and sequential
  groups within 0.33 mW.

Cause
-----

The sign-off power check writes a copy of each memory's Liberty into its
power folder (``macro0.lib`` to ``macro3.lib``). The copies differ from the
kit's files in one respect that matters: the timing arc from ``A_CLK`` to
``A_DOUT`` (and from ``B_CLK`` to ``B_DOUT`` on the two-port memories) is
``combinational`` where the kit's is ``rising_edge``. A clock propagates
through a combinational arc, so the timer takes all 752 read-data pins of
the 16 memories, the buffers after them and the registers that they feed as
part of the ``clk`` network. The power report gives a pin on a clock the
clock's activity (230 MHz, duty 0.5) in place of the dump's, and the dump's
read data, which never moves in idle, is ignored.

The pins that move onto the clock are these:

=================================== ======== =========================================
Pins                                Count    Power with the sign-off memory Liberty
=================================== ======== =========================================
memory read data (``*_DOUT``)       752      1.0995 mW switching, reported as macro
read-data buffers and inverters     418      part of the 2.474 mW added to the clock
                                             group
register data pins                  488      4.530 mW added to the sequential group
=================================== ======== =========================================

The 488 registers are each lane's ``arc_word`` (44 bits, 40 in lane 0),
``token_word`` (32) and ``score_word`` (16), which make 456, and the 32 of
``u_history.read_data``. The lane registers sit on the gated lane clock, so
their clock pins are still, but their data pins draw internal power at the
clock rate. The earlier count of 611 lane flops is the 155 on the free clock
plus these 456, and the history's 32 were clocked already. The earlier script
is lost, so we cannot show how it counted, but no other variant gives 456.
Its 1.10 mW of "macro clock power" is the switching power of the read-data
nets at the clock rate, not power drawn through the memories' clock pins.
With every enable low, the kit's tables give those pins no power.

The earlier total is 0.61 mW below this variant's (0.29 mW in the clock
group and 0.33 mW in the sequential one). Its dump is lost as well, and we
did not find the difference.

The sign-off power check itself is not affected. It sets the activity of
every pin from its own bench run, and its list of pins without that
activity (``unannotated.txt``) is empty. Its clock group for the workload,
21.004 mW, is exactly the sum of the free and gated clock trees' cells in its
own instance table (11.582 and 9.422 mW).

Clock pins of each lane
-----------------------

The activity is in MHz of transitions at the clock gate's output, as read
with ``get_property activity`` after the dump was read.

================================== ======== ======== ======== ======== ======== ========
Variant                            Lane 0   Lane 1   Lane 2   Lane 3   Lane 4   Beam
================================== ======== ======== ======== ======== ======== ========
gated flops in the lane            401      427      427      427      427      563
flops on the free clock            31       31       31       31       31       0
run 15, and OpenSTA                0 of 401 0 of 427 0 of 427 0 of 427 0 of 427 0 of 563
escaped scope names                0        0        0        0        0        0
no name matched                    all      all      all      all      all      all
window from the reset release      all      all      all      all      all      0
sign-off memory Liberty            0, 88 D  0, 92 D  0, 92 D  0, 92 D  0, 92 D  0
gate output, run 15                0        0        0        0        0        0
gate output, reset release window  57.75    57.75    57.75    57.75    57.75    0
gate output, no name matched       231.1    224.1    223.6    221.2    223.1    84.4
================================== ======== ======== ======== ======== ======== ========

The rows of gated flops give how many of them toggle their clock pin. "88 D"
is the number of gated flops whose data pin is on the clock. The 31 free
flops of each lane toggle in every variant, and every memory clock pin takes
the clock's activity in every variant (it is on the free clock).

Sign-off power check on an idle window
---------------------------------------

No bench run of the design description has an idle stretch to give the
sign-off command. We ran the eleven runs on the RTL with a probe module
beside the bench (the bench itself unchanged) that counts ``clk`` cycles
with no score beat, ring word, DMA beat, detection, pass, clear or arc load,
and with every reset released.

======================== =========== ============= =============================
Run                      Cycles      Longest idle  Longest idle, DMA beats
                                     stretch       allowed
======================== =========== ============= =============================
workload, seed 1         63,761      6             97
history, seed 2          147,727     7             85
graph, seed 3            67,246      7             86
writes, seed 4           37,267      7             213
core_reset, seed 5       37,436      7             88
resets, seed 6           19,835      7             459
sweep, seed 7            141,638     7             403
stream, seed 8           42,212      7             183
saturation, seed 9       66,785      7             88
status, seed 10          47,270      7             523
reset_writes, seed 11    9,406       7             58
======================== =========== ============= =============================

The bench drives DMA beats in most cycles of every run (53,117 of 63,761 in
the workload), and even without them no stretch reaches 1,000 cycles. We
therefore did not run the sign-off power check with a ``[power]`` window.

Instead we compared its workload run, instance by instance, with the idle
run. Its instance table (``instances.tsv`` of the power check) was joined by
name with the same table written from the idle run. The workload's lane
clock gates are open 96.4% of the time and the beam loop's 25.3%.

=========================================== ========= ========== ============
Cells                                       Idle      Workload   Idle x open
                                                                 fraction
=========================================== ========= ========== ============
5,300 flops clocked in idle                 20.512    20.817
2,109 gated lane flops                      0.001     9.808      10.214
563 beam loop flops                         0.000     0.742      0.716
free clock tree, 1,047 cells                11.947    11.582
gated clock trees, 507 cells                0.001     9.422
=========================================== ========= ========== ============

Figures are in mW. The last column is the idle median power of a clocked
flop (5.026 uW for ``sg13g2_sdfrbpq_1``) times the number of flops and the
gate's open fraction. The sign-off check's own figures for the cells that
run on the free clock add up to 11.582 + 20.817 + 0.014 = 32.41 mW in the
workload, against 32.47 mW in idle, although the workload's flops also
carry data. This agrees with run 15 and not with 40 mW. The median flop
draws 4.472 uW in the workload against 5.026 uW in idle, because the kit
gives the clock pin's energy by the state of D, Q and the scan pins. The
idle run with the sign-off check's own SPEF gives 32.358 mW, 0.11 mW less
in the clock group.

Not checked
-----------

- The sign-off power check did not run on an idle window, as no bench run
  has one.
- The earlier estimate's last 0.61 mW was not traced.
- Only the base revision was taken through the variants. The ECO revision
  was only repeated by ``make always-on`` (32.483 mW).
- We did not look at why the sign-off command rewrites the memory arcs,
  since its own power check does not depend on them.

Integration notes
-----------------

In the integration notes, section "Always-on power", subsection "Idle", the
paragraph on the earlier estimate should read:

  An earlier estimate for these notes gave 39.96 mW. It read the memory
  Liberty that the sign-off power check writes for its own use, in which
  the read data of each memory is a combinational arc from its clock pin
  where the kit's is edge-triggered. The timer then carries ``clk`` through
  the memories onto the read-data nets and the 488 registers that they feed,
  and the power report gives those pins the clock's activity in place of the
  idle dump's. That adds 1.10 mW of switching on the read data, which the
  estimate took for macro clock power, 2.47 mW to the clock group and
  4.53 mW to the sequential group, and 456 lane registers that it counted as
  clocked. The kit's memory Liberty gives 32.469 mW on the same activity.
  The sign-off check's own figures are not affected, because it sets the
  activity of every pin.

and the last sentence of subsection "Average at one frame every 10 ms"
should read:

  A chip budget can take 32.5 mW for the block at one frame every 10 ms. It
  is a typical-corner figure for a still DMA bus, so the chip adds its own
  margin for the corner, for leakage at 125 C and for its DMA traffic.

Scripts
-------

The variants ran from scratch copies of ``scripts/idle_power.tcl`` and of
the idle bench (settle time and window as plusargs, a count of each clock
gate's enable), outside the repository; they are not committed. Each variant
is one change to the inputs of ``make always-on``, as the table names it.
