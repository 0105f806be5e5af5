set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
set out_dir $design_dir/floorplan
file mkdir $out_dir

# NETLIST
read_kit
read_verilog $env(NETLIST)
link_design $design
set memories [find_macros]

# CORE SIZE
# Flops count at the size of their scan twins. The width is rounded up to a
# site, and the height is the core area over that width, to the nearest row,
# so that the utilization stays at its target (rounding both up put the
# compact derivative's die 6,000 um2 over its goal). Where the macro tiers
# need more than the utilization target gives, the core grows to fit them.
# An outline that the chip has placed (core_size) is kept as it is, if it
# holds the macro tiers; the floorplan check holds its utilization to the
# band round the target.
lassign [scan_equivalent_area] cell_area macro_area
lassign [macro_tiers_extent $memories] least_width least_height
if {[llength $core_size]} {
  lassign $core_size core_width core_height
  if {$core_width < $least_width - 1e-6 || $core_height < $least_height - 1e-6} {
    puts "ERROR: the core of $core_width x $core_height um does not hold the macro tiers ($least_width x $least_height um)"
    exit 1
  }
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_width [expr {sqrt($core_area * $aspect_ratio)}]
  set core_width [expr {max($core_width, $least_width)}]
  set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
  set rows [expr {max(round($core_area / $core_width / $row_height), ceil($least_height / $row_height - 1e-6))}]
  set core_height [expr {$rows * $row_height}]
}
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $site_width -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
set places [place_memories $memories]
check_memories $memories
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# Gaps of the tiers named in gap_blockage_tiers keep their rows but take no
# cells.
foreach tier $gap_blockage_tiers {
  set keys [set $tier]
  foreach west [lrange $keys 0 end-1] east [lrange $keys 1 end] {
    lassign [inst_box [dict get $memories $west]] -> west_y0 west_x1 west_y1
    lassign [inst_box [dict get $memories $east]] east_x0 east_y0 -> east_y1
    lassign [block_box getCoreArea] -> core_y0
    set y0 [snap [expr {max($west_y0, $east_y0) - $macro_halo_y}] $row_height $core_y0 down]
    set y1 [snap [expr {min($west_y1, $east_y1) + $macro_halo_y}] $row_height $core_y0 up]
    odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $west_x1] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $east_x0] [ord::microns_to_dbu $y1]
  }
}

# PINS
place_block_pins $memories

# SCAN FLOPS
set swapped [swap_scan_flops]

# POWER GRID
source $flow_dir/pdn.tcl
set grid_failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $out_dir/grid_$net.rpt} message]} {
    puts "ERROR: power grid $net: $message"
    set grid_failed 1
  }
}

# FIGURES
set report [open $out_dir/floorplan.txt w]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
figure $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
figure $report [format "least core for the macro tiers %.2f x %.2f um" $least_width $least_height]
figure $report [format "scan cell area %.0f um2 (%d flops swapped), macro area %.0f um2, utilization %.3f" \
                $cell_area $swapped $macro_area $utilization]
lassign [centre_band $memories] band_low band_high
figure $report [format "centre band from %.2f to %.2f um, %.2f um high" $band_low $band_high [expr {$band_high - $band_low}]]
dict for {key place} $places {
  lassign $place x y orient
  figure $report [format "%-8s %-45s %9.3f %9.3f %s" $key [[dict get $memories $key] getName] $x $y $orient]
}
close $report

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
if {$grid_failed} {
  exit 1
}
