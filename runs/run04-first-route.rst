Run 4: clock tree, routing and the first GDS
============================================

The placed design of run 3 was taken through ``make final views``: the clock
tree stage, routing, fill and the GDS merge, then the hand-off views. Four
problems decided changes before the layout was handed to sign-off.

Global route overflow
---------------------

The first global route after the tree ended with 8 gcells over capacity by
one track each, all within 30 um of the beam region's centre. The layout
picture of the region showed its flip-flops along the edges and the compare
and select logic (rows of ``sg13g2_a221oi_1``) packed into the middle, at the
placer's target density, with the clock split buffers beside it. A smaller
fill (50% in place of 55%) moved the hot spots but gave 17 gcells, so the
region size was not the cause. Each logic cell of the beam loop now keeps two
sites free on either side during placement, which took the trial global route
at placement from 5 gcells over to none. After the tree and its repairs (about
4,000 more cells) single-track overflows remained east of the beam region and
at the centre, where the trunk's split buffers stand. The detailed router
cleared all of them in a trial route (0 markers), so the global route now keeps
less capacity in hand on the lower layers.

======================================== ========== ========== ========
Global route                             Metal2     Metal3     Overflow
======================================== ========== ========== ========
placement as in run 3                    0.65       0.50       8
beam region at 50% fill                  0.65       0.50       17
padding, one site a side                 0.65       0.50       23
padding, one site a side                 0.55       0.45       13
padding, two sites a side                0.65       0.50       11
padding, two sites a side                0.50       0.35       0
======================================== ========== ========== ========

Metal4 and Metal5 keep 10% in the last row, 15% before.

Shift mode
----------

Timing both modes after the tree showed shift setup at -16.8 ns. The crossing
bound between the clocks was written from the clocks, so it also took the
reset pins that the bypasses carry into the other domain in shift, and counted
their 20 ns port budget against the 8 ns bound. The bound now starts at the
registers, and the reset pins keep their port budget (shift setup +2.25 ns).
The layout had been repaired for hold in functional mode only, which left the
reset pins 0.06 ns short of removal and hold in shift. Both modes are now
timed together from the tree on, and every repair sees all four scenes.

Names and scan outputs
----------------------

The first sign-off run stopped its netlist reader on ``clock_beam_1``, a
clock buffer and its output net of one name, and found 52 nets without
parasitics for the same reason. Clock cells and their nets now have distinct
names, and the finishing stage fails on a clash (seen to fail on that
database with 36 clashes). Net names such as ``scan_out[1]_driven`` also lost
their parasitics and are now written ``scan_out_1_driven``.

The four-state check found ``scan_out`` unknown after reset on every gate
netlist, since a chain can end on a register without a reset. Each
``scan_out`` is now the AND of its chain's last register and ``scan_en``.

Results
-------

Figures from the layout built at commit e35d1a5 with the name fixes, slow
corner for setup and fast for hold, as the stages report them:

================ ======== ======== ============ ========
Step             Setup    Hold     Hold, shift  Cells
================ ======== ======== ============ ========
tree             -2.769   -0.326   -0.628       42,749
setup repair     +0.860   -0.326   -0.628       43,933
hold repair      +0.860   +0.100   +0.100       45,302
global route     +0.900   +0.016   +0.016       45,302
repair           +0.968   +0.150   +0.150       46,367
detailed route   +0.919   +0.028   +0.028       46,392
================ ======== ======== ============ ========

The detailed route ended with no DRC marker and no antenna fault. The tree
clocks the memories 0.29 to 0.44 ns ahead of the registers of their area, and
the port registers lie within 0.11 ns of the mean ``clk`` latency of
2.02 ns at the slow corner.

Not checked in this run: the sign-off command's own timing, drop and decks,
which run 5 records.
