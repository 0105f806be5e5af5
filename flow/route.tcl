set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
set out_dir $design_dir/route
file mkdir $out_dir
set stage_start [clock seconds]

# LIBRARIES AND TREE
read_kit
read_db $design_dir/cts/$design.odb
set ::clock_tree_built 1
read_modes
wire_estimates
set block [ord::get_db_block]
set steps {}

proc save_step {name} {
  global out_dir
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
}

# Overflow is taken from the router's final congestion table.
proc route_overflow {log} {
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {![info exists overflow]} {
    error "the global route printed no congestion table"
  }
  return $overflow
}

# DELAY CELLS ON FAILING PATHS
# Each delay cell on a path short of the setup limit takes the lightest
# delay master that keeps the hold limit through it in every scene.
proc hold_through {pin} {
  set text {}
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    tee -quiet -append -variable text [list report_checks -path_delay min -scenes $scene -through [get_pins $pin] \
      -format end -digits 4]
  }
  set slacks [lmap {match slack} [regexp -all -inline -line {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)\s*$} $text] {set slack}]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 1e9}]
}

proc lighter_delay_cells {setup_limit hold_limit} {
  set masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  tee -quiet -variable text [list report_checks -path_delay max -slack_max $setup_limit -group_path_count 500 \
    -endpoint_path_count 1 -format full -digits 3]
  set cells [dict create]
  foreach {match name master} [regexp -all -inline {\s(\S+)/X \((sg13g2_dlygate4sd\d_1)\)} $text] {
    dict set cells $name $master
  }
  set swaps {}
  dict for {name master} $cells {
    set inst [[ord::get_db_block] findInst $name]
    set kept $master
    foreach candidate [lrange $masters 0 [expr {[lsearch $masters $master] - 1}]] {
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      if {[hold_through $name/X] >= $hold_limit} {
        set kept $candidate
        break
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $kept]
    if {$kept ne $master} {
      lappend swaps "$name $master $kept"
    }
  }
  return $swaps
}

# Master, place and orientation of every cell, to find what an ECO changed.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc changed_nets {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $place} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# GLOBAL ROUTE
# Lower layers give up more of their capacity, which leaves the detailed
# router room for pin access on Metal2 and Metal3.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
tee -variable route_log [list global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose]
set overflow [route_overflow $route_log]
estimate_parasitics -global_routing
lappend steps [format_figures "global route" [stage_figures] [expr {[clock seconds] - $start}]]
save_step global

# Overflow counts against the adjusted capacity, which keeps tracks in hand
# for the detailed router. An edge over it that still has free tracks routed
# clean in trials, so only an edge short of real tracks stops the run.
set short_edges 0
if {$overflow > 0 && ![overflow_within_free_tracks $route_log]} {
  set short_edges $overflow
}
if {$short_edges > 0} {
  puts "ERROR: the global route ends with $overflow tracks of overflow, not all within free tracks; see $out_dir/congestion.rpt"
  exit 1
}

# REPAIR ON GLOBAL ROUTES
# Wires read longer than the placement's estimates, so setup and hold are
# repaired again, and the routes of the touched nets updated.
set start [clock seconds]
if {[sta::worst_slack_cmd max] < $setup_margin || [sta::worst_slack_cmd min] < $route_hold_margin} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $route_hold_margin
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
  lappend steps [format_figures "repair" [stage_figures] [expr {[clock seconds] - $start}]]
  save_step repair
}
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 > $out_dir/setup_global.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/hold_slow_global.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/hold_fast_global.rpt

# ANTENNAS
# Diodes go in on the global routes with a margin under the ratios, as
# later wiring changes can push a net back over.
set start [clock seconds]
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_connect
set global_antennas [check_antennas -report_file $out_dir/antenna_global.rpt]
lappend steps [format_figures "antenna repair" [stage_figures] [expr {[clock seconds] - $start}]]
save_step antenna

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $out_dir/drc.rpt -verbose 1

# The sign-off counts a net's lower layers into the cumulative ratio where
# this tool's check leaves some out (a macro address net passed here at 190
# and failed there at 201), so a second round repairs the routed nets within
# a margin of the limit, with bridges where it can, and the router then
# cleans up after it.
repair_antennas $antenna_cell -ratio_margin $antenna_routed_margin
detailed_placement
global_connect
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set route_seconds [expr {[clock seconds] - $start}]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
save_step $design

# FIGURES
# The database is written first, as extraction drops the router's patches.
set drc_markers 0
if {[file exists $out_dir/drc.rpt]} {
  set channel [open $out_dir/drc.rpt]
  set drc_markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
read_corner_parasitics $out_dir/$design
set routed_figures [stage_figures]
lappend steps [format_figures "detailed route" $routed_figures $route_seconds]

# ECO ON THE ROUTED DATABASE
# The detailed routes can read slower than the global ones. Where the
# stage's figures then leave setup short of its margin, or hold failing, the
# delay cells on the failing paths lighten as far as hold allows, setup is
# repaired once more, hold only to zero (the global route's margin would
# add some 2,000 delay cells to the compact derivative), and every net of a
# cell that changed or moved is routed again.
set eco_swaps {}
set routed_setup [expr {min([dict get $routed_figures setup_slow], [dict get $routed_figures setup_fast])}]
set routed_hold [expr {min([dict get $routed_figures hold_slow], [dict get $routed_figures hold_fast])}]
if {[dict get $routed_figures hold_shift] ne "none"} {
  set routed_hold [expr {min($routed_hold, [dict get $routed_figures hold_shift])}]
}
if {$routed_setup < $setup_margin || $routed_hold < 0.0} {
  set start [clock seconds]
  set before [cell_places]
  global_route -start_incremental
  set eco_swaps [lighter_delay_cells $setup_margin $route_hold_margin]
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin 0.0
  detailed_placement
  global_connect
  set eco_nets [changed_nets $before]
  foreach net $eco_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  set antennas [check_antennas -report_file $out_dir/antenna.rpt]
  save_step $design
  set drc_markers 0
  if {[file exists $out_dir/drc.rpt]} {
    set channel [open $out_dir/drc.rpt]
    set drc_markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  read_corner_parasitics $out_dir/$design
  lappend steps [format_figures "routed ECO" [stage_figures] [expr {[clock seconds] - $start}]]
  foreach swap $eco_swaps {
    lappend steps "delay cell [lindex $swap 0]: [lindex $swap 1] to [lindex $swap 2]"
  }
  lappend steps "routed ECO: [llength $eco_nets] nets routed again"
}
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 > $out_dir/setup_slow.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

set report [open $out_dir/route.txt w]
foreach line [split $route_log "\n"] {
  if {[regexp {^(Total|Metal\d)\s} $line]} {
    figure $report "global route $line"
  }
}
foreach line $steps {
  figure $report $line
}
figure $report "global route overflow $overflow tracks against the adjusted capacity, all within free tracks"
figure $report "antenna faults $global_antennas on global routes, $antennas after detailed routing and its second repair"
figure $report "router DRC markers $drc_markers"
figure $report [format "run time %d s, threads %d" [expr {[clock seconds] - $stage_start}] $threads]
close $report

set failures {}
if {$drc_markers} {
  lappend failures "$drc_markers DRC markers after detailed routing; see $out_dir/drc.rpt"
}
if {$antennas} {
  lappend failures "$antennas antenna faults after detailed routing; see $out_dir/antenna.rpt"
}
fail_on $failures
