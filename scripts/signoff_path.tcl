# Worst setup path into each named endpoint, timed on the sign-off command's
# own layout, Liberty and parasitics of one mode and corner, for the runs
# record.
set folder $env(PATH_SIGNOFF)/timing/$env(PATH_MODE)/$env(PATH_CORNER)
set channel [open $folder/sta.tcl]
set script [read $channel]
close $channel
foreach name {libs odb spef} {
  if {![regexp "set ::so::$name (\[^\\n\]+)" $script -> value]} {
    error "no $name in $folder/sta.tcl"
  }
  eval [list set $name] $value
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
read_spef $spef
set clock_tree_built 1
read_sdc $env(PATH_SDC)
foreach endpoint $env(PATH_ENDS) {
  report_checks -path_delay max -to $endpoint -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
