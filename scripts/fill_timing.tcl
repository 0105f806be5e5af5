# Worst slack of every endpoint of one mode at one corner, read by OpenROAD's
# timer from the given parasitics, for the fill's effect on the sign-off
# figures.
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl
read_corner $env(FILL_CORNER)
read_def $env(FILL_DEF)
set ::clock_tree_built 1
read_sdc $env(FILL_SDC)
read_spef $env(FILL_SPEF)
set out $env(FILL_OUT)
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 > $out.setup
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 > $out.hold
puts [format "worst setup %.4f hold %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
