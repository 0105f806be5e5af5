# MACRO QUERIES
# A memory's kind comes from its master and its lane from the registers that
# capture its read data, so the plan does not depend on instance names.
proc read_data_lanes {inst} {
  set lanes {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^sg13g2_s?df} $master] && [regexp {^g_lane\\?\[(\d+)\\?\]} [$cell getName] -> lane]} {
        dict set lanes $lane 1
      }
    }
  }
  return [lsort -integer [dict keys $lanes]]
}

proc find_macros {} {
  global memory_kinds north_edge_tier north_inner_tier south_edge_tier south_inner_tier
  set memories [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $memory_kinds $master]} {
      error "macro $name is a $master, which no memory of the plan uses"
    }
    set kind [dict get $memory_kinds $master]
    set lanes [read_data_lanes $inst]
    if {$kind eq "history"} {
      if {[llength $lanes]} {
        error "history macro $name is read by lanes $lanes"
      }
      set key history
    } else {
      if {[llength $lanes] != 1} {
        error "$kind macro $name is read by lanes {$lanes}, expected one"
      }
      set key $kind[lindex $lanes 0]
    }
    if {[dict exists $memories $key]} {
      error "macros $name and [[dict get $memories $key] getName] both read as $key"
    }
    dict set memories $key $inst
  }
  set planned [concat $north_edge_tier $north_inner_tier $south_edge_tier $south_inner_tier]
  foreach key $planned {
    if {![dict exists $memories $key]} {
      error "no macro found for $key"
    }
  }
  dict for {key inst} $memories {
    if {$key ni $planned} {
      error "macro [$inst getName] ($key) has no place in the tiers"
    }
  }
  return $memories
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc block_box {which} {
  set box [[ord::get_db_block] $which]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc snap {value step origin direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round(($origin + $steps * $step) * 1000.0) / 1000.0}]
}

proc tier_widths {memories keys} {
  return [lmap key $keys {lindex [macro_size [dict get $memories $key]] 0}]
}

proc tier_height {memories keys} {
  return [tcl::mathfunc::max {*}[lmap key $keys {lindex [macro_size [dict get $memories $key]] 1}]]
}

proc sum {values} {
  return [tcl::mathop::+ 0.0 {*}$values]
}

# LEAST CORE
# Edge tiers need their side gaps and the pin gaps, inner tiers their
# openings into the centre band, and the height two stacks of edge tier,
# channel and inner tier around the centre band.
proc macro_tiers_extent {memories} {
  global north_edge_tier north_inner_tier south_edge_tier south_inner_tier
  global pin_channel tier_gap_min macro_side_gap score_pin_gap_min south_pin_gap_min centre_band_min
  set north_edge [expr {[sum [tier_widths $memories $north_edge_tier]] + 2 * $macro_side_gap + 2 * $score_pin_gap_min}]
  set south_edge [expr {[sum [tier_widths $memories $south_edge_tier]] + 2 * $macro_side_gap + $south_pin_gap_min}]
  set north_inner [expr {[sum [tier_widths $memories $north_inner_tier]] + ([llength $north_inner_tier] - 1) * $tier_gap_min}]
  set south_inner [expr {[sum [tier_widths $memories $south_inner_tier]] + ([llength $south_inner_tier] - 1) * $tier_gap_min}]
  set width [expr {max($north_edge, $south_edge, $north_inner, $south_inner)}]
  set north [expr {[tier_height $memories $north_edge_tier] + $pin_channel + [tier_height $memories $north_inner_tier]}]
  set south [expr {[tier_height $memories $south_edge_tier] + $pin_channel + [tier_height $memories $south_inner_tier]}]
  set height [expr {$north + $south + $centre_band_min}]
  return [list $width $height]
}

# MACRO PLACEMENT
proc place_memory {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Edge tier: the end macros in the corners, the others beside them across
# the side gap, and an odd middle one centred.
proc edge_tier_x {memories keys x0 x1} {
  global macro_side_gap site_width
  set count [llength $keys]
  set places [dict create]
  set west $x0
  set east $x1
  for {set index 0} {$index < $count / 2} {incr index} {
    lassign [macro_size [dict get $memories [lindex $keys $index]]] width
    dict set places [lindex $keys $index] [snap $west $site_width $x0 up]
    set west [expr {[dict get $places [lindex $keys $index]] + $width + $macro_side_gap}]
    set key [lindex $keys end-$index]
    lassign [macro_size [dict get $memories $key]] width
    dict set places $key [snap [expr {$east - $width}] $site_width $x0 down]
    set east [expr {[dict get $places $key] - $macro_side_gap}]
  }
  if {$count % 2} {
    set key [lindex $keys [expr {$count / 2}]]
    lassign [macro_size [dict get $memories $key]] width
    dict set places $key [snap [expr {($x0 + $x1 - $width) / 2.0}] $site_width $x0 down]
  }
  return $places
}

# Inner tier: the end macros in the corners and the others spread evenly
# between them, except the history, which stands just east of the centre so
# that the clock trunk and the south pins keep a straight way north.
proc inner_tier_x {memories keys x0 x1} {
  global site_width history_offset
  set places [dict create]
  set first [lindex $keys 0]
  set last [lindex $keys end]
  lassign [macro_size [dict get $memories $last]] last_width
  dict set places $first $x0
  dict set places $last [snap [expr {$x1 - $last_width}] $site_width $x0 down]
  set middle [lrange $keys 1 end-1]
  if {$middle eq {history}} {
    dict set places history [snap [expr {($x0 + $x1) / 2.0 + $history_offset}] $site_width $x0 up]
    return $places
  }
  lassign [macro_size [dict get $memories $first]] first_width
  set free [expr {[dict get $places $last] - $x0 - $first_width - [sum [tier_widths $memories $middle]]}]
  set gap [expr {$free / ([llength $middle] + 1)}]
  set x [expr {$x0 + $first_width + $gap}]
  foreach key $middle {
    dict set places $key [snap $x $site_width $x0 down]
    set x [expr {$x + [lindex [macro_size [dict get $memories $key]] 0] + $gap}]
  }
  return $places
}

# North tiers are in R0 with their pins facing south, south tiers mirrored
# (MX) so that pins face north. Edge tiers stand on the core edge, inner
# tiers keep the channel behind them and align their pin edges on the
# centre band.
proc place_memories {memories} {
  global pin_channel row_height
  global north_edge_tier north_inner_tier south_edge_tier south_inner_tier
  lassign [block_box getCoreArea] x0 y0 x1 y1
  set places [dict create]

  # north
  set edge_x [edge_tier_x $memories $north_edge_tier $x0 $x1]
  set channel_top $y1
  foreach key $north_edge_tier {
    lassign [macro_size [dict get $memories $key]] width height
    set y [snap [expr {$y1 - $height}] $row_height $y0 down]
    dict set places $key [list [dict get $edge_x $key] $y R0]
    set channel_top [expr {min($channel_top, $y)}]
  }
  set back [expr {$channel_top - $pin_channel}]
  set front [snap [expr {$back - [tier_height $memories $north_inner_tier]}] $row_height $y0 down]
  set inner_x [inner_tier_x $memories $north_inner_tier $x0 $x1]
  foreach key $north_inner_tier {
    dict set places $key [list [dict get $inner_x $key] $front R0]
  }

  # south
  set edge_x [edge_tier_x $memories $south_edge_tier $x0 $x1]
  set channel_bottom $y0
  foreach key $south_edge_tier {
    lassign [macro_size [dict get $memories $key]] width height
    dict set places $key [list [dict get $edge_x $key] $y0 MX]
    set channel_bottom [expr {max($channel_bottom, $y0 + $height)}]
  }
  set back [snap [expr {$channel_bottom + $pin_channel}] $row_height $y0 up]
  set front [expr {$back + [tier_height $memories $south_inner_tier]}]
  set inner_x [inner_tier_x $memories $south_inner_tier $x0 $x1]
  foreach key $south_inner_tier {
    lassign [macro_size [dict get $memories $key]] width height
    dict set places $key [list [dict get $inner_x $key] [snap [expr {$front - $height}] $row_height $y0 down] MX]
  }

  dict for {key place} $places {
    place_memory [dict get $memories $key] {*}$place
  }
  return $places
}

# CENTRE BAND
# The band between the pin edges of the two inner tiers.
proc centre_band {memories} {
  global north_inner_tier south_inner_tier
  set bottom [tcl::mathfunc::max {*}[lmap key $south_inner_tier {lindex [inst_box [dict get $memories $key]] 3}]]
  set top [tcl::mathfunc::min {*}[lmap key $north_inner_tier {lindex [inst_box [dict get $memories $key]] 1}]]
  return [list $bottom $top]
}

# MACRO LEGALITY
proc check_memories {memories} {
  global manufacturing_grid
  set core [[ord::get_db_block] getCoreArea]
  set grid [ord::microns_to_dbu $manufacturing_grid]
  set boxes {}
  dict for {key inst} $memories {
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $box lx ly ux uy
    if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
      error "macro $key lies outside the core"
    }
    if {$lx % $grid || $ly % $grid} {
      error "macro $key is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      lassign $other_box ox0 oy0 ox1 oy1
      if {$lx < $ox1 && $ox0 < $ux && $ly < $oy1 && $oy0 < $uy} {
        error "macros $key and $other overlap"
      }
    }
    lappend boxes $key $box
  }
}
