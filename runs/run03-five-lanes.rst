Run 3: placement of the five-lane floorplan
===========================================

The RTL at commit 0926d76 (four keyword lanes, 33,536 cells, 16 macros) was
placed on the redrawn floorplan with ``make place``. The core is 2,912.6 by
1,459.1 um, sized at 50.0% from the scan-flop area (0.787 mm2) and the macro
area (1.475 mm2). After repair the design holds 40,832 cells and the placed
utilization is 51.0%.

Worst setup slack at the slow corner by group, ideal clocks:

============== ======== ============
Group          Placed   Global route
============== ======== ============
beam loop      +0.312   +0.338
operand stage  +0.884   +0.861
sum stage      +4.310   +4.422
macro reads    +0.972   +0.990
macro inputs   +6.795   +6.834
inputs         +7.547   +7.560
outputs        +1.509   +1.591
============== ======== ============

The worst path runs inside the beam region, from a carry register through the
23-bit comparison to the threshold register::

    u_beam.carry_score[3][1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   0.479
    _33057_/Y .. _33077_/Y (21 x sg13g2_a221oi_1)           4.317
    rebuffer11777/X (sg13g2_buf_1)                          6.886
    u_beam.threshold[6]$_DFFE_PP_/D                         7.730
    data required time                                      8.042

The wires are short, since the region is 307 by 310 um and 55.7% full. The
comparison itself is mapped as a ripple chain, because synthesis sized it just
to meet its estimate. The trial global route has 5 gcells over capacity by one
track each, next to the beam region's east edge, with no area above 100%.

Not checked in this run: hold (no clock tree yet), routing, drop and sign-off.
