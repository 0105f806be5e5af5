# Idle power of a routed revision at the typical corner: the activity of
# every pin from the idle simulation's VCD, the kit's typical Liberty of
# cells and macros, and the typical SPEF that the views wrote. The design is
# read from its DEF.
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
read_corner typ
read_def $env(POWER_DEF)
read_sdc $env(SDC)
read_spef $env(POWER_SPEF)
read_vcd -scope $env(POWER_SCOPE) $env(POWER_VCD)
report_power -digits 6

# Flops whose clock pin toggles in the window, by unit
set clocked [dict create]
set flops 0
foreach cell [get_cells *] {
  if {![string match sg13g2_sdf* [get_property $cell ref_name]]} {
    continue
  }
  incr flops
  set name [get_full_name $cell]
  set unit [lindex [split $name .] 0]
  if {[string match g_lane* $unit]} {
    set unit lanes
  }
  dict incr clocked $unit 0
  if {[lindex [get_property [get_pins $name/CLK] activity] 0] > 0} {
    dict incr clocked $unit
  }
}
dict for {unit count} $clocked {
  puts [format "idle clocked: %-20s %5d" $unit $count]
}
puts [format "idle flops: %d of which %d clocked" $flops [tcl::mathop::+ {*}[dict values $clocked]]]
