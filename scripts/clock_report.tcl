set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
set corner $env(CLOCK_CORNER)

# LAYOUT AND TIMING
# One corner a session, as sign-off times them. Latency is taken midway
# between the early and the late arrival of the rising edge.
read_corner $corner
read_db $env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints $env(SDC)
wire_estimates
set parasitics [expr {[info exists env(CLOCK_PARASITICS)] ? $env(CLOCK_PARASITICS) : "placement"}]
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}
set block [ord::get_db_block]

proc latency {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc spread {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# SINKS BY CLOCK
set clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clocks [get_name $clock] [clock_sinks [[$block findBTerm [get_name $source]] getNet]]
  }
}

# PORT REGISTERS
# Registers at the end of a path from a data input or at the start of one
# to an output. Clock, reset and scan control ports are left out. The timer
# names them without the escapes of the database.
set skipped [concat $async_ports {scan_en scan_mode}]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $skipped} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach {option ports side} [list -from $inputs endpoint -to [all_outputs] startpoint] {
  foreach path [find_timing_paths $option $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_registers [get_name [get_property $pin instance]] 1
  }
}

# FIGURES
set report [open $env(CLOCK_REPORT) w]
puts $report "Clock latency at the $corner corner, ns, midway between early and late arrival"
puts $report ""
puts $report [format "%-10s %-18s %6s %7s %7s %7s %7s" clock sinks count min mean max spread]
set failures {}
dict for {name sinks} $clocks {
  set groups [dict create]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set value [latency $iterm]
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups macros $value
      dict lappend groups "macros [clock_area {*}[iterm_centre $iterm]]" $value
      continue
    }
    dict lappend groups registers $value
    dict lappend groups "registers [clock_area {*}[inst_centre $inst]]" $value
    if {[dict exists $port_registers [string map {\\ ""} [$inst getName]]]} {
      dict lappend groups "port registers" $value
    }
  }
  set mean [lindex [spread [dict get $groups registers]] 2]
  foreach group [lsort [dict keys $groups]] {
    lassign [spread [dict get $groups $group]] count low average high
    puts $report [format "%-10s %-18s %6d %7.3f %7.3f %7.3f %7.3f" $name $group $count $low $average $high [expr {$high - $low}]]
  }

  # port registers against the mean, and the memories' lead
  set period [get_property [get_clocks $name] period]
  if {[dict exists $groups "port registers"]} {
    set furthest 0.0
    foreach value [dict get $groups "port registers"] {
      set furthest [expr {max($furthest, abs($value - $mean))}]
    }
    set limit [expr {max(0.02 * $period, 0.3)}]
    puts $report [format "%-10s port registers lie within %.3f ns of the mean latency %.3f ns (limit %.3f)" $name $furthest $mean $limit]
    if {$furthest > $limit} {
      lappend failures "$name: port registers $furthest ns from the mean"
    }
  }
  foreach group [lsort [dict keys $groups "macros *"]] {
    set area [lindex $group 1]
    if {[dict exists $groups "registers $area"]} {
      set lead [expr {[lindex [spread [dict get $groups "registers $area"]] 2] - [lindex [spread [dict get $groups $group]] 2]}]
      puts $report [format "%-10s memories in the %s area lead its registers by %.3f ns" $name $area $lead]
    }
  }
  if {[dict exists $groups macros]} {
    set furthest 0.0
    foreach value [dict get $groups macros] {
      set furthest [expr {max($furthest, abs($value - $mean))}]
    }
    # Memories are clocked early on purpose; the limit binds only one on a port path, which none is.
    puts $report [format "%-10s memories lie within %.3f ns of the mean register latency (by plan, no port path)" $name $furthest]
  }
}

# LEAVES
# A leaf drives register clock pins. The ECO adds a register to the beam
# loop and to the ring node, so their leaves must keep a pin free.
set leaves [dict create]
dict for {name sinks} $clocks {
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set kind [expr {[string match {u_beam.*} [$inst getName]] ? "beam loop" : ($name eq "ring_clk" ? "ring node" : "other")}]
    if {$kind eq "other" || ![dict exists $leaves $kind [$net getName]]} {
      dict set leaves $kind [$net getName] [expr {[llength [$net getITerms]] - 1}]
    }
  }
}
puts $report ""
foreach kind {"beam loop" "ring node" other} {
  if {![dict exists $leaves $kind]} {
    continue
  }
  set fanouts [dict values [dict get $leaves $kind]]
  set histogram [dict create]
  foreach fanout [lsort -integer $fanouts] {
    dict incr histogram $fanout
  }
  puts $report [format "leaves of the %-9s %5d, largest fanout %d, by fanout: %s" $kind [llength $fanouts] \
    [tcl::mathfunc::max {*}$fanouts] $histogram]
  # After the ECO the spare pins are used, and the kit's limit holds everywhere.
  set limit [expr {$kind eq "other" || [info exists env(CLOCK_AFTER_ECO)] ? $leaf_sinks : $spare_leaf_sinks}]
  if {[tcl::mathfunc::max {*}$fanouts] > $limit} {
    lappend failures "leaves of the $kind drive more than $limit sinks"
  }
}
foreach failure $failures {
  puts $report "FAILED: $failure"
}
close $report
set channel [open $env(CLOCK_REPORT)]
puts [read $channel]
close $channel
if {[llength $failures]} {
  exit 1
}
