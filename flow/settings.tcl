# DESIGN
set design kws_decoder
set design_dir [expr {[info exists env(DESIGN_DIR)] ? $env(DESIGN_DIR) : "build/kws_decoder"}]
set threads [expr {[info exists env(THREADS)] ? min($env(THREADS), 4) : 4}]
set_thread_count $threads

# KIT
# Sign-off reads the DEF with the flow platform's technology and cell LEF,
# whose generated via rules (viagen56, viagen67) are not the kit's, so the
# layout is made with the same files.
set kit_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef_dir $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef_dir/sg13g2_tech.lef
set cell_lef $platform_lef_dir/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}
set macro_lefs [lmap master $macro_masters {string cat $kit_dir/sg13g2_sram/lef/$master.lef}]
set site CoreSite
set row_height 3.78
set site_width 0.48
set manufacturing_grid 0.005

# CORNERS
set corners {slow fast}
set corner_libs(slow) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend corner_libs(slow) $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend corner_libs(fast) $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# SESSION
proc read_kit {} {
  global tech_lef cell_lef macro_lefs corners corner_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc figure {channel text} {
  puts $channel $text
  puts $text
}

# LAYERS
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_signal_layer Metal5
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
set estimate_layers {Metal2 Metal3}

# FLOORPLAN
set target_utilization 0.50
set utilization_band 0.03
set aspect_ratio 2.0
# The chip has placed the block with release 1.4's outline, which the
# floorplan keeps (0.500 utilization then; the register image's mark bit
# would have widened the core by three sites).
set core_size {2977.44 1489.32}
set die_margin_x 10.08
set die_margin_y 11.34
set pin_channel 60.0
set tier_gap_min 60.0
set macro_side_gap 19.2
set score_pin_gap_min 100.0
set south_pin_gap_min 240.0
set centre_band_min 490.0
set macro_halo_x 4.8
set macro_halo_y 3.78
set history_offset 57.6

# MACRO TIERS
# Each list runs west to east. The edge tiers stand against the north and
# south edges of the core, the inner tiers face the centre band.
set memory_kinds {
  RM_IHPSG13_1P_256x48_c2_bm_bist arc
  RM_IHPSG13_2P_512x32_c2_bm_bist token
  RM_IHPSG13_2P_256x16_c2_bm_bist score
  RM_IHPSG13_1P_512x32_c2_bm_bist history
}
set north_edge_tier {arc2 score2 score4 score3 arc3}
set north_inner_tier {token2 arc4 token4 token3}
set south_edge_tier {arc0 score0 score1 arc1}
set south_inner_tier {token0 history token1}

# PINS
set pin_pitch_tracks 4
set south_pin_gap 3.84

# REGIONS
set beam_side_min 280.0
set beam_side_max 480.0
set beam_fill 0.55
set beam_fill_max 0.65
set dma_reach 150.0
set dma_margin 20.0

# POWER
set rail_width 0.44
set metal5_strap_width 1.6
set metal5_strap_pitch 30.24
set topmetal1_strap_width 4.0
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 18.9
set row_min_width [expr {$topmetal1_strap_pitch + $topmetal1_strap_width}]
set gap_blockage_tiers {}

# PLACEMENT
set place_density 0.60

# FILL
# The shapes and spaces of each layer's metal fill, in flow/.
set fill_rules_name fill_rules.json

# ROUTING
# Global route keeps half of Metal2 and two thirds of Metal3 for pin access.
# A larger share left single-track overflows round the clock split at the
# centre and the beam region's edges, which the detailed router then cleared.
set route_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.1 Metal5 0.1}

# SCAN
set scan_chain_count 8
set core_scan_chains {0 1 2 3 4 5}
set ring_scan_chains {6 7}
set async_ports {rst_n ring_rst_n dma_rst_n}
set scan_enable_fanout_max 16
set scan_swap {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# CLOCK LEAVES
# An sg13g2_inv_16 leaf presents 43.5 fF to the tree above it, about the load
# that it drives (7.3 register clock pins of about 3 fF and a cluster of some
# 62 um of wire), and the tree builder sizes the levels above the leaves for
# it. Given sg13g2_inv_8 (22.5 fF), it builds the gated trees with lighter
# levels above their leaves, and the pass over the tap trees, which balances
# the gated trees against them, still sizes most leaves up to sg13g2_inv_16
# but keeps fewer sg13g2_buf_16 above them. In the compact derivative this
# cut the clock tree's workload power from 15.13 to 13.49 mW. The delivered
# outline kept sg13g2_inv_16 until its layout for the register image
# repair, whose tree then grew to 1,847 cells (1,657 in release 1.4) and
# drew 1.9 mW more.
set clock_leaf_cells sg13g2_inv_8

# SPARES
# One gate of each type a cluster, with tie cells of at most eight loads.
# The beam clusters sit at each lane's prune term and carry the stronger
# drive, since a patch there lies on the loop's one-cycle path. Each other
# cluster serves a unit, and its flops take the clock and reset of one of
# that unit's registers, behind its gate where it has one.
set spare_gate_types {
  sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_and2_2 sg13g2_or2_2 sg13g2_nand3_1 sg13g2_nor3_2
  sg13g2_nor4_1 sg13g2_and3_2 sg13g2_a21o_2 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xnor2_1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_band_width 40.0
set spare_spread_max 60.0
set spare_offset_max 150.0
set spare_site_off_macros 1
set spare_site_nets {}
set spare_clusters {
  beam_lane0     loads     u_beam.carry_valid[0]                       0 {}                                  {}
  beam_lane1     loads     u_beam.carry_valid[1]                       0 {}                                  {}
  beam_lane2     loads     u_beam.carry_valid[2]                       0 {}                                  {}
  beam_lane3     loads     u_beam.carry_valid[3]                       0 {}                                  {}
  beam_lane4     loads     u_beam.carry_valid[4]                       0 {}                                  {}
  beam           registers {^u_beam\.}                                 2 {^u_beam\.}                         gated
  confidence     registers {^u_confidence\.}                           2 {^u_confidence\.}                   gated
  ring_node      registers {^u_ring_node\.}                            2 {^u_ring_node\.control}             gated
  crossing_core  registers {^u_crossing\.(read_|u_write_pointer_sync)} 4 {^u_crossing\.}                     free:clk
  crossing_ring  registers {^u_crossing\.(write_|image_)}              2 {^u_crossing\.}                     free:ring_clk
  sequencer      registers {^u_sequencer\.}                            2 {^u_sequencer\.}                    gated
  intake         registers {^u_intake\.}                               2 {^u_intake\.}                       gated
  history        registers {^u_history\.}                              2 {^u_history\.}                      gated
  detection      registers {^u_detection_queue\.}                      2 {^u_detection_queue\.}              gated
  dma_in         registers {^u_dma\.stage1_}                           2 {^u_dma\.stage1_}                   gated
  dma_out        registers {^u_dma\.stage2_}                           2 {^u_dma\.stage2_}                   gated
  lane0          registers {^g_lane\\?\[0\\?\]\.}                      2 {^g_lane\\?\[0\\?\]\.}              gated
  lane1          registers {^g_lane\\?\[1\\?\]\.}                      2 {^g_lane\\?\[1\\?\]\.}              gated
  lane2          registers {^g_lane\\?\[2\\?\]\.}                      2 {^g_lane\\?\[2\\?\]\.}              gated
  lane3          registers {^g_lane\\?\[3\\?\]\.}                      2 {^g_lane\\?\[3\\?\]\.}              gated
  lane4          registers {^g_lane\\?\[4\\?\]\.}                      2 {^g_lane\\?\[4\\?\]\.}              gated
}

# PRUNE TERMS
# The synthesized nets of the exempted lanes' prune terms, which the ECO
# patch rewires (its report names them). The repairs restructure the beam
# loop's one-cycle path, and in a layout of this netlist they took lane 3's
# net away with no other net left that carries the term, so placement marks
# these nets dont_touch. A new synthesis must update them; the ECO stage's
# site check compares them with the patch.
set prune_term_nets {_12441_ _12618_ _12312_ _11985_}

# OUTLINE
# The compact derivative (OUTLINE=compact) replaces the floorplan settings
# above that differ, from flow/outline_compact.tcl; the delivered outline
# keeps these.
if {[info exists env(OUTLINE)] && $env(OUTLINE) ne "delivered"} {
  source [file join [file dirname [info script]] outline_$env(OUTLINE).tcl]
}
