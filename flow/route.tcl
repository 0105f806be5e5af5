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
lappend steps [format_figures "detailed route" [stage_figures] $route_seconds]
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
