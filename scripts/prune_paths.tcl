# Worst setup (slow corner) or hold (fast corner) path through each net of
# PATH_NETS and into each pin pattern of PATH_ENDS, on a routed database with
# the SPEF that the views wrote for the same corner. The ECO's record compares
# the prune term's nets and the beam loop's registers before and after.
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
set corner $env(PATH_CORNER)
read_corner $corner
read_db $env(PATH_DB)
set ::clock_tree_built 1
read_constraints $env(SDC)
read_spef $env(PATH_SPEF)
set delay [expr {$corner eq "fast" ? "min" : "max"}]
foreach pattern [expr {[info exists env(PATH_ENDS)] ? $env(PATH_ENDS) : ""}] {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts "ERROR: no pin matches $pattern"
    exit 1
  }
  set path [lindex [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    puts "ERROR: no timed path into $pattern"
    exit 1
  }
  puts [format "end  %-28s %-5s slack %7.3f ns  from %s  to %s" $pattern $corner \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -to $pins -path_delay $delay -format full -digits 3 -fields {fanout}
}
foreach name $env(PATH_NETS) {
  set nets [get_nets -quiet $name]
  if {[llength $nets] == 0} {
    puts "ERROR: no net $name"
    exit 1
  }
  set path [lindex [find_timing_paths -through $nets -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    puts "ERROR: no timed path through $name"
    exit 1
  }
  puts [format "path %-10s %-5s slack %7.3f ns  from %s  to %s" $name $corner \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -through $nets -path_delay $delay -format full -digits 3 -fields {fanout}
}
