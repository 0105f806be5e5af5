# SUPPLIES
proc check_supplies {out_dir} {
  set failures {}
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out_dir/grid_$net.rpt} message]} {
      lappend failures "power grid $net: $message"
    }
  }
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    lappend failures "[llength $open] supply pins off their net, such as [lindex $open 0]"
  }
  return $failures
}

# SCAN ENABLE TREE
proc scan_enable_fanout {} {
  set largest 0
  set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  return $largest
}

# FIGURES
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc placed_utilization {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } else {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  lassign [block_box getCoreArea] x0 y0 x1 y1
  set core [expr {($x1 - $x0) * ($y1 - $y0)}]
  return [list $cells $macros $core [expr {($cells + $macros) / $core}]]
}

proc region_fill {box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [ord::dbu_to_microns [$bbox xCenter]]
    set y [ord::dbu_to_microns [$bbox yCenter]]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set bbox [$inst getBBox]
    set sum_x [expr {$sum_x + [ord::dbu_to_microns [$bbox xCenter]]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns [$bbox yCenter]]}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc quadrant_share {insts quadrant} {
  lassign [block_box getCoreArea] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  set count 0
  foreach inst $insts {
    set bbox [$inst getBBox]
    set north [expr {[ord::dbu_to_microns [$bbox yCenter]] > $centre_y}]
    set east [expr {[ord::dbu_to_microns [$bbox xCenter]] > $centre_x}]
    if {[string cat [expr {$north ? "N" : "S"}] [expr {$east ? "E" : "W"}]] eq $quadrant} {
      incr count
    }
  }
  return [expr {double($count) / [llength $insts]}]
}
