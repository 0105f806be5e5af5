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

# Areas are the quadrants (SW, SE, NW, NE) and the north centre (N), the
# middle half of the north half.
proc area_share {insts area} {
  lassign [block_box getCoreArea] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  set quarter [expr {($x1 - $x0) / 4.0}]
  set count 0
  foreach inst $insts {
    set bbox [$inst getBBox]
    set x [ord::dbu_to_microns [$bbox xCenter]]
    set y [ord::dbu_to_microns [$bbox yCenter]]
    set north [expr {$y > $centre_y}]
    if {$area eq "N"} {
      set inside [expr {$north && abs($x - $centre_x) < $quarter}]
    } else {
      set inside [expr {[string cat [expr {$north ? "N" : "S"}] [expr {$x > $centre_x ? "E" : "W"}]] eq $area}]
    }
    incr count $inside
  }
  return [expr {double($count) / [llength $insts]}]
}

# PATH GROUPS
# Worst setup path at the slow corner of each part of the pipeline: the beam
# loop within its region, the lanes' operand and sum stages, the way from the
# lanes to the carry registers, macro reads and inputs, and the ports.
proc path_group_slacks {file} {
  set beam [get_cells -quiet {u_beam.*}]
  set carry [get_cells -quiet {u_beam.carry_*}]
  set loop [get_cells -quiet {u_beam.best_score* u_beam.threshold* u_beam.group_*}]
  set operands [get_cells -quiet {g_lane*.u_lane.operand_offset*}]
  set sums [get_cells -quiet {g_lane*.u_lane.candidate*}]
  set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
  foreach {name cells} [list beam $beam carry $carry loop $loop operands $operands sums $sums macros $macros] {
    if {![llength $cells]} {
      error "no cells for the $name path group"
    }
  }
  set groups [list \
    beam_loop [list -from $beam -to $loop] \
    operand_stage [list -to $operands] \
    sum_stage [list -to $sums] \
    carry_stage [list -to $carry] \
    macro_reads [list -from $macros] \
    macro_inputs [list -to $macros] \
    inputs [list -from [all_inputs]] \
    outputs [list -to [all_outputs]]]
  set channel [open $file w]
  set slacks {}
  foreach {name options} $groups {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$options]
    if {![llength $paths]} {
      lappend slacks "$name none"
      continue
    }
    set path [lindex $paths 0]
    lappend slacks [format "%s %.3f" $name [sta::time_sta_ui [$path slack]]]
    puts $channel "$name"
    close $channel
    report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 {*}$options >> $file
    set channel [open $file a]
  }
  close $channel
  return [join $slacks ", "]
}
