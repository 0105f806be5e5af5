# PORT QUERIES
proc ports_matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# PIN ROWS
# Pins of one row are spread from a start point along the edge, a fixed
# number of tracks apart; step is signed, so a row can grow either way.
proc place_pin_row {names edge start step layer} {
  lassign [block_box getDieArea] die_x0 die_y0 die_x1 die_y1
  set position $start
  foreach name $names {
    switch $edge {
      north {set location [list $position $die_y1]}
      south {set location [list $position $die_y0]}
      west {set location [list $die_x0 $position]}
      east {set location [list $die_x1 $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}

proc track_pitch {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  return [ord::dbu_to_microns [$tech_layer getPitch]]
}

proc place_block_pins {memories} {
  global pin_pitch_tracks pin_layers_horizontal pin_layers_vertical south_pin_gap
  global north_edge_tier south_edge_tier
  lassign [block_box getDieArea] die_x0 die_y0 die_x1 die_y1
  set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
  set vertical [lindex $pin_layers_vertical 0]
  set horizontal [lindex $pin_layers_horizontal 0]
  set step_x [expr {$pin_pitch_tracks * [track_pitch $vertical]}]
  set step_y [expr {$pin_pitch_tracks * [track_pitch $horizontal]}]

  # score stream, split between the north edge gaps on both sides of the middle score memory
  set middle [expr {[llength $north_edge_tier] / 2}]
  set west_box [inst_box [dict get $memories [lindex $north_edge_tier [expr {$middle - 1}]]]]
  set middle_box [inst_box [dict get $memories [lindex $north_edge_tier $middle]]]
  set east_box [inst_box [dict get $memories [lindex $north_edge_tier [expr {$middle + 1}]]]]
  set score [concat [ports_matching score_valid score_last score_ready] [ports_matching score_data*]]
  set half [expr {([llength $score] + 1) / 2}]
  foreach names [list [lrange $score 0 [expr {$half - 1}]] [lrange $score $half end]] \
          gap [list [list [lindex $west_box 2] [lindex $middle_box 0]] [list [lindex $middle_box 2] [lindex $east_box 0]]] {
    lassign $gap low high
    set start [expr {($low + $high) / 2.0 - $step_x * ([llength $names] - 1) / 2.0}]
    if {$start < $low || $high - $start < $step_x * ([llength $names] - 1)} {
      error "[llength $names] score pins do not fit the north edge gap from $low to $high um"
    }
    place_pin_row $names north $start $step_x $vertical
  }

  # DMA bus, west in and east out, centred on the centre band
  lassign [centre_band $memories] band_low band_high
  set centre_y [expr {($band_low + $band_high) / 2.0}]
  set dma_in [concat [ports_matching dma_in_valid] [ports_matching dma_in_data*]]
  set start [expr {$centre_y - $step_y * ([llength $dma_in] - 1) / 2.0}]
  place_pin_row $dma_in west $start $step_y $horizontal
  set dma_out [concat [ports_matching dma_out_valid] [ports_matching dma_out_data*]]
  place_pin_row $dma_out east $start $step_y $horizontal

  # south centre, in the gap of the south edge tier: clock in the middle, ring, resets and scan to the west, detections to the east
  place_pin_row [ports_matching clk] south $centre_x 0 $vertical
  set west [concat [ports_matching rst_n ring_rst_n ring_clk] \
              [ports_matching ring_in_valid] [ports_matching ring_in_data*] \
              [ports_matching ring_out_valid] [ports_matching ring_out_data*] \
              [ports_matching scan_mode scan_en] [ports_matching scan_in*] [ports_matching scan_out*]]
  set west_end [place_pin_row $west south [expr {$centre_x - $south_pin_gap}] [expr {-$step_x}] $vertical]
  set east [concat [ports_matching dma_rst_n] [ports_matching det_ready det_valid] [ports_matching det_data*]]
  set east_end [place_pin_row $east south [expr {$centre_x + $south_pin_gap}] $step_x $vertical]
  set middle [expr {[llength $south_edge_tier] / 2}]
  set gap_low [lindex [inst_box [dict get $memories [lindex $south_edge_tier [expr {$middle - 1}]]]] 2]
  set gap_high [lindex [inst_box [dict get $memories [lindex $south_edge_tier $middle]]] 0]
  if {$west_end < $gap_low || $east_end > $gap_high} {
    error "south pins from $west_end to $east_end um leave the edge tier's gap from $gap_low to $gap_high um"
  }

  # every port placed
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "port [$bterm getName] has no place in the pin plan"
    }
  }
}
