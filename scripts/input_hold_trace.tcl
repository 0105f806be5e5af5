# Hold and setup through one input buffer, as the tree stage's repair saw
# them: the stage's database (TRACE_DB) with both corners and both modes,
# placement parasitics, the worst hold paths from the input port
# (TRACE_PORT) and the worst setup path through the buffer (TRACE_BUFFER)
# into one endpoint (TRACE_END); then the same with the buffer swapped to
# TRACE_CELL, to show what the repair's choice of cell cost and gained.
# Written for the runs record (the compact derivative's pass-gate trace);
# it changes no file. Environment as for the flow's stages: DESIGN_DIR,
# SDC, SHIFT_SDC, LAYOUT_HOOKS, OUTLINE.
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
read_kit
read_db $env(TRACE_DB)
set ::clock_tree_built 1
read_modes
wire_estimates
estimate_parasitics -placement

proc trace_report {label} {
  global env
  foreach corner {slow fast} {
    puts "=== $corner, $label"
    report_checks -path_delay min -corner $corner -from [get_ports $env(TRACE_PORT)] \
      -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 3
    report_checks -path_delay max -corner $corner -through [get_pins $env(TRACE_BUFFER)/X] \
      -to [get_pins $env(TRACE_END)] -format full_clock_expanded -digits 3
  }
}

set buffer [[ord::get_db_block] findInst $env(TRACE_BUFFER)]
if {$buffer eq "NULL"} {
  error "input_hold_trace: no instance $env(TRACE_BUFFER) in $env(TRACE_DB)"
}
trace_report "as built ([[$buffer getMaster] getName])"
replace_cell $env(TRACE_BUFFER) $env(TRACE_CELL)
estimate_parasitics -placement
trace_report "$env(TRACE_BUFFER) as $env(TRACE_CELL)"
