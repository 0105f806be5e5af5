Run 24: spare cells in the base, and the ECO in metal alone
===========================================================

Release 1.2 carries spare cells in the base so that the ECO revision changes
only metal and via layers. We built both revisions with ``make signoff
SIGNOFF_FLAGS=--record`` on the sources of commit 565c02c (the recorded
figures are commit 2a0389d), with the spare clusters of the
specification's floorplan section, the beam loop's clock lead of run 23 and
the ECO's netlist patch on spares.

The spares
----------

The place stage inserts 21 clusters after the first global placement
(``place/spares.txt``): 273 gates, 34 scan flops and 105 tie cells,
6,236 um2 or 0.78% of the cell area. Utilization is 51.27% of the core with
them and 51.13% without. Each cluster lies within 17 um of its site, but for
the intake's (95 um) and lane 3's (101 um), whose sites fall on the north
macro tier. Every spare flop is in a scan chain next to its cluster's others,
and none ends a chain.

Three faults of the first builds were found on the way:

- The first cluster placement filled the first row segment east of a site,
  which put the crossing's clusters 850 um away (review finding S1). Row
  segments are now ranked by distance and the stage fails on a far cluster.
- The signoff antenna check counted a lane 3 arc memory address net at a
  cumulative ratio of 201.24 (limit 200) where the route stage's own check
  gave 190.27, since it left the Metal2 part out. A second antenna round on
  the detailed routes, within 10% of the limit, cleared it.
- With the spares the tree builder built 837 leaves of ``sg13g2_buf_16``
  where it had built ``sg13g2_inv_16`` before. In the workload a buffer leaf
  draws 8.6 uW and an inverter leaf 3.3 uW, and the workload power rose to
  51.42 mW, 1.9% over release 1.1. An instance comparison of two builds
  (51.39 and 50.72 mW) put the whole difference on those leaves. The tree
  builder now gets ``sg13g2_inv_16`` as its leaf cell.

The ECO
-------

``eco/netlist_patch.py`` writes the exemption gate by gate in spare types.
The patch script found each base net that it reads or replaces by its values
under random register states (the ring address decodes with address bits
held), mapped the gates onto the nearest free spares and checked all 19,476
register inputs, gate enables and outputs of the patched base against the
new netlist under 3 views of 12,288 fresh random states. It used 20 spares:

.. list-table::
   :header-rows: 1

   * - Use
     - Spares
     - From guide
   * - ``u_ring_node.control[2]``
     - ``spare_ring_node_flop0``
     - 76 um
   * - ``u_exempt_sync`` stages
     - ``spare_crossing_core_flop2`` and ``flop0``
     - 27 and 31 um
   * - ``u_beam.exempt_pass``
     - ``spare_beam_flop0``
     - 205 um
   * - CTRL write, exemption load
     - the ring node's and the beam's ``mux2_2``
     - 27 um each
   * - ring read of CTRL
     - the ring node's ``and2_2`` and ``a21o_2``
     - 62 to 78 um
   * - image side of entry bit 2
     - the crossing ring side's ``nor4_1`` and ``a21o_2``, the ring node's
       ``nor3_2`` and ``and3_2``
     - 8 to 155 um
   * - lanes 1 to 4 prune terms
     - a ``nand2_2`` (``nand3_1`` in lane 4) and an ``and2_2`` of the beam
       clusters
     - 19 to 86 um

The base nets for lanes 1 to 3 carry "not above T", and lane 4's "not
surviving". The image side of the FIFO entry's bit 2 was found as "image data
and no ring push", not as image data alone, which the base never builds. The
net for "no ring push" already had eight loads, so the script took a buffer
copy of it.

The ECO stage rewired 62 spare pins and moved 7 loads, touched 62 nets and
routed 46 of them again, with no antenna fault and no router marker.

Results
-------

Both configurations gave SIGNOFF PASS, with the figures recorded
(``make signoff SIGNOFF_FLAGS=--record``, 3,693 s; the ECO's first layout
step had stopped on the fanout of the "no ring push" net and was rebuilt
with the fixed script before its sign-off ran)::

  PASS sign-off of the base    1667 s  SIGNOFF PASS kws_decoder: 29 passed
  PASS sign-off of the ECO     1737 s  SIGNOFF PASS kws_decoder-eco: 30 passed
  PASS  frozen       6 of 6 items passed
  figures: cells_added=0 cells_moved=0 cells_resized=0 cells_removed=0 nets_rerouted=64

The project's own steps passed on both routed netlists: scan shift, the
four-state reset check, floorplan, scan and fill, the port registers'
clock, and the ECO check (16 macros and 260 DMA registers unchanged).

================================== ============ ============ ============
Figure                             Base 1.1     Base 1.2     ECO 1.2
================================== ============ ============ ============
setup, slow (ns)                   +1.074       +0.910       +0.910
hold, fast (ns)                    +0.090       +0.107       +0.107
shift setup, hold (ns)             +2.431,      +2.536,      +2.536,
                                   +0.090       +0.107       +0.107
workload power (mW)                50.455       50.534       50.536
always-on (mW, make always-on)     2.63         2.96         2.96
idle (mW), flops clocked           2.585, 131   2.917, 137   2.918, 137
IR drop                            0.106%       0.066%       0.066%
cells placed                       46,643       47,069       47,069
routed beam fill                   0.606        0.585        0.585
port registers from mean, slow     0.091        0.162        0.162
and fast (ns)                      0.040        0.042        0.042
worst path through a spare (ns)    -            -            +1.228
================================== ============ ============ ============

The idle power's clock part rose by 0.31 mW. An instance report of the idle
run gives the hand-built trunk and area branches 1.39 mW (release 1.1:
1.36), the tree builder's cells 1.14 mW (0.85) and the spares 0.02 mW. The
inverter leaves come with 556 cells above them where release 1.1 had 360.

Setup in the base is now on the ``score_valid`` input into the enable of the
sequencer's pass gate; hold on a lane 1 token memory data input. The ECO's
paths through its spares (``make eco-paths``, runs/run24-eco-paths.txt)
cost each lane's prune term 0.28 to 0.35 ns, leaving +1.228 to +1.878 ns; the
beam loop's registers are within 0.006 ns of the base's.


The release bars are run 25's and the whole DRC deck runs 26 and 27's.
