# Parasitics of a routed revision with its metal fill taken out, for each
# corner, by the flow's extraction.
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
read_kit
read_db $env(FILL_DB)
set ::clock_tree_built 1
read_modes
set removed 0
foreach fill [[ord::get_db_block] getFills] {
  odb::dbFill_destroy $fill
  incr removed
}
puts "fill shapes taken out: $removed"
read_corner_parasitics $env(FILL_OUT)/unfilled
