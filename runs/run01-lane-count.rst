Run 1: first synthesis and the lane count
=========================================

We synthesized the first complete RTL (commit d1acdae, three keyword lanes)
with ``make synth``, and the same RTL with ``KW_LANES`` set to 2 and 4 from a
copy of the synthesis script that only adds the parameter.

========== ======= ========== ==============
KW_LANES   Cells   Registers  Area (mm2)
========== ======= ========== ==============
2          21,488  5,066      1.317
3          25,351  5,881      1.665
4          29,690  6,701      2.017
========== ======= ========== ==============

Four keyword lanes come nearest the estimate of 31,000 cells, so we chose
four. That choice needs a fifth lane site, so the floorplan and the beam loop
were redrawn and reviewed again before layout.

The synthesis timing estimate, with ideal clocks and fan-out wires before
repair, showed the confidence unit's threshold product and the lanes' sum
stage as the longest paths::

    Endpoint u_confidence.second_bound[24]$_DFF_P_/D, slack -1.1356
    Endpoint g_lane[0].u_lane.candidate[19]$_DFF_P_/D, slack -0.8146

Both are estimates before any repair. The placed runs that followed met
these paths with margin (run 3).
