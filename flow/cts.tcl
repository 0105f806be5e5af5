set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
set out_dir $design_dir/cts
file mkdir $out_dir
set stage_start [clock seconds]

# LIBRARIES AND PLACEMENT
read_kit
read_db $design_dir/place/$design.odb
read_constraints $env(SDC)
wire_estimates
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# TREE CELLS
proc place_clock_cell {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_output {inst} {
  return [[$inst findITerm X] getNet]
}

proc clock_input {inst} {
  return [[$inst findITerm A] getNet]
}

# A chain of buffers along an L from one point to another, x first, the
# last buffer at the end point.
proc clock_chain {name input from to stages} {
  global clock_buffer
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set chain {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    set run_x [expr {min($along, abs($x1 - $x0))}]
    set x [expr {$x0 + ($x1 >= $x0 ? $run_x : -$run_x)}]
    set run_y [expr {$along - $run_x}]
    set y [expr {$y0 + ($y1 >= $y0 ? $run_y : -$run_y)}]
    set inst [place_clock_cell ${name}_$stage $clock_buffer $x $y $input]
    set input [clock_output $inst]
    lappend chain $inst
  }
  return $chain
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Latest arrival at a set of clock pins, mean over the pins.
proc mean_latency {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc delay_ahead_of {inst name} {
  global clock_delay_buffer
  lassign [inst_centre $inst] x y
  set pin [get_pins [$inst getName]/A]
  return [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin -location [list $x $y] \
    -buffer_name $name -net_name ${name}_out]
}

# REGIONS
# A tree cell that stands inside a placement region joins its group, as the
# legalizer would otherwise push it out.
proc join_regions {insts} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group eq "NULL"} {
      continue
    }
    lassign [box_microns [lindex [$region getBoundaries] 0]] x0 y0 x1 y1
    foreach inst $insts {
      lassign [inst_centre $inst] x y
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr joined
      }
    }
  }
  return $joined
}

proc new_cells {existing} {
  set fresh {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $existing [$inst getId]]} {
      lappend fresh $inst
    }
  }
  return $fresh
}

proc cell_ids {} {
  set ids [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ids [$inst getId] 1
  }
  return $ids
}

# CLOCK SINKS
# Registers and clock gates on clk are sorted into the areas, and macro
# clock pins kept apart. A clock gate moves to the middle of its registers
# first, so that its branch starts inside its area.
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set centre [list [expr {($core_x0 + $core_x1) / 2.0}] [expr {($core_y0 + $core_y1) / 2.0}]]
set clk_net [[$block findBTerm clk] getNet]
lassign [iterm_centre [$block findBTerm clk]] port_x port_y
set area_sinks [dict create]
set area_macro_pins [dict create]
set gated_nets [dict create]
set lane_gated_nets {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend area_macro_pins [clock_area {*}[iterm_centre $iterm]] $iterm
    continue
  }
  if {[is_clock_gate $inst]} {
    set gated [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach sink [clock_sinks $gated] {
      lassign [inst_centre [$sink getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set master [$inst getMaster]
    $inst setLocation [ord::microns_to_dbu [expr {[median $xs] - [ord::dbu_to_microns [$master getWidth]] / 2.0}]] \
      [ord::microns_to_dbu [expr {[median $ys] - [ord::dbu_to_microns [$master getHeight]] / 2.0}]]
  }
  set area [clock_area {*}[inst_centre $inst]]
  dict lappend area_sinks $area $iterm
  if {[is_clock_gate $inst]} {
    dict set gated_nets [[$inst findITerm GCLK] getNet] $area
    if {[string match g_lane* [$inst getName]]} {
      lappend lane_gated_nets [[$inst findITerm GCLK] getNet]
    }
  }
}
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
}

# Gates on ring_clk move to their registers in the same way; ring_clk keeps
# the tree builder's own tree from its pin.
proc move_to_sinks {inst} {
  set xs {}
  set ys {}
  foreach sink [clock_sinks [[$inst findITerm GCLK] getNet]] {
    lassign [inst_centre [$sink getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set master [$inst getMaster]
  $inst setLocation [ord::microns_to_dbu [expr {[median $xs] - [ord::dbu_to_microns [$master getWidth]] / 2.0}]] \
    [ord::microns_to_dbu [expr {[median $ys] - [ord::dbu_to_microns [$master getHeight]] / 2.0}]]
}
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_gated_nets {}
foreach iterm [$ring_net getITerms] {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    move_to_sinks $inst
    lappend ring_gated_nets [[$inst findITerm GCLK] getNet]
  }
}

# TRUNK
# From a root buffer at the clk pin a trunk runs north to the core centre,
# where the last buffer feeds one branch for each area. Every branch has the
# same number of stages; a branch ends in the buffer that drives its area's
# tap net.
set existing [cell_ids]
set root [place_clock_cell clock_root $clock_buffer $port_x [expr {$core_y0 + 2.0}] $clk_net]
set trunk_stages [expr {max(1, int(ceil(([lindex $centre 1] - $core_y0) / $trunk_step)))}]
set trunk [clock_chain clock_trunk [clock_output $root] [list $port_x $core_y0] $centre $trunk_stages]
set splitter [lindex $trunk end]
lassign [region_box beam_loop] beam_x0 beam_y0 beam_x1 beam_y1
set taps [dict create]
dict for {area sinks} $area_sinks {
  if {$area eq "beam"} {
    set tap [list [expr {($beam_x0 + $beam_x1) / 2.0}] [expr {($beam_y0 + $beam_y1) / 2.0}]]
  } else {
    set tap [list [median [lmap iterm $sinks {lindex [inst_centre [$iterm getInst]] 0}]] \
                  [median [lmap iterm $sinks {lindex [inst_centre [$iterm getInst]] 1}]]]
  }
  dict set taps $area $tap
}
set branch_stages 1
dict for {area tap} $taps {
  set length [expr {abs([lindex $tap 0] - [lindex $centre 0]) + abs([lindex $tap 1] - [lindex $centre 1])}]
  set branch_stages [expr {max($branch_stages, int(ceil($length / $trunk_step)))}]
}
set branches [dict create]
set tap_nets [dict create]
dict for {area tap} $taps {
  set chain [clock_chain clock_$area [clock_output $splitter] $centre $tap $branch_stages]
  dict set branches $area $chain
  set net [clock_output [lindex $chain end]]
  dict set tap_nets $net $area
  foreach iterm [dict get $area_sinks $area] {
    $iterm connect $net
  }
}

# MACRO BRANCHES
# Each memory gets a buffer outside its pin edge, and the area's memories a
# splitter that hangs on the branch ahead of the tap buffer, so that they
# are clocked before the registers around them, which sit below the tap
# tree. The splitter takes the output of the stage before the tap buffer,
# as the centre buffer already drives six branches.
set macro_splitters [dict create]
dict for {area pins} $area_macro_pins {
  if {![dict exists $branches $area]} {
    error "macros in the $area area, which has no registers"
  }
  set by_macro [dict create]
  foreach iterm $pins {
    dict lappend by_macro [$iterm getInst] $iterm
  }
  set chain [dict get $branches $area]
  set hang [clock_output [expr {[llength $chain] > 1 ? [lindex $chain end-1] : $splitter}]]
  set splitter_x [median [lmap iterm $pins {lindex [iterm_centre $iterm] 0}]]
  set splitter_y [median [lmap iterm $pins {lindex [iterm_centre $iterm] 1}]]
  set macro_splitter [place_clock_cell clock_${area}_macros $clock_buffer $splitter_x $splitter_y $hang]
  dict set macro_splitters $area $macro_splitter
  dict for {macro macro_pins} $by_macro {
    lassign [box_microns [$macro getBBox]] x0 y0 x1 y1
    set x [median [lmap iterm $macro_pins {lindex [iterm_centre $iterm] 0}]]
    set y [median [lmap iterm $macro_pins {lindex [iterm_centre $iterm] 1}]]
    set y [expr {$y - $y0 < $y1 - $y ? $y0 - $macro_buffer_offset : $y1 + $macro_buffer_offset}]
    set buffer [place_clock_cell clock_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _] $clock_macro_buffer $x $y \
      [clock_output $macro_splitter]]
    foreach iterm $macro_pins {
      $iterm connect [clock_output $buffer]
    }
  }
}
set trunk_cells [new_cells $existing]
join_regions $trunk_cells
global_connect
detailed_placement

# TREES BELOW THE TAPS
# The tree builder builds each tree for the leaf cell that it is given
# (clock_leaf_cells in the settings) and sizes the leaves by load afterwards.
# The kit's fanout limit of eight binds the leaves. Leaves of the beam loop,
# of the ring_clk gates and of every free tap tree keep one pin free for the
# ECO's new registers. Trees below the clock gates come first, so that the
# tap trees see their delay and balance gated registers against free ones.
proc net_names {nets wanted} {
  set names {}
  dict for {net area} $nets {
    if {($area eq "beam") == ($wanted eq "spare")} {
      lappend names [$net getName]
    }
  }
  return $names
}
set start [clock seconds]
foreach {nets kind} [list $gated_nets full $gated_nets spare ring spare tap spare] {
  if {$nets eq "ring"} {
    set names [lmap net $ring_gated_nets {$net getName}]
  } elseif {$nets eq "tap"} {
    set names [concat [lmap {net area} $tap_nets {$net getName}] [list [$ring_net getName]]]
  } else {
    set names [net_names $nets $kind]
  }
  if {![llength $names]} {
    continue
  }
  set size [expr {$kind eq "spare" ? $spare_leaf_sinks : $leaf_sinks}]
  # The tree builder chose between buffer and inverter leaves from tree to
  # tree, and a buffer leaf draws about 2.6 times an inverter leaf's power,
  # so the leaves are inverters, of the size that clock_leaf_cells names.
  clock_tree_synthesis -clk_nets $names -sink_clustering_size $size -max_skew $clock_max_skew \
    -sink_clustering_buffer $clock_leaf_cells
}
set tree_seconds [expr {[clock seconds] - $start}]

# AREA BALANCE
# Areas reach their registers through trees of different depth. Buffers
# ahead of the earlier areas' tap buffers bring every area to the one that
# was latest at first; the target stays put, so that a buffer too many in
# one area does not set off the others.
# The beam loop is balanced against the lanes' gated registers instead, and
# leads them by about beam_lead at the slow corner. The lanes' candidate
# registers sit beside the beam region but take their clock through their
# own gates, so the two clock paths part at the trunk, and derating on the
# rest costs their short hops into the beam loop more hold than a balanced
# tree leaves.
proc area_means {tap_nets} {
  set means [dict create]
  dict for {net area} $tap_nets {
    set registers {}
    foreach iterm [clock_sinks $net] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    dict set means $area [mean_latency $registers]
  }
  return $means
}

# The first round adds as many delay buffers as fit into the gap at a guessed
# step; later rounds add the number nearest to the gap, at the step that the
# last buffers of that place gave.
proc insert_delays {inst count name} {
  for {set index 0} {$index < $count} {incr index} {
    delay_ahead_of $inst $name
  }
}

proc delay_count {gap step measured} {
  if {!$measured} {
    return [expr {int(floor($gap / $step))}]
  }
  return [expr {$gap > $step / 2.0 ? max(1, int(round($gap / $step))) : 0}]
}

proc lane_mean {nets} {
  set registers {}
  foreach net $nets {
    lappend registers {*}[clock_sinks $net]
  }
  return [mean_latency $registers]
}

set first_step 0.13
set beam_lead 0.25
set last [dict create]
set delay_steps [dict create]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set means [area_means $tap_nets]
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  set lanes [lane_mean $lane_gated_nets]
  puts "area balance, round $round: [dict map {area mean} $means {format %.3f $mean}], lanes [format %.3f $lanes]"
  set inserted 0
  dict for {area mean} $means {
    set target [expr {$area eq "beam" ? $lanes - $beam_lead : $latest}]
    if {[dict exists $last $area]} {
      lassign [dict get $last $area] before count
      dict set delay_steps $area [expr {max(0.02, ($mean - $before) / $count)}]
      dict unset last $area
    }
    set step [expr {[dict exists $delay_steps $area] ? [dict get $delay_steps $area] : $first_step}]
    set count [delay_count [expr {max(0.0, $target - $mean)}] $step [dict exists $delay_steps $area]]
    if {$count} {
      insert_delays [lindex [dict get $branches $area] end] $count clock_${area}_delay
      dict set last $area [list $mean $count]
      incr inserted $count
    }
  }
  if {!$inserted} {
    break
  }
}

# MACRO LEAD
# Memories are clocked ahead of their area's registers by the lead, on the
# late arrival at the slow corner. Their splitter hangs one stage up the
# branch, which leads by more, and buffers ahead of it take back the rest
# to the nearest step.
proc macro_offsets {tap_nets macro_splitters} {
  set means [area_means $tap_nets]
  set offsets [dict create]
  dict for {area splitter} $macro_splitters {
    dict set offsets $area [expr {[dict get $means $area] - [mean_latency [clock_sinks [clock_output $splitter]]]}]
  }
  return $offsets
}

set last [dict create]
set delay_steps [dict create]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set offsets [macro_offsets $tap_nets $macro_splitters]
  puts "macro lead, round $round: [dict map {area offset} $offsets {format %.3f $offset}]"
  set inserted 0
  dict for {area offset} $offsets {
    if {[dict exists $last $area]} {
      lassign [dict get $last $area] before count
      dict set delay_steps $area [expr {max(0.02, ($before - $offset) / $count)}]
      dict unset last $area
    }
    set step [expr {[dict exists $delay_steps $area] ? [dict get $delay_steps $area] : $first_step}]
    set count [delay_count [expr {$offset - $macro_lead}] $step [dict exists $delay_steps $area]]
    if {$count} {
      insert_delays [dict get $macro_splitters $area] $count clock_${area}_macro_delay
      dict set last $area [list $offset $count]
      incr inserted $count
    }
  }
  if {!$inserted} {
    break
  }
}
join_regions [new_cells $existing]
detailed_placement
set tree_cells [llength [new_cells $existing]]

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree stands.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
set tree_means [area_means $tap_nets]
set tree_offsets [macro_offsets $tap_nets $macro_splitters]
set tree_beam_lead [expr {[lane_mean $lane_gated_nets] - [dict get $tree_means beam]}]
set steps {}
lappend steps [format_figures "tree" [stage_figures] [expr {[clock seconds] - $stage_start}]]

# A clock with so few registers that the tree builder left it bare still
# gets a buffer, so that every clock has a tree.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_name $source]] getNet]
    set bare 1
    foreach iterm [$net getITerms] {
      if {[regexp {^sg13g2_buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        set bare 0
      }
    }
    if {$bare} {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $clock_buffer -buffer_name [$net getName]_root
    }
  }
}

# TIMING REPAIR
# Setup first, then hold at both corners. The memories want about 1 ns of
# hold on their inputs at the slow corner; the lead of the tree gives 0.4 ns
# and delay cells the rest.
set existing [cell_ids]
set start [clock seconds]
repair_design
lappend steps [format_figures "repair_design" [stage_figures] [expr {[clock seconds] - $start}]]
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin
lappend steps [format_figures "setup repair" [stage_figures] [expr {[clock seconds] - $start}]]
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin
lappend steps [format_figures "hold repair" [stage_figures] [expr {[clock seconds] - $start}]]
join_regions [new_cells $existing]
set start [clock seconds]
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
lappend steps [format_figures "legalized" [stage_figures] [expr {[clock seconds] - $start}]]

# REPORTS
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $out_dir/setup_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -format end > $out_dir/setup_endpoints.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 > $out_dir/hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3 > $out_dir/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# CHECKS
set failures {}
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
if {[regexp -nocase {unconstrained} $setup_log]} {
  lappend failures "unconstrained endpoints"
}
if {[catch {check_placement -verbose -report_file_name $out_dir/placement_faults.rpt} message]} {
  lappend failures "illegal placement: $message"
}
lassign $macro_lead_window lead_low lead_high
dict for {area offset} [macro_offsets $tap_nets $macro_splitters] {
  if {$offset < $lead_low || $offset > $lead_high} {
    lappend failures [format "the %s memories lead their registers by %.3f ns" $area $offset]
  }
}

write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# FIGURES
set report [open $out_dir/cts.txt w]
figure $report [format "trunk: root, %d stages to the centre, %d stages a branch, %d hand cells, %d cells from the tree builder in %d s" \
  $trunk_stages $branch_stages [llength $trunk_cells] [expr {$tree_cells - [llength $trunk_cells]}] $tree_seconds]
dict for {area mean} $tree_means {
  set lead [expr {[dict exists $tree_offsets $area] ? [format "%.3f ns" [dict get $tree_offsets $area]] : "no memories"}]
  figure $report [format "area %-5s tap at %7.1f %7.1f um, %5d registers and gates, mean latency %.3f ns at slow, memories lead by %s" \
    $area {*}[dict get $taps $area] [llength [dict get $area_sinks $area]] $mean $lead]
}
figure $report [format "beam loop leads the lanes' gated registers by %.3f ns at slow (target %.3f ns)" $tree_beam_lead $beam_lead]
foreach line $steps {
  figure $report $line
}
figure $report [format "cells %d after placement, %d now; run time %d s, threads %d" \
  $cells_before [llength [$block getInsts]] [expr {[clock seconds] - $stage_start}] $threads]
close $report

fail_on $failures
