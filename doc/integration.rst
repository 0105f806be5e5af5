Integration notes
=================

These notes are for the chip team that places ``kws_decoder`` in the voice
sensor chip. The block is hardened flat and delivered as GDS, LEF, Liberty for
each corner, a netlist, SPEF and SDC, built by ``make views``.

Clocks and resets
-----------------

- ``clk`` (115 MHz) enters at the south centre and ``ring_clk`` (20 MHz) beside
  it. The two are asynchronous, and every path between them goes through a
  synchronizer or the configuration FIFO.
- ``rst_n`` is sampled by ``clk``, so ``clk`` must run while it is low. Hold it
  low for at least 250 ns. ``ring_rst_n`` needs 250 ns with both clocks
  running, and the ring must then stay idle for four ring cycles. ``dma_rst_n``
  needs four ``clk`` cycles and belongs to the chip's DMA reset domain, so a
  core reset never drops DMA beats.
- The ring node number is the parameter ``RING_NODE`` (1 in the delivered
  netlist).

Interfaces at the edge
----------------------

============== ======= ====================================================
Interface      Edge    Notes
============== ======= ====================================================
Score stream   north   from the acoustic-model accelerator, 3.5 ns each side
DMA in         west    first of the two register stages within 150 um
DMA out        east    second stage within 150 um
Detections     south   to the always-on controller, 4.3 ns each side
Register ring  south   20 ns each side on ``ring_clk``
Clocks, resets south   centre
Scan           south   eight chains, ``scan_in[i]`` to ``scan_out[i]``
============== ======= ====================================================

Budgets count from the mean clock arrival at the block's port registers, as
the chip's budgets do. The chip's 128-bit DMA bus crosses the block west to
east in a corridor beside the beam region, on Metal3 and Metal5.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS, north-south).
Its own grid uses Metal1 rails and Metal5 straps east-west. TopMetal2 is left
free for the chip grid, whose rails are expected to cross the block east-west,
VDD and VSS alternating, one pair every 150 um, and to join our straps with
vias where they cross. The static drop inside the block is held to 3% of the
supply on each rail with feed only at those crossings, so the chip's own share
of the drop must be budgeted on top of it.

Test
----

Every register is on one of eight scan chains, the ``ring_clk`` registers on
chains of their own. ``scan_mode`` must be high in every test mode, which
bypasses the reset synchronizers so that the resets are controlled from their
pins. ``scan_en`` opens every clock gate, and ``scan_out`` is low while
``scan_en`` is low. Shift runs at 20 MHz on both clocks. The chain order is
written by the layout (``scan_chains.txt`` in the placement folder) and
``make scan-sim`` flushes a pattern through every chain of a gate netlist.
The SRAMs' BIST ports are tied off, so the macros are tested only through the
functional ports.

The ECO revision
----------------

The next stepping, built by the ECO flow from the routed base database, adds
``CTRL[2]`` (end-detection exemption). Its ports, pins, outline and macros are
the base revision's, so the chip needs no change beyond the new register bit.
