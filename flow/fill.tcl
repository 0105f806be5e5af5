# METAL FILL
# Fill shapes on Metal1 to Metal5 and TopMetal1, held in the database as
# fill (the DEF's FILLS), which the GDS streams to each metal's fill datatype.
# TopMetal2 is the chip's and gets none. The shapes, their spacing and the
# layers are in flow/fill_rules.json; the keep-outs below are found by query
# on the routed database:
#   - every net of the clock trees of clk and ring_clk, from the ports through
#     buffers, inverters and clock gates to the register and memory clock
#     pins: no fill within fill_clock_space of a clock wire or via landing
#     on its own layer, nor within fill_clock_cover of its footprint on the
#     metal layers next to it, TopMetal1 over Metal5 too (a via counts on
#     its upper layer, as the lower one is a cell's pin);
#   - the signal pins of the block: none within fill_pin_space of a pin, on its layer and
#     the layers next to it;
#   - the memories: none on Metal1 to Metal4 within fill_macro_space of their
#     edges, where their pins and obstructions are;
#   - the spare-cell clusters: none on Metal1 and Metal2 within
#     fill_spare_space of a spare cell, so that a metal-only change reaches
#     their pins without moving fill on Metal1.
# The fill command keeps its rule's space from every wire, pin and
# obstruction; each fill shape that then overlaps a keep-out is removed.
# Sourced by the final stage and by the ECO stage
# (the latter with its own list of layers).

set fill_rules_file [file join [file dirname [info script]] $fill_rules_name]
set clock_ports {clk ring_clk}
set spare_prefix spare_
set fill_clock_space 1.5
set fill_clock_cover 1.0
set fill_pin_space 5.0
set fill_macro_space 2.0
set fill_spare_space 1.0

# A copy of the rules file with only the named layers, one layer a line
proc fill_rules_subset {rules layers out} {
  set channel [open $rules]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*"(\w+)":\s*\{"layer"} $line -> name]} {
      if {$name in $layers} {
        lappend kept [string trimright $line ", "]
      }
    }
  }
  if {[llength $kept] != [llength $layers]} {
    error "the rules file $rules lacks some of $layers"
  }
  set channel [open $out w]
  puts $channel "\{\n \"layers\": \{\n[join $kept ",\n"]\n \}\n\}"
  close $channel
  return $out
}

proc fill_clock_nets {block} {
  global clock_ports
  set nets [dict create]
  set pending {}
  foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# The metal layers below and above a routing layer
proc fill_neighbours {layer} {
  set names {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set index [lsearch $names [$layer getName]]
  if {$index < 0} {
    return {}
  }
  set tech [ord::get_db_tech]
  set result {}
  foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
    if {$other >= 0 && $other < [llength $names]} {
      lappend result [$tech findLayer [lindex $names $other]]
    }
  }
  return $result
}

# Keep-out boxes, in database units, as a list of {category layer x0 y0 x1
# y1}: the shape grown by the margin.
proc fill_box {category layer box margin} {
  set grow [ord::microns_to_dbu $margin]
  return [list $category [$layer getName] [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

proc fill_keepouts {block} {
  global fill_clock_space fill_clock_cover fill_pin_space fill_macro_space fill_spare_space spare_prefix
  set tech [ord::get_db_tech]
  set boxes {}
  set counts [dict create clock_nets 0 clock_shapes 0 pins 0 macros 0 spare_cells 0]
  set shape [odb::dbShape]
  foreach net [fill_clock_nets $block] {
    dict incr counts clock_nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      dict incr counts clock_shapes
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        lappend boxes [fill_box clock $layer $shape $fill_clock_space]
        foreach other [fill_neighbours $layer] {
          lappend boxes [fill_box clock $other $shape $fill_clock_cover]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        dict incr counts pins
        lappend boxes [fill_box pins $layer $box $fill_pin_space]
        foreach other [fill_neighbours $layer] {
          lappend boxes [fill_box pins $other $box $fill_pin_space]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macros
      foreach name {Metal1 Metal2 Metal3 Metal4} {
        lappend boxes [fill_box memories [$tech findLayer $name] [$inst getBBox] $fill_macro_space]
      }
    } elseif {[string match ${spare_prefix}* [$inst getName]]} {
      dict incr counts spare_cells
      foreach name {Metal1 Metal2} {
        lappend boxes [fill_box spares [$tech findLayer $name] [$inst getBBox] $fill_spare_space]
      }
    }
  }
  return [list $boxes $counts]
}

# Fills the layers of the rules file, then removes each fill shape that
# overlaps a keep-out, and returns each layer's count and area of fill.
proc add_metal_fill {rules} {
  set block [ord::get_db_block]
  lassign [fill_keepouts $block] boxes counts
  puts "fill keep-outs: [llength $boxes] boxes from [dict get $counts clock_nets] clock nets\
        ([dict get $counts clock_shapes] shapes), [dict get $counts pins] pin shapes,\
        [dict get $counts macros] memories and [dict get $counts spare_cells] spare cells"
  # The whole die is filled, the strips between the core and its edge too.
  lassign [box_microns [$block getDieArea]] x0 y0 x1 y1
  density_fill -rules $rules -area [list $x0 $y0 $x1 $y1]
  set removed [remove_fill_over $block $boxes]
  set die_area [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] * [ord::dbu_to_microns [[$block getDieArea] dy]]}]
  foreach key [lsort [dict keys $removed]] {
    lassign [split $key ,] category layer
    puts [format "fill removed for the %s keep-out on %s: %.0f um2, %.2f%% of the die" \
      $category $layer [dict get $removed $key] [expr {100.0 * [dict get $removed $key] / $die_area}]]
  }
  return [fill_figures $block]
}

# Keep-out boxes are binned by layer on a grid, and each fill shape is
# tested against the boxes of the bins that it touches. A removed shape is
# counted against the first keep-out that it meets; the result is the area
# removed for each keep-out and layer, in um2.
proc remove_fill_over {block boxes} {
  set bin [ord::microns_to_dbu 20.0]
  set bins [dict create]
  foreach box $boxes {
    lassign $box category layer x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend bins $layer,$i,$j [list $category $x0 $y0 $x1 $y1]
      }
    }
  }
  set removed [dict create]
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    set fx0 [$rect xMin]
    set fy0 [$rect yMin]
    set fx1 [$rect xMax]
    set fy1 [$rect yMax]
    set hit ""
    for {set i [expr {$fx0 / $bin}]} {$i <= $fx1 / $bin && $hit eq ""} {incr i} {
      for {set j [expr {$fy0 / $bin}]} {$j <= $fy1 / $bin && $hit eq ""} {incr j} {
        if {![dict exists $bins $layer,$i,$j]} {
          continue
        }
        foreach box [dict get $bins $layer,$i,$j] {
          lassign $box category x0 y0 x1 y1
          if {$fx0 < $x1 && $fx1 > $x0 && $fy0 < $y1 && $fy1 > $y0} {
            set hit $category
            break
          }
        }
      }
    }
    if {$hit ne ""} {
      set area [expr {[ord::dbu_to_microns [$rect dx]] * [ord::dbu_to_microns [$rect dy]]}]
      dict set removed $hit,$layer [expr {([dict exists $removed $hit,$layer] ? [dict get $removed $hit,$layer] : 0.0) + $area}]
      odb::dbFill_destroy $fill
    }
  }
  return $removed
}

proc fill_figures {block} {
  set figures [dict create]
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    set name [[$fill getTechLayer] getName]
    if {![dict exists $figures $name]} {
      dict set figures $name {0 0.0}
    }
    lassign [dict get $figures $name] count area
    dict set figures $name [list [incr count] [expr {$area + [ord::dbu_to_microns [$rect dx]] * [ord::dbu_to_microns [$rect dy]]}]]
  }
  return $figures
}

# Removes the fill on the named layers, as the ECO stage does before its
# wires are routed.
proc remove_metal_fill {layers} {
  set removed 0
  foreach fill [[ord::get_db_block] getFills] {
    if {[[$fill getTechLayer] getName] in $layers} {
      odb::dbFill_destroy $fill
      incr removed
    }
  }
  return $removed
}
