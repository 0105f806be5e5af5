set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
set base_dir $env(BASE_DIR)
set out_dir $design_dir/final
file mkdir $out_dir
set stage_start [clock seconds]

# BASE DATABASE
read_kit
read_db $base_dir/final/$design.odb
set ::clock_tree_built 1
read_modes
wire_estimates
set block [ord::get_db_block]
set steps {}
lappend steps [format_figures "base" [stage_figures] 0]

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# NETLIST EDITS
# The patch names cells and nets; every net whose pins change loses its
# wires and is routed again.
set touched [dict create]
set new_cells {}
set new_registers [dict create]

# The database keeps a bracket in a name escaped, as the base's DEF has it,
# but for the bits of a port's bus.
proc db_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    error "the patch names net $name, which the database lacks"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "the patch names cell $name, which the database lacks"
  }
  return $inst
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc attach {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco_net {name} {
  set name [db_name $name]
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc make_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  lappend ::new_cells $inst
  return $inst
}

proc eco_cell {name master x y pins} {
  set inst [make_cell $name $master $x $y]
  foreach {pin net} $pins {
    attach $inst $pin $net
  }
}

proc eco_register {name master x y domain pins} {
  set inst [make_cell $name $master $x $y]
  foreach {pin net} $pins {
    attach $inst $pin $net
  }
  dict set ::new_registers [db_name $name] $domain
}

proc eco_move_driver {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net_name]
  touch [find_net $net_name]
}

proc eco_rewire {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net_name]
  touch [find_net $net_name]
}

set removed {}
proc eco_remove {inst_name} {
  set inst [find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      if {[[$iterm getNet] getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
      }
      $iterm disconnect
    }
  }
  lappend ::removed $inst_name
  odb::dbInst_destroy $inst
}

source $env(ECO_PATCH)

# CLOCK LEAVES
# A new register joins the nearest leaf of its clock that stays within the
# kit's fanout limit of eight with it; the synchronizer's two stages share
# one leaf. No clock buffer is added.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![is_clock_gate $inst]} {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc domain_root {domain} {
  set block [ord::get_db_block]
  if {[string match gate:* $domain]} {
    set gate [find_inst [string range $domain 5 end]]
    return [[$gate findITerm GCLK] getNet]
  }
  return [[$block findBTerm $domain] getNet]
}

proc net_driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  error "clock net [$net getName] has no driver"
}

proc nearest_leaf {domain x y needed} {
  set best ""
  set best_distance 1e9
  foreach leaf [leaf_nets [domain_root $domain]] {
    set sinks [llength [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$sinks + $needed > 8} {
      continue
    }
    lassign [net_driver_centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $domain has room for $needed more sinks"
  }
  return $best
}

set clock_report {}
set groups {}
set synchronizer {}
dict for {name domain} $new_registers {
  if {[string match *first_stage* $name]} {
    set second [regsub first_stage $name second_stage]
    if {[dict exists $new_registers $second]} {
      lappend groups [list $domain $name $second]
      lappend synchronizer $name $second
      continue
    }
  }
  if {$name ni $synchronizer && ![string match *second_stage* $name]} {
    lappend groups [list $domain $name]
  }
}
foreach group $groups {
  set names [lassign $group domain]
  lassign [inst_centre [find_inst [lindex $names 0]]] x y
  set leaf [nearest_leaf $domain $x $y [llength $names]]
  lassign [net_driver_centre $leaf] leaf_x leaf_y
  foreach name $names {
    set inst [find_inst $name]
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    # registers sit by their leaf's buffer, half way to their data
    $inst setLocation [ord::microns_to_dbu [expr {($leaf_x + $x) / 2.0}]] [ord::microns_to_dbu [expr {($leaf_y + $y) / 2.0}]]
  }
  lappend clock_report "[join $names {, }] on [$leaf getName]"
}

# SCAN CHAINS
# Each new register goes into the shortest chain of its clock, in front of
# that chain's register nearest to it, so no chain ends on it; the
# synchronizer's stages stay next to each other.
set chain_file [open $base_dir/place/scan_chains.txt]
set chains [dict create]
set chain_clock [dict create]
set chain_head [dict create]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)} $line -> index port in out length]} {
    set current $index
    dict set chains $index {}
    dict set chain_clock $index $port
    dict set chain_head $index [list $in $out]
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $current [string trim $line]
  }
}
close $chain_file

# A gate's registers belong to the clock port ahead of the gate, found by
# walking up through the tree's buffers and gates.
proc domain_port {domain} {
  if {![string match gate:* $domain]} {
    return $domain
  }
  set inst [find_inst [string range $domain 5 end]]
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [[$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]] getNet]
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst $driver
  }
  error "no clock port found ahead of $domain"
}

set scan_report {}
foreach group [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups] {
  set names [lassign $group domain]
  set port [domain_port $domain]
  set shortest ""
  dict for {index members} $chains {
    if {[dict get $chain_clock $index] ne $port} {
      continue
    }
    if {$shortest eq "" || [llength $members] < [llength [dict get $chains $shortest]]} {
      set shortest $index
    }
  }
  lassign [inst_centre [find_inst [lindex $names 0]]] x y
  set members [dict get $chains $shortest]
  set best 0
  set best_distance 1e9
  for {set position 0} {$position < [llength $members]} {incr position} {
    lassign [inst_centre [find_inst [lindex $members $position]]] member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  set next [find_inst [lindex $members $best]]
  set scd [$next findITerm SCD]
  set previous [$scd getNet]
  set enable [[$next findITerm SCE] getNet]
  touch $previous
  $scd disconnect
  foreach name $names {
    set inst [find_inst $name]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable
    touch $enable
    set previous [[$inst findITerm Q] getNet]
    touch $previous
  }
  $scd connect $previous
  dict set chains $shortest [concat [lrange $members 0 [expr {$best - 1}]] $names [lrange $members $best end]]
  lappend scan_report "[join $names {, }] into chain $shortest before [$next getName]"
}

set chain_file [open $out_dir/scan_chains.txt w]
dict for {index members} $chains {
  lassign [dict get $chain_head $index] in out
  puts $chain_file "chain $index clock [dict get $chain_clock $index] in $in out $out length [llength $members]"
  foreach name $members {
    puts $chain_file "  [db_name $name]"
  }
}
close $chain_file

# FANOUT
# Synthesis leaves fanout to the layout, and the patch adds loads to base
# nets, so a touched net over the kit's limit of eight gets a buffer that
# takes the new loads first, then the base loads nearest to them.
set fanout_limit 8
set fanout_buffer sg13g2_buf_2
set fanout_buffers 0
proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [signal_loads $net]
  if {[lsearch -exact [lmap iterm $loads {[$iterm getMTerm] getName}] CLK] >= 0} {
    continue
  }
  set count [expr {[llength $loads] + [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]}]
  while {$count > $fanout_limit} {
    set take [expr {min($fanout_limit, $count - $fanout_limit + 1)}]
    set fresh [lmap iterm $loads {expr {[dict exists $new_names [[$iterm getInst] getName]] ? $iterm : [continue]}}]
    set old [lmap iterm $loads {expr {[dict exists $new_names [[$iterm getInst] getName]] ? [continue] : $iterm}}]
    set centre [expr {[llength $fresh] ? [inst_centre [[lindex $fresh 0] getInst]] : [inst_centre [[lindex $old 0] getInst]]}]
    set ranked {}
    foreach iterm $old {
      lassign [inst_centre [$iterm getInst]] x y
      lappend ranked [list [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}] $iterm]
    }
    set moved [lrange [concat $fresh [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]] 0 [expr {$take - 1}]]
    incr fanout_buffers
    set buffer_net [odb::dbNet_create $block eco_fanout_net_$fanout_buffers]
    set xs [lmap iterm $moved {lindex [inst_centre [$iterm getInst]] 0}]
    set ys [lmap iterm $moved {lindex [inst_centre [$iterm getInst]] 1}]
    set buffer [make_cell eco_fanout_$fanout_buffers $fanout_buffer \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict set new_names [$buffer getName] 1
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    touch $buffer_net
    set loads [signal_loads $net]
    set count [expr {$count - $take + 1}]
  }
}

# PLACEMENT
# Guided incremental placement: every base cell keeps its place, and each
# new cell takes the free sites nearest its guide point, which are the sites
# that fill cells hold. Only the fill cells under a new cell are removed.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {row_y fills} $rows {
  dict set rows $row_y [lsort -integer -index 0 $fills]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set site_dbu [ord::microns_to_dbu $site_width]

proc free_runs {fills} {
  set runs {}
  foreach fill $fills {
    lassign $fill x0 x1 inst
    if {[llength $runs] && [lindex $runs end 1] == $x0} {
      lset runs end 1 $x1
    } else {
      lappend runs [list $x0 $x1]
    }
  }
  return $runs
}

set removed_fill 0
set moved_from_guide {}
foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $new_cells] {
  set width [[$inst getMaster] getWidth]
  set guide_x [lindex [$inst getLocation] 0]
  set guide_y [lindex [$inst getLocation] 1]
  set best ""
  set best_cost 1e18
  foreach row_y $row_ys {
    if {abs($row_y - $guide_y) > [ord::microns_to_dbu 60.0]} {
      continue
    }
    # A new cell starts on a fill cell's edge, and a place whose fill cells
    # it covers exactly is preferred, so that little fill is redrawn.
    set fills [dict get $rows $row_y]
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      set x [lindex $fills $first 0]
      set end [expr {$x + $width}]
      set covered $x
      set last $first
      while {$last < $count && [lindex $fills $last 0] == $covered && $covered < $end} {
        set covered [lindex $fills $last 1]
        incr last
      }
      if {$covered < $end} {
        continue
      }
      set leftover [expr {$covered > $end ? 1 : 0}]
      set cost [expr {abs($x - $guide_x) + abs($row_y - $guide_y) + $leftover * [ord::microns_to_dbu 20.0]}]
      if {$cost < $best_cost} {
        set best [list $x $row_y]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no free sites within 60 um of [$inst getName]"
  }
  lassign $best x row_y
  set kept {}
  foreach fill [dict get $rows $row_y] {
    lassign $fill x0 x1 fill_inst
    if {$x1 > $x && $x0 < $x + $width} {
      odb::dbInst_destroy $fill_inst
      incr removed_fill
    } else {
      lappend kept $fill
    }
  }
  dict set rows $row_y $kept
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  lappend moved_from_guide [ord::dbu_to_microns [expr {abs($x - $guide_x) + abs($row_y - $guide_y)}]]
}
set fill_before [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isFiller] ? 1 : [continue]}}]]
filler_placement -prefix ECO_FILL_ $fill_cells
set fill_after [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isFiller] ? 1 : [continue]}}]]
global_connect
if {[catch {check_placement -verbose -report_file_name $out_dir/placement_faults.rpt} message]} {
  puts "ERROR: illegal placement after the ECO: $message"
  exit 1
}
set guide_distance [expr {[llength $moved_from_guide] ? [tcl::mathfunc::max {*}$moved_from_guide] : 0}]
estimate_parasitics -placement
lappend steps [format_figures "placed" [stage_figures] [expr {[clock seconds] - $stage_start}]]

# INCREMENTAL ROUTE
set start [clock seconds]
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
lappend steps [format_figures "global route" [stage_figures] [expr {[clock seconds] - $start}]]
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells eco_*]] -group_path_count 5 \
  -format full_clock_expanded -digits 3 > $out_dir/setup_eco_global.rpt

set start [clock seconds]
detailed_route -output_drc $out_dir/drc_route.rpt -verbose 1
set route_seconds [expr {[clock seconds] - $start}]
write_db $out_dir/routed.odb

# TIMING AND CHECKS
read_corner_parasitics $out_dir/$design
lappend steps [format_figures "detailed route" [stage_figures] $route_seconds]
set new_pins [get_pins -of_objects [get_cells [concat [lmap inst $new_cells {$inst getName}]]]]
report_checks -path_delay max -corner slow -through $new_pins -group_path_count 10 -format full_clock_expanded -digits 3 > $out_dir/setup_eco.rpt
report_checks -path_delay min -corner fast -through $new_pins -group_path_count 10 -format full_clock_expanded -digits 3 > $out_dir/hold_eco.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 > $out_dir/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

set failures {}
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {$antennas} {
  lappend failures "$antennas antenna faults"
}
detailed_route -check_only -output_drc $out_dir/drc.rpt
set channel [open $out_dir/drc.rpt]
set drc_markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$drc_markers} {
  lappend failures "$drc_markers DRC markers; see $out_dir/drc.rpt"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out_dir/grid_$net.rpt} message]} {
    lappend failures "power grid $net: $message"
  }
}
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set clashes [lmap inst [$block getInsts] {expr {[dict exists $net_names [$inst getName]] ? [$inst getName] : [continue]}}]
if {[llength $clashes]} {
  lappend failures "[llength $clashes] cells share their names with nets, such as [lrange $clashes 0 2]"
}

# OUTPUTS
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells $fill_cells $out_dir/$design.v

set report [open $out_dir/eco.txt w]
foreach line $steps {
  figure $report $line
}
figure $report "cells added [llength $new_cells] ([dict size $new_registers] registers, $fanout_buffers fanout buffers), removed [llength $removed]"
figure $report "fill cells removed under new cells $removed_fill, fill cells $fill_before before refill and $fill_after after"
figure $report [format "largest distance from a guide point %.2f um" $guide_distance]
foreach line $clock_report {
  figure $report "clock: $line"
}
foreach line $scan_report {
  figure $report "scan: $line"
}
figure $report "nets touched [dict size $touched], wires removed and routed again $rerouted"
figure $report "antenna faults $antennas, router DRC markers $drc_markers"
figure $report [format "run time %d s, threads %d" [expr {[clock seconds] - $stage_start}] $threads]
close $report

fail_on $failures
