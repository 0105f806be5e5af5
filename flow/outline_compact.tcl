# FLOORPLAN
# Sized as the delivered outline, at 65%, and kept at release 1.5's core,
# which the chip has placed. The edge tiers' side gaps close to 9.6 um so
# that the north edge tier's two score pin gaps (70 um each) fit the 2:1
# core's width of 2,612 um.
set target_utilization 0.65
set core_size {2611.68 1304.10}
set macro_side_gap 9.6
set score_pin_gap_min 66.0
set centre_band_min 420.0

# Every row height keeps a row somewhere, as the placement check of the
# sign-off tool misplaces its regions when a whole row height is missing.
# The score pins' gaps (60 um of rows) and the south inner tier's gaps (66
# um) are narrower than a strap pair, but each holds a VDD and a VSS strap
# of TopMetal1, which the floorplan's grid check confirms. The south inner
# gaps take no cells, which crowded their vertical tracks in run 40.
set row_min_width 50.0
set gap_blockage_tiers {south_inner_tier}

# MACRO TIERS
# The delivered north inner tier (three token memories and lane 4's arc
# memory, 2,653 um with its gaps) is wider than this core: lane 4's arc
# memory moves to the south inner tier, west of the history, and lane 4's
# token memory stands at the centre of the north inner tier.
set north_edge_tier {arc2 score2 score4 score3 arc3}
set north_inner_tier {token2 token4 token3}
set south_edge_tier {arc0 score0 score1 arc1}
set south_inner_tier {token0 arc4 history token1}

# SPARES
# In the smaller beam region each exempted lane's prune term lay up to 186
# um from its cluster at the carry valid's loads, beyond the loop's 120 um
# reach, and the crossing's ring half spread west, 545 um from the image
# logic that the ECO extends. These clusters are sited on the synthesized
# nets that the ECO patch rewires. The patch report of each build names
# them again, and the ECO check compares.
set spare_site_nets {
  beam_lane1    _12441_
  beam_lane2    _12618_
  beam_lane3    _12312_
  beam_lane4    _11985_
  crossing_ring _17261_
}

# FILL
# At 65% the memories hold 43% of the die and the routes crowd Metal2 to
# Metal4, so the delivered fill left Metal2 at 34.0% against the kit's 35%.
# These layers' fill keeps the kit's 0.42 um spaces. Its squares stay at 1 um
# and over: the kit's extra rules (MxFil.a1) ask 1 um of filler width, which
# the 0.6 um squares of release 1.5's first candidate broke.
set fill_rules_name fill_rules_compact.json
