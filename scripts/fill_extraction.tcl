set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/*.lef] { read_lef $lef }
read_def $env(FILL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The layout's own fill is taken out, so that only the trial's shapes differ.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
set rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# TRIAL SHAPES
set channel [open $env(FILL_RECTS)]
set net [lindex [gets $channel] 1]
set rects [split [string trim [read $channel]] \n]
close $channel

# WITHOUT AND WITH FILL
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef -nets [list $net] $env(FILL_OUT)/without_fill.spef
puts "fill shapes in the database: [llength [$block getFills]]"
foreach rect $rects {
  lassign $rect layer x1 y1 x2 y2
  odb::dbFill_create $block 0 0 [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
puts "fill shapes in the database: [llength [$block getFills]]"
extract_parasitics -ext_model_file $rules
write_spef -nets [list $net] $env(FILL_OUT)/with_fill.spef
