set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
set out_dir $design_dir/views
file mkdir $out_dir
set corner [expr {[info exists env(VIEW_CORNER)] ? $env(VIEW_CORNER) : ""}]
set mode [expr {[info exists env(VIEW_MODE)] ? $env(VIEW_MODE) : "func"}]

# CONSTRAINTS FOR THE VIEWS
# The timing model would count the inputs' driving cell into every arc, so
# the views are made from a copy of the SDC without set_driving_cell.
# A grade's SDC reads the shared body beside it, which the copy takes in.
proc sdc_lines {sdc} {
  set channel [open $sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set expanded {}
  foreach line $lines {
    if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend expanded {*}[sdc_lines [file join [file dirname $sdc] $name]]
    } else {
      lappend expanded $line
    }
  }
  return $expanded
}

proc views_sdc {sdc out_dir} {
  set lines [sdc_lines $sdc]
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  set path $out_dir/views_input.sdc
  set channel [open $path w]
  puts $channel [join $kept "\n"]
  close $channel
  return $path
}

# LAYOUT
# Each corner's Liberty and parasitics come from a session with that corner
# alone, so that no corner's clock arrival leaks into another's model.
if {$corner eq ""} {
  read_kit
} else {
  read_corner $corner
}
read_db $design_dir/final/$design.odb
set ::clock_tree_built 1
read_constraints [views_sdc $env(VIEW_SDC) $out_dir]
wire_estimates

if {$corner eq ""} {
  # ABSTRACT, NETLIST, CONSTRAINTS BY MODE
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    write_verilog -remove_cells $fill_cells $out_dir/$design.v
  }
  write_sdc -digits 4 $out_dir/${design}_$mode.sdc
} else {
  # TIMING MODEL AND PARASITICS
  read_corner_parasitics $out_dir/$design
  write_timing_model -corner $corner -library_name ${design}_$corner $out_dir/${design}_$corner.lib
  set channel [open $out_dir/${design}_$corner.txt w]
  figure $channel [format "%s: setup %.3f ns, hold %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $channel
}
