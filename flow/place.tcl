set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
source $flow_dir/macros.tcl
source $flow_dir/regions.tcl
source $flow_dir/checks.tcl
source $flow_dir/spares.tcl
set out_dir $design_dir/place
file mkdir $out_dir

# LIBRARIES AND FLOORPLAN
read_kit
read_db $design_dir/floorplan/$design.odb
set memories [find_macros]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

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

# PRUNE TERMS
# Kept through every repair for the ECO (settings.tcl)
foreach name $prune_term_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "ERROR: no prune term net $name in the netlist"
    exit 1
  }
  $net setDoNotTouch 1
}

# REGIONS
lassign [block_box getCoreArea] core_x0 core_y0 core_x1 core_y1
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]

# beam loop, sized for its fill at the centre of the centre band
set beam_cells [module_cells {^u_beam[./]}]
set beam_area [cell_area $beam_cells]
set side [expr {sqrt($beam_area / $beam_fill)}]
set side [expr {min($beam_side_max, max($beam_side_min, $side))}]
lassign [centre_band $memories] band_low band_high
if {$side > $band_high - $band_low - 2 * $pin_channel} {
  puts "ERROR: the beam region of $side um leaves no pin channels in the centre band of [expr {$band_high - $band_low}] um"
  exit 1
}
set band_centre [expr {($band_low + $band_high) / 2.0}]
set beam_x0 [snap [expr {$centre_x - $side / 2.0}] $site_width $core_x0 down]
set beam_y0 [snap [expr {$band_centre - $side / 2.0}] $row_height $core_y0 down]
set beam_box [list $beam_x0 $beam_y0 \
  [snap [expr {$beam_x0 + $side}] $site_width $core_x0 up] \
  [snap [expr {$beam_y0 + $side}] $row_height $core_y0 up]]
make_region beam_loop $beam_box $beam_cells

# The compare and select logic packs into the middle of the region, where it
# overflowed the global route's horizontal tracks, so each of its cells keeps
# two sites free on either side.
set beam_logic {}
foreach inst $beam_cells {
  if {![regexp {dfr|lgcp} [[$inst getMaster] getName]]} {
    lappend beam_logic [sta::find_instance [$inst getName]]
  }
}
set_placement_padding -instances $beam_logic -left 2 -right 2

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
global_placement -timing_driven -routability_driven -density $place_density
set first_seconds [expr {[clock seconds] - $start}]
set cells_placed [llength [$block getInsts]]

# SPARE CELLS
set spare_totals [insert_spares $out_dir/spares.txt]

# SCAN CHAINS
set start [clock seconds]
lassign [stitch_scan_chains $out_dir/scan_chains.txt] chain_lengths first_stages paired_stages
set stitch_seconds [expr {[clock seconds] - $start}]

# REPAIR AND FINAL PLACEMENT
# Every port gets a buffer of its own beside its pin. The repair also builds
# scan_en into a tree, held to the fanout limit.
# Buffers that it puts between cells of the beam loop join its region, as
# they would otherwise be legalized outside it.
set start [clock seconds]
estimate_parasitics -placement
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getId] 1
}
buffer_ports -inputs -outputs
repair_design
set joined [join_region_buffers beam_loop $existing]
global_connect
global_placement -incremental -timing_driven -density $place_density
detailed_placement
optimize_mirroring
global_connect
set final_seconds [expr {[clock seconds] - $start}]
set cells_repaired [llength [$block getInsts]]

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $out_dir/setup_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $out_dir/setup_groups.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -format end > $out_dir/setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/hold_fast.rpt
set placed_groups [path_group_slacks $out_dir/setup_by_group.rpt]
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

write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# TRIAL GLOBAL ROUTE
# For congestion and wire timing only; the stage keeps the placed database.
set start [clock seconds]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $out_dir/congestion.rpt
tee -variable route_log [list global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose]
set route_seconds [expr {[clock seconds] - $start}]
estimate_parasitics -global_routing
set routed_groups [path_group_slacks $out_dir/setup_by_group_routed.rpt]
set routed_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]

# FIGURES
set report [open $out_dir/place.txt w]
figure $report [format "scan cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.3f" \
  {*}[placed_utilization]]
figure $report [format "cells %d as synthesized, %d after the first placement, %d after repair" \
  $cells_before $cells_placed $cells_repaired]
figure $report [format "centre band %.2f to %.2f um" $band_low $band_high]
figure $report [format "beam_loop %s, %.0f x %.0f um, u_beam %d cells %.0f um2 (fill %.3f planned), placed fill %.3f, %d repair buffers joined" \
  $beam_box [expr {[lindex $beam_box 2] - [lindex $beam_box 0]}] [expr {[lindex $beam_box 3] - [lindex $beam_box 1]}] \
  [llength $beam_cells] $beam_area [expr {$beam_area / $side / $side}] [region_fill $beam_box] $joined]
figure $report [format "dma_stage1 %s fill %.3f" $dma_west [region_fill $dma_west]]
figure $report [format "dma_stage2 %s fill %.3f" $dma_east [region_fill $dma_east]]
foreach {lane area} {0 SW 1 SE 2 NW 3 NE 4 N} {
  set cells [module_cells [string cat {^g_lane\\?\[} $lane {\\?\][./]}]]
  lassign [centroid $cells] x y
  figure $report [format "lane %d: %d cells centred at %.0f %.0f um, %.0f%% in the %s area" \
    $lane [llength $cells] $x $y [expr {100.0 * [area_share $cells $area]}] $area]
}
lassign [placed_utilization] cell_area macro_area core_area
set spare_area [dict get $spare_totals area]
figure $report [format "spares %d gates, %d flops, %d tie cells, %.0f um2, %.2f%% of cell area; utilization %.4f with them, %.4f without" \
  [dict get $spare_totals gates] [dict get $spare_totals flops] [dict get $spare_totals ties] $spare_area \
  [expr {100.0 * $spare_area / $cell_area}] [expr {($cell_area + $macro_area) / $core_area}] \
  [expr {($cell_area - $spare_area + $macro_area) / $core_area}]]
figure $report "scan chains (clock length): $chain_lengths"
figure $report "registers sampling another clock or an asynchronous port: $first_stages, $paired_stages kept with their second stage, none ends a chain"
figure $report "scan_en largest fanout after buffering $scan_tree"
figure $report [string trimright $summary]
figure $report "worst setup slack at slow by group, placed: $placed_groups"
figure $report "worst setup slack at slow by group, global route: $routed_groups"
figure $report [format "worst setup slack at slow after global route %.3f" $routed_slack]
foreach line [split $route_log "\n"] {
  if {[regexp {^(Total|Metal\d)\s.*/} $line] || [regexp {Tightest area.*} $line line]} {
    figure $report "route $line"
  }
}
set spots {}
if {[file exists $out_dir/congestion.rpt]} {
  set channel [open $out_dir/congestion.rpt]
  set text [read $channel]
  close $channel
  foreach {-> type excess x0 y0 x1 y1} [regexp -all -inline \
      {violation type: (\w+) congestion\n[^\n]*\n[^\n]*congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend spots [list $excess $type [format "%.0f %.0f" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
  }
}
figure $report "route [llength $spots] gcells over capacity; worst [lrange [lsort -integer -decreasing -index 0 $spots] 0 7]"
figure $report "run time: first placement $first_seconds s, stitching $stitch_seconds s, repair and final placement $final_seconds s, trial global route $route_seconds s, threads $threads"
close $report

if {[llength $failures]} {
  foreach failure $failures {
    puts "ERROR: $failure"
  }
  exit 1
}
