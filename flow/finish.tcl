set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
source $flow_dir/fill.tcl
set out_dir $design_dir/final
file mkdir $out_dir
set stage_start [clock seconds]

# LIBRARIES AND ROUTES
read_kit
read_db $design_dir/route/$design.odb
set ::clock_tree_built 1
read_modes
wire_estimates
set block [ord::get_db_block]

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect

# METAL FILL
# Timing is read from the extraction before and after the metal fill, which
# this extraction counts, and the stage fails on negative slack with it.
read_corner_parasitics $out_dir/${design}_unfilled
set unfilled [stage_figures]
foreach corner {slow fast} {
  file delete $out_dir/${design}_unfilled_$corner.spef
}
set fill_start [clock seconds]
set fill_figures [add_metal_fill $fill_rules_file]
read_corner_parasitics $out_dir/$design
set filled [stage_figures]
set fill_seconds [expr {[clock seconds] - $fill_start}]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 > $out_dir/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/hold_fast.rpt

# FINAL CHECKS
set failures {}
foreach figure {setup_slow setup_fast hold_slow hold_fast hold_shift} {
  if {[dict get $filled $figure] ne "none" && [dict get $filled $figure] < 0} {
    lappend failures "$figure slack [dict get $filled $figure] ns with the fill"
  }
}
if {[catch {check_placement -verbose -report_file_name $out_dir/placement_faults.rpt} message]} {
  lappend failures "illegal placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out_dir/grid_$net.rpt} message]} {
    lappend failures "power grid $net: $message"
  }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins on no net"
}
# A cell that shares its name with a net stops netlist readers downstream.
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set clashes [lmap inst [$block getInsts] {expr {[dict exists $net_names [$inst getName]] ? [$inst getName] : [continue]}}]
if {[llength $clashes]} {
  lappend failures "[llength $clashes] cells share their names with nets, such as [lrange $clashes 0 2]"
}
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

# OUTPUTS
# The netlist leaves out the fill cells, which have no pins but supplies.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells $fill_cells $out_dir/$design.v

# FIGURES
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fill_count
  }
}
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set report [open $out_dir/final.txt w]
figure $report [format_figures "without fill" $unfilled 0]
figure $report [format_figures "with fill" $filled $fill_seconds]
foreach layer [lsort [dict keys $fill_figures]] {
  lassign [dict get $fill_figures $layer] count fill_area
  figure $report [format "fill %-10s %7d shapes %10.0f um2" $layer $count $fill_area]
}
figure $report [format "cells %d, area %.0f um2, fill cells %d, antenna faults %d, router DRC markers %d, run time %d s" \
  $cells $area $fill_count $antennas $drc_markers [expr {[clock seconds] - $stage_start}]]
close $report

fail_on $failures
