set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
source $flow_dir/macros.tcl
source $flow_dir/regions.tcl
source $flow_dir/checks.tcl
set out_dir $design_dir/place
file mkdir $out_dir

# LIBRARIES AND FLOORPLAN
read_kit
read_db $design_dir/floorplan/$design.odb
set memories [find_macros]

# CONSTRAINTS
# A constraint that matches nothing only warns in the timer, so every warning
# or error while reading the SDC stops the run.
tee -variable sdc_log [list read_sdc $env(SDC)]
if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $sdc_log line]} {
  puts "ERROR: the SDC does not read clean: $line"
  exit 1
}
set_wire_rc -signal -layers $estimate_layers
set_wire_rc -clock -layers $estimate_layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# REGIONS
lassign [block_box getCoreArea] core_x0 core_y0 core_x1 core_y1
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]

# beam loop, sized for its fill and kept out of the history pin channel
set beam_cells [module_cells {^u_beam[./]}]
set beam_area [cell_area $beam_cells]
set side [expr {sqrt($beam_area / $beam_fill)}]
set side [expr {min($beam_side_max, max($beam_side_min, $side))}]
set history_box [[dict get $memories history] getBBox]
set floor [expr {[ord::dbu_to_microns [$history_box yMax]] + $pin_channel}]
set beam_x0 [snap [expr {$centre_x - $side / 2.0}] $site_width $core_x0 down]
set beam_y0 [snap [expr {max($centre_y - $side / 2.0, $floor)}] $row_height $core_y0 up]
set beam_box [list $beam_x0 $beam_y0 \
  [snap [expr {$beam_x0 + $side}] $site_width $core_x0 up] \
  [snap [expr {$beam_y0 + $side}] $row_height $core_y0 up]]
make_region beam_loop $beam_box $beam_cells

# DMA stages beside their pins
lassign [pin_span dma_in_*] low high
set dma_west [list $core_x0 [snap [expr {$low - $dma_margin}] $row_height $core_y0 down] \
  [snap [expr {$core_x0 + $dma_reach}] $site_width $core_x0 down] [snap [expr {$high + $dma_margin}] $row_height $core_y0 up]]
make_region dma_stage1 $dma_west [instances_matching {^u_dma[./]stage1_}]
lassign [pin_span dma_out_*] low high
set dma_east [list [snap [expr {$core_x1 - $dma_reach}] $site_width $core_x0 up] \
  [snap [expr {$low - $dma_margin}] $row_height $core_y0 down] $core_x1 [snap [expr {$high + $dma_margin}] $row_height $core_y0 up]]
make_region dma_stage2 $dma_east [instances_matching {^u_dma[./]stage2_}]

# FIRST PLACEMENT
set start [clock seconds]
global_placement -timing_driven -density $place_density
set first_seconds [expr {[clock seconds] - $start}]

# SCAN CHAINS
set start [clock seconds]
lassign [stitch_scan_chains $out_dir/scan_chains.txt] chain_lengths first_stages paired_stages
set stitch_seconds [expr {[clock seconds] - $start}]

# REPAIR AND FINAL PLACEMENT
# The repair also builds scan_en into a tree, held to the fanout limit.
set start [clock seconds]
estimate_parasitics -placement
repair_design
global_connect
global_placement -incremental -timing_driven -density $place_density
detailed_placement
optimize_mirroring
global_connect
set final_seconds [expr {[clock seconds] - $start}]

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $out_dir/setup_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $out_dir/setup_groups.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -format end > $out_dir/setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/hold_fast.rpt
tee -variable summary {report_tns -max -digits 3}
tee -append -variable summary {report_wns -max -digits 3}
tee -append -variable summary {report_worst_slack -max -digits 3}
tee -append -variable summary {report_worst_slack -min -digits 3}

# CHECKS
set failures {}
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
if {[regexp -nocase {unconstrained} $setup_log]} {
  lappend failures "unconstrained endpoints"
}
if {[catch {check_placement -verbose -report_file_name $out_dir/placement_faults.rpt} message]} {
  lappend failures "illegal placement: $message"
}
if {[catch {check_memories $memories} message]} {
  lappend failures $message
}
lappend failures {*}[check_supplies $out_dir]
set scan_tree [scan_enable_fanout]
if {$scan_tree > $scan_enable_fanout_max} {
  lappend failures "scan_en drives $scan_tree loads on one net"
}

# FIGURES
set report [open $out_dir/place.txt w]
figure $report [format "scan cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.3f" \
  {*}[placed_utilization]]
figure $report [format "beam_loop %s, u_beam %d cells %.0f um2, fill %.3f" $beam_box [llength $beam_cells] $beam_area [region_fill $beam_box]]
figure $report [format "dma_stage1 %s fill %.3f" $dma_west [region_fill $dma_west]]
figure $report [format "dma_stage2 %s fill %.3f" $dma_east [region_fill $dma_east]]
foreach {lane quadrant} {0 SW 1 SE 2 NW 3 NE} {
  set cells [module_cells [string cat {^g_lane\\?\[} $lane {\\?\][./]}]]
  lassign [centroid $cells] x y
  figure $report [format "lane %d: %d cells centred at %.0f %.0f um, %.0f%% in the %s quadrant" \
    $lane [llength $cells] $x $y [expr {100.0 * [quadrant_share $cells $quadrant]}] $quadrant]
}
figure $report "scan chains (clock length): $chain_lengths"
figure $report "registers sampling another clock or an asynchronous port: $first_stages, $paired_stages kept with their second stage, none ends a chain"
figure $report "scan_en largest fanout after buffering $scan_tree"
figure $report "run time: first placement $first_seconds s, stitching $stitch_seconds s, repair and final placement $final_seconds s, threads $threads"
figure $report [string trimright $summary]
close $report

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
if {[llength $failures]} {
  foreach failure $failures {
    puts "ERROR: $failure"
  }
  exit 1
}
