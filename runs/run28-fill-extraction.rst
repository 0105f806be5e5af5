Run 28: does extraction count fill
===================================

Before placing any fill we checked whether the two extractions that time
the block see fill shapes at all. ``make fill-extraction`` takes the routed
base DEF, removes its own fill, picks the signal net with the longest
straight Metal3 wire (``u_dma.stage1_data[38]``, 744 um) and extracts it
twice, without and with four fill shapes drawn as database fill: a 2 um
strip on Metal3 at 1.0 um from each side of the wire, and a 2 um strip
centred over and under it on Metal4 and Metal2. The same script runs in the
flow's tool and in OpenROAD, whose extraction the sign-off command uses,
with the kit's rules file and one nominal corner.

=========== ================== =============== =========== =============
Extraction  Without fill (pF)  With fill (pF)  Change      Fill
=========== ================== =============== =========== =============
flow        0.1561             0.1760          +12.8%      counted
OpenROAD    0.1529             0.1529          0.0%        not counted
=========== ================== =============== =========== =============

Both sessions report 0 fill shapes before and 4 after, so the shapes were
in the database that each extraction read.

The flow's extraction counts fill, so the final stage's timing, the ECO
stage's timing and the SPEF of the views include it. The sign-off command's
extraction does not, so its slack and power figures are those of the block
without fill. The effect of the fill on them is bounded separately (run 29).

Lines from ``build/fill-extraction`` (first run on the release 1.2 layout,
repeated on the filled layout of run 29 with the same result)::

  net u_dma.stage1_data\[38\]: straight Metal3 wire of 744.0 um; 4 fill rectangles
  flow       u_dma.stage1_data\[38\]: 0.1561 pF without fill, 0.1760 pF with it (+12.8%), fill counted
  openroad   u_dma.stage1_data\[38\]: 0.1529 pF without fill, 0.1529 pF with it (+0.0%), fill not counted
