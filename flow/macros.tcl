# MACRO QUERIES
proc find_macros {} {
  set memories [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {g_lane\\?\[(\d+)\\?\][./]u_lane[./]u_(arc|token|score)_ram[./]u_macro$} $name -> lane kind]} {
      dict set memories $kind$lane $inst
    } elseif {[regexp {u_history[./]u_history_ram[./]u_macro$} $name]} {
      dict set memories history $inst
    } else {
      error "macro $name belongs to no memory of the floorplan"
    }
  }
  foreach key {arc0 arc1 arc2 arc3 token0 token1 token2 token3 score0 score1 score2 score3 history} {
    if {![dict exists $memories $key]} {
      error "no macro found for $key"
    }
  }
  if {[dict size $memories] != 13} {
    error "expected 13 macros, found [dict size $memories]"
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

proc snap {value step origin direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round(($origin + $steps * $step) * 1000.0) / 1000.0}]
}

# LEAST CORE
# Each corner of the core holds an arc memory with its token memory inward of
# it, and the score memory beside them; the centre gap takes the score pins.
proc macro_rows_extent {memories} {
  global pin_channel macro_side_gap centre_gap_min
  lassign [macro_size [dict get $memories arc0]] arc_w arc_h
  lassign [macro_size [dict get $memories token0]] token_w token_h
  lassign [macro_size [dict get $memories score0]] score_w score_h
  set corner_w [expr {max($arc_w, $token_w)}]
  set width [expr {2 * ($corner_w + $macro_side_gap + $score_w) + $centre_gap_min}]
  set stack [expr {$arc_h + $pin_channel + $token_h + $pin_channel}]
  set height [expr {2 * $stack + $pin_channel}]
  return [list $width $height]
}

# MACRO PLACEMENT
proc place_memory {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc place_memories {memories} {
  global pin_channel macro_side_gap site_width row_height history_offset
  lassign [block_box getCoreArea] x0 y0 x1 y1
  lassign [macro_size [dict get $memories arc0]] arc_w arc_h
  lassign [macro_size [dict get $memories token0]] token_w token_h
  lassign [macro_size [dict get $memories score0]] score_w score_h
  set places [dict create]

  # north row, pins facing south
  set arc_y [snap [expr {$y1 - $arc_h}] $row_height $y0 down]
  set token_y [snap [expr {$arc_y - $pin_channel - $token_h}] $row_height $y0 down]
  set score_y [snap [expr {$y1 - $score_h}] $row_height $y0 down]
  set token_back [expr {$token_y + $token_h}]
  set north_shift [expr {$score_y - $token_back < $pin_channel ? $token_w : $arc_w}]
  dict set places arc2 [list $x0 $arc_y R0]
  dict set places token2 [list $x0 $token_y R0]
  dict set places score2 [list [snap [expr {$x0 + $north_shift + $macro_side_gap}] $site_width $x0 up] $score_y R0]
  dict set places arc3 [list [snap [expr {$x1 - $arc_w}] $site_width $x0 down] $arc_y R0]
  dict set places token3 [list [snap [expr {$x1 - $token_w}] $site_width $x0 down] $token_y R0]
  dict set places score3 [list [snap [expr {$x1 - $north_shift - $macro_side_gap - $score_w}] $site_width $x0 down] $score_y R0]

  # south row, mirrored so that pins face north
  set token_y [snap [expr {$y0 + $arc_h + $pin_channel}] $row_height $y0 up]
  set south_shift [expr {$token_y - ($y0 + $score_h) < $pin_channel ? $token_w : $arc_w}]
  dict set places arc0 [list $x0 $y0 MX]
  dict set places token0 [list $x0 $token_y MX]
  dict set places score0 [list [snap [expr {$x0 + $south_shift + $macro_side_gap}] $site_width $x0 up] $y0 MX]
  dict set places arc1 [list [snap [expr {$x1 - $arc_w}] $site_width $x0 down] $y0 MX]
  dict set places token1 [list [snap [expr {$x1 - $token_w}] $site_width $x0 down] $token_y MX]
  dict set places score1 [list [snap [expr {$x1 - $south_shift - $macro_side_gap - $score_w}] $site_width $x0 down] $y0 MX]

  # history in the south inner tier, east of the centre, its back across the score pin channel
  set history_x [snap [expr {($x0 + $x1) / 2.0 + $history_offset}] $site_width $x0 up]
  set history_y [snap [expr {$y0 + $score_h + $pin_channel}] $row_height $y0 up]
  dict set places history [list $history_x $history_y MX]

  dict for {key place} $places {
    place_memory [dict get $memories $key] {*}$place
  }
  return $places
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
