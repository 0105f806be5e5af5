# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 straps sit in the middle of a row, clear of the rail via stacks, and
# their pitch stays under the 38.8 um height of the macros' VDD! pins, so
# that a VDD strap crosses every macro's VDD! and VDDARRAY! pins. Static drop
# is far under budget at these sizes; the TopMetal1 pitch is held to what
# routing under the via stacks can spare, and rows narrower than a strap
# pair are cut so that no rail is left unfed.
set metal5_offset [expr {$row_height / 2.0}]
set metal5_spacing [expr {$metal5_strap_pitch / 2.0 - $metal5_strap_width}]
set topmetal1_spacing [expr {$topmetal1_strap_pitch / 2.0 - $topmetal1_strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -spacing $metal5_spacing -offset $metal5_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -spacing $topmetal1_spacing -offset $topmetal1_strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
define_pdn_grid -name memories -macro -cells [join $macro_masters |] -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 Metal5}

pdngen
