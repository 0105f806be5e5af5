set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
source $flow_dir/fill.tcl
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

# FILL ON THE ROUTING LAYERS
# So that the new wires meet no fill, the base's fill on the layers
# that the change may rewire is taken out first and drawn again after
# routing, with the same rules and keep-outs. Metal1 and TopMetal1 keep the
# base's fill, and the front-end fill of the GDS is the base's.
set eco_fill_layers {Metal2 Metal3 Metal4 Metal5}
set fill_removed [remove_metal_fill $eco_fill_layers]

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# NETLIST EDITS
# The patch only rewires: spare cells leave their tie cells for the nets
# that it names, and a net that it replaces hands its loads to the spare
# that now drives them. Every cell keeps its master and its place.
set touched [dict create]
set cells_before [llength [$block getInsts]]
set spare_pins 0
set moved_loads 0
set used_spares [dict create]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "the patch names net $name, which the database lacks"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "the patch names cell $name, which the database lacks"
  }
  return $inst
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

# A spare in use leaves do-not-touch, which held it through the base's repair.
proc spare_pin {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  $inst setDoNotTouch 0
  dict set ::used_spares [$inst getName] 1
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
  incr ::spare_pins
}

# A prune term net leaves do-not-touch too, which held it through the
# base's repair for this patch.
proc move_loads {from_name to_name} {
  set from [find_net $from_name]
  set to [find_net $to_name]
  if {[llength [$from getBTerms]]} {
    error "net $from_name drives a port, which the patch does not move"
  }
  $from setDoNotTouch 0
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
      incr ::moved_loads
    }
  }
  touch $from
  touch $to
}

source $env(ECO_PATCH)
if {[llength [$block getInsts]] != $cells_before} {
  puts "ERROR: the patch changed the number of cells"
  exit 1
}
file copy -force $base_dir/place/scan_chains.txt $out_dir/scan_chains.txt
lappend steps [format_figures "patched" [stage_figures] [expr {[clock seconds] - $stage_start}]]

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

set start [clock seconds]
detailed_route -output_drc $out_dir/drc_route.rpt -verbose 1
set route_seconds [expr {[clock seconds] - $start}]
write_db $out_dir/routed.odb
set start [clock seconds]
set fill_figures [add_metal_fill [fill_rules_subset $fill_rules_file $eco_fill_layers $out_dir/fill_rules.json]]
set fill_drawn 0
foreach layer $eco_fill_layers {
  incr fill_drawn [lindex [dict get $fill_figures $layer] 0]
}
lappend steps [format "fill on %s: %d shapes taken out before routing, %d drawn after, %d s" [join $eco_fill_layers ", "] \
  $fill_removed $fill_drawn [expr {[clock seconds] - $start}]]

# TIMING AND CHECKS
# The extraction counts the fill.
read_corner_parasitics $out_dir/$design
set routed_figures [stage_figures]
lappend steps [format_figures "detailed route" $routed_figures $route_seconds]
set used_spares [dict keys $used_spares]
set new_pins [get_pins -of_objects [get_cells $used_spares]]
report_checks -path_delay max -corner slow -through $new_pins -group_path_count 10 -format full_clock_expanded -digits 3 > $out_dir/setup_eco.rpt
report_checks -path_delay min -corner fast -through $new_pins -group_path_count 10 -format full_clock_expanded -digits 3 > $out_dir/hold_eco.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 > $out_dir/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# A spare's drive cannot change in metal, so the stage only judges timing.
set failures {}
foreach figure {setup_slow setup_fast hold_slow hold_fast hold_shift} {
  if {[dict get $routed_figures $figure] ne "none" && [dict get $routed_figures $figure] < 0} {
    lappend failures "$figure slack [dict get $routed_figures $figure] ns after routing"
  }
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
figure $report "cells [llength [$block getInsts]], unchanged; spare pins rewired $spare_pins, loads moved $moved_loads"
figure $report "spares in use [llength $used_spares]: [lsort $used_spares]"
figure $report "nets touched [dict size $touched], wires removed and routed again $rerouted"
figure $report "antenna faults $antennas, router DRC markers $drc_markers"
figure $report [format "run time %d s, threads %d" [expr {[clock seconds] - $stage_start}] $threads]
close $report

fail_on $failures
