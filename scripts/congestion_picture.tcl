# Global routing congestion of a placed layout (DEF), as the router's heat map
# over the macros and cells, with the same layer reserve as the route stage.
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $env(CONGESTION_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# VIEW
set options {}
foreach {control value} {
  Layers/* false
  Nets/* false
  Tracks/* false
  Instances/* true
  Instances/Physical/* false
  Misc/Instances/Names false
  Misc/Instances/Pins false
  Misc/Regions true
  Heat\ Maps/Routing\ Congestion true
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 4.0 {*}$options $env(CONGESTION_PICTURE)
