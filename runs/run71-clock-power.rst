Runs 70 to 73: the repaired netlist's first layouts
===================================================

The register image repair adds a mark bit to each of the crossing FIFO's 32
entries, so the synthesized netlist changes (33,664 cells against 33,666,
the ring half's entries 864 flops against 832) and both outlines are laid
out again. These runs found what the new netlist needed before the release
runs.

Run 70: first layouts (commit 4d8c07c's RTL, flow of a13a86a)
-------------------------------------------------------------

``make final eco`` in both outlines, four threads each:

- Delivered: the place stage stopped. Lane 4's spare cluster was sited 5.5
  um under the halo of lane 4's arc memory and spread 60.49 um (limit 60),
  since it had rows on one side only.
- Compact: the ECO patch found no spare for ``u_ring_node.control[2]``
  within 300 um of its guide (nearest 343 um), as the ring node's
  registers lay round a centroid far from the control register, and the
  sited clusters named release 1.4's net names, which the new synthesis
  gives to other nets.
- With the sites mended, the ECO patch found no net that carries lane 3's
  prune term in either outline: the CTS stage's setup repair had rebuilt
  the gate that drove it (``_37943_``, an o21ai, and its net ``_12312_``
  were gone from the routed netlist, and no other net carried the term in
  any of its forms). In one delivered layout only a repair net with the
  positive form ("above T") was left.

Commit e8f0b95 took what these showed: spare sites half a band beyond
the memories' halos, the four prune term nets marked do-not-touch from
placement, the patch's positive prune forms, a 600 um reach for the ring
domain's gates, and the compact sites on this netlist's nets.

Run 71: release bars on e8f0b95, 115 MHz pair (fresh clone)
-----------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of e8f0b95 with
an empty ``build/`` and HOME. The base at 115 MHz passed 28 checks and
failed the record alone; the run was stopped in the 130 MHz pair once the
cause was known. Figures of the base (the sign-off command's line):

::

  figures: bench_frame_cycles=292 bench_finish_cycles=272 bench_cycles=63817 synth_cells=33664
  die_area_um2=4.5345e+06 core_area_um2=4.4365e+06 cell_area_um2=9.2156e+05 wire_length_um=3.8747e+06
  power_mw=52.209 period_ns=8.695 setup_slack_ns=1.3314 hold_slack_ns=0.10976 timed_endpoints=37149
  exceptions=14 excepted_endpoints=2770 max_delays_ns=8
  SIGNOFF FAIL kws_decoder (not signed off): 28 passed; failed: record; not applicable: lock, frozen,
  rebuilt, levels, faults

The record item: ``power_mw`` 52.209, recorded as 50.304 (within 1.01). Of
the 52.21 mW the clock network drew 16.85 mW (14.89 mW in release 1.4). The
route stage's tree builder had made 1,847 cells. The floorplan had also
sized the core three sites wider (2,978.88 um, die 2,999.04 by 1,512.00
um), since the mark bits raised the scan cell area, and the compact core
two sites wider (2,612.64 um).

Run 72: release 1.5's delivered tree rebuilt (clone of a13a86a)
---------------------------------------------------------------

``make cts`` from a clone of a13a86a gave 1,657 tree builder cells, as
release 1.4. By clock net, the buffers that the tree builder created,
release 1.5 against run 71's layout:

============================ ====== =========== ======
Net (unit)                   Sinks  Release 1.5 Run 71
============================ ====== =========== ======
``_00769_`` (lane 2)         460    94          157
``_00772_`` (sequencer)      637    102         137
``_00764_`` (beam loop)      565    104         126
``_00766_``                  1,776  269         288
``_00767_`` (lane 4)         460    105         95
``_00773_`` (FIFO entries)   864    150         157
every clock net                     1,631       1,810
============================ ====== =========== ======

The FIFO entries' gate had 832 sinks in release 1.5. The netlist adds only the 32 entry flops on a ring-domain gate; the other
trees grew with a placement that the new netlist moved. Commit 4432816
therefore gives the delivered tree builder the derivative's
``sg13g2_inv_8`` leaves, and keeps both outlines' released cores.

Run 73: timing and power checks on 4432816
------------------------------------------

``signoff run ... --only power,slack`` (delivered, 115 MHz) and ``--only
slack,electrical`` (delivered and compact at 130 MHz) in the working
checkout, whose layouts have the clone's DEF SHA-256:

============================ ========= ======== ============
Configuration                Setup     Hold     Workload
============================ ========= ======== ============
``kws_decoder``              +1.2999   +0.1040  49.236 mW
``kws_decoder_130``          +0.2969   +0.1040
``kws_decoder_compact_130``  +0.3658   +0.1381
============================ ========= ======== ============

The delivered tree builder made 1,599 cells.
