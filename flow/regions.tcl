# INSTANCE QUERIES
proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# MODULE LOGIC BY CONES
# Synthesis keeps the hierarchical names of registers but not of the gates
# between them. A gate belongs to a module when every register, macro or
# port in its fan-in and its fan-out is of that module.
proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  return 1
}

proc cone {nets direction} {
  set seen [dict create]
  set pending $nets
  set visited [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited [$net getId]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[is_boundary $inst] || [dict exists $seen [$inst getId]]} {
        continue
      }
      dict set seen [$inst getId] $inst
      foreach next [$inst getITerms] {
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  return $seen
}

proc boundary_nets {insts side} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {$side eq "outputs" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc module_cells {pattern} {
  set block [ord::get_db_block]
  set named [instances_matching $pattern]
  set inside {}
  set outside {}
  foreach inst [$block getInsts] {
    if {![is_boundary $inst]} {
      continue
    }
    if {[regexp $pattern [$inst getName]]} {
      lappend inside $inst
    } else {
      lappend outside $inst
    }
  }
  set port_in {}
  set port_out {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend port_in [$bterm getNet]
    } else {
      lappend port_out [$bterm getNet]
    }
  }
  set from_inside [cone [boundary_nets $inside outputs] forward]
  set from_outside [cone [concat [boundary_nets $outside outputs] $port_in] forward]
  set to_inside [cone [boundary_nets $inside inputs] backward]
  set to_outside [cone [concat [boundary_nets $outside inputs] $port_out] backward]
  set members $named
  dict for {id inst} $from_inside {
    if {[dict exists $to_inside $id] && ![dict exists $from_outside $id] && ![dict exists $to_outside $id]
        && ![regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  return $members
}

# REGIONS
proc make_region {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

proc pin_span {pattern} {
  set low 1e9
  set high -1e9
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
      set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
  return [list $low $high]
}

# REPAIR BUFFERS
# New cells join a region's group where every cell that they connect to,
# through other new cells, belongs to it already.
proc join_region_buffers {name existing} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [$inst getId] 1
  }
  set fresh [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getId]]} {
      dict set fresh [$inst getId] $inst
    }
  }
  set joined 0
  set visited [dict create]
  dict for {id inst} $fresh {
    if {[dict exists $visited $id]} {
      continue
    }
    set component {}
    set inside 1
    set pending [list $inst]
    dict set visited $id 1
    while {[llength $pending]} {
      set pending [lassign $pending cell]
      lappend component $cell
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          set inside 0
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set other_id [$neighbour getId]
          if {[dict exists $fresh $other_id]} {
            if {![dict exists $visited $other_id]} {
              dict set visited $other_id 1
              lappend pending $neighbour
            }
          } elseif {![dict exists $members $other_id]} {
            set inside 0
          }
        }
      }
    }
    if {$inside} {
      foreach cell $component {
        $group addInst $cell
        incr joined
      }
    }
  }
  return $joined
}
