# SPARE CELLS
# Each cluster holds one gate of every spare type, its tie cells and its
# spare flops. Its site comes from the placed logic that it serves, and its
# cells stand on legal sites, two sites apart, held FIRM so that the later
# placement steps build around them.

proc register_named {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 || $plain eq $name} {
      return $inst
    }
  }
  error "no register $name"
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?dfrbpq?_\d$} [[$inst getMaster] getName]]
}

proc placed_centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [ord::dbu_to_microns [$box xCenter]]}]
    set y [expr {$y + [ord::dbu_to_microns [$box yCenter]]}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc is_gated_net {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "" && [regexp {lgcp} [[[$driver getInst] getMaster] getName]]}]
}

# Site: the centroid of a register's loads, or of a unit's registers, or of
# the pins of a net that spare_site_nets names for the cluster.
proc cluster_site {cluster kind argument} {
  global spare_site_nets
  if {[dict exists $spare_site_nets $cluster]} {
    set name [dict get $spare_site_nets $cluster]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "spare cluster $cluster: no net $name to site it"
    }
    return [placed_centroid [lmap iterm [$net getITerms] {$iterm getInst}]]
  }
  if {$kind eq "loads"} {
    set register [register_named $argument]
    return [placed_centroid [net_loads [[$register findITerm Q] getNet]]]
  }
  set registers [lmap inst [instances_matching $argument] {expr {[is_register $inst] ? $inst : [continue]}}]
  return [placed_centroid $registers]
}

# Reference register: its clock and reset nets clock and reset the spare
# flops. "gated" takes a register with a reset behind one of the unit's clock
# gates, "free:PORT" one clocked straight from that port.
proc reference_register {pattern clocking} {
  foreach inst [instances_matching $pattern] {
    if {![is_register $inst]} {
      continue
    }
    set reset [net_driver [[$inst findITerm RESET_B] getNet]]
    if {$reset eq "" || [regexp {tie} [[[$reset getInst] getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clocking eq "gated" ? [is_gated_net $clock] : [llength [lmap bterm [$clock getBTerms] {expr {[$bterm getName] eq [string range $clocking 5 end] ? 1 : [continue]}}]]} {
      return $inst
    }
  }
  error "no register of $pattern is clocked $clocking"
}

# LEGAL SITES
# Rows under a placement blockage take no spares.
proc row_segments {} {
  set blocked {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set segments [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set free 1
    foreach area $blocked {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set free 0
      }
    }
    if {$free} {
      dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  return $segments
}

# Cells go left to right from the site along the row segments nearest to
# it, each followed by a gap as wide as itself, in a band of at most
# spare_band_width.
proc place_cluster {insts x y} {
  global spare_band_width spare_taken site_width
  set site_dbu [ord::microns_to_dbu $site_width]
  set band [ord::microns_to_dbu $spare_band_width]
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]
  set ranked {}
  dict for {row_y segments} [row_segments] {
    foreach segment $segments {
      lassign $segment x0 x1 orient
      set start [expr {min(max($x0, $target_x - $band / 2), $x1)}]
      set distance [expr {abs($row_y - $target_y) + abs($start - $target_x)}]
      if {$distance < [ord::microns_to_dbu 200.0]} {
        lappend ranked [list $distance $row_y $x0 $x1 $orient $start]
      }
    }
  }
  set pending $insts
  foreach entry [lsort -integer -index 0 $ranked] {
    if {![llength $pending]} {
      break
    }
    lassign $entry distance row_y x0 x1 orient start
    set start [expr {$x0 + (($start - $x0) / $site_dbu) * $site_dbu}]
    set limit [expr {min($x1, $start + $band)}]
    set cursor $start
    while {[llength $pending]} {
      set inst [lindex $pending 0]
      set width [[$inst getMaster] getWidth]
      if {$cursor + $width > $limit} {
        break
      }
      if {[spare_overlap $row_y $cursor [expr {$cursor + $width}]]} {
        incr cursor $site_dbu
        continue
      }
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      dict lappend spare_taken $row_y [list $cursor [expr {$cursor + $width}]]
      set pending [lrange $pending 1 end]
      set cursor [expr {$cursor + 2 * $width}]
    }
  }
  if {[llength $pending]} {
    error "no legal sites for [llength $pending] spare cells near $x $y"
  }
}

proc spare_overlap {row_y x0 x1} {
  global spare_taken
  if {![dict exists $spare_taken $row_y]} {
    return 0
  }
  foreach span [dict get $spare_taken $row_y] {
    lassign $span taken0 taken1
    if {$x0 < $taken1 && $x1 > $taken0} {
      return 1
    }
  }
  return 0
}

# A site that falls on a macro or its halo, where no row runs, or within half
# a band of them, moves to the nearest point half a band beyond the halo
# inside the core, so that the cluster has rows on every side of its site (a
# lane's registers can surround its token memory, and a site just under a
# memory's edge left a cluster room on one side only).
proc site_off_macros {x y} {
  global macro_halo_x macro_halo_y spare_band_width
  lassign [block_box getCoreArea] core_x0 core_y0 core_x1 core_y1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [inst_box $inst] x0 y0 x1 y1
    set x0 [expr {$x0 - $macro_halo_x - $spare_band_width / 2.0}]
    set x1 [expr {$x1 + $macro_halo_x + $spare_band_width / 2.0}]
    set y0 [expr {$y0 - $macro_halo_y - $spare_band_width / 2.0}]
    set y1 [expr {$y1 + $macro_halo_y + $spare_band_width / 2.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves {}
      foreach move [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                         [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]] {
        lassign $move distance move_x move_y
        if {$move_x > $core_x0 && $move_x < $core_x1 && $move_y > $core_y0 && $move_y < $core_y1} {
          lappend moves $move
        }
      }
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# INSERTION
proc insert_spares {report_file} {
  global spare_gate_types spare_flop spare_tie spare_tie_fanout spare_clusters spare_taken spare_spread_max spare_offset_max
  global spare_site_off_macros spare_site_nets
  set db [ord::get_db]
  set block [ord::get_db_block]
  set spare_taken [dict create]
  set scan_enable [port_net scan_en]
  set lines {}
  set totals [dict create gates 0 flops 0 ties 0 area 0.0]
  foreach {cluster kind argument flops pattern clocking} $spare_clusters {
    lassign [cluster_site $cluster $kind $argument] site_x site_y
    lassign [expr {$spare_site_off_macros ? [site_off_macros $site_x $site_y] : [list $site_x $site_y]}] x y
    set gates {}
    foreach type $spare_gate_types {
      set inst [odb::dbInst_create $block [$db findMaster $type] spare_${cluster}_[regsub {^sg13g2_} $type {}]]
      lappend gates $inst
    }
    set registers {}
    if {$flops} {
      set reference [reference_register $pattern $clocking]
      set clock [[$reference findITerm CLK] getNet]
      set reset [[$reference findITerm RESET_B] getNet]
      for {set index 0} {$index < $flops} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${cluster}_flop$index]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm RESET_B] connect $reset
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect [output_net $inst Q]
        lappend registers $inst
      }
    }

    # inputs to tie cells, at most spare_tie_fanout on each
    set inputs {}
    foreach inst $gates {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    foreach inst $registers {
      lappend inputs [$inst findITerm D]
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
      set index [llength $ties]
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie$index]
      set net [odb::dbNet_create $block spare_${cluster}_low$index]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend ties $tie
    }
    foreach inst [concat $gates $ties] {
      $inst setDoNotTouch 1
    }
    set cells [concat $registers $gates $ties]
    place_cluster $cells $x $y
    set area [cell_area $cells]
    lassign [placed_centroid $cells] centre_x centre_y
    set offset [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    set spread 0.0
    foreach inst $cells {
      set box [$inst getBBox]
      set spread [expr {max($spread, abs([ord::dbu_to_microns [$box xCenter]] - $centre_x) + abs([ord::dbu_to_microns [$box yCenter]] - $centre_y))}]
    }
    if {$spread > $spare_spread_max || $offset > $spare_offset_max} {
      error "spare cluster $cluster lies $offset um from its site $x $y and spreads $spread um"
    }
    lappend lines [format "%-16s %8.1f %8.1f  %2d gates %d flops %d ties %6.1f um2  %5.1f um from its site, within %4.1f um  %s" \
      $cluster $centre_x $centre_y [llength $gates] $flops [llength $ties] $area $offset $spread \
      [expr {$flops ? "clock [$clock getName]" : ""}]]
    if {$x != $site_x || $y != $site_y} {
      lappend lines [format "%-16s site moved off a macro from %.1f %.1f to %.1f %.1f" $cluster $site_x $site_y $x $y]
    }
    dict incr totals gates [llength $gates]
    dict incr totals flops $flops
    dict incr totals ties [llength $ties]
    dict set totals area [expr {[dict get $totals area] + $area}]
  }
  global_connect
  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
  return $totals
}
