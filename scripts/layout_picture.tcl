source [file join [file dirname [info script]] .. flow settings.tcl]

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# PINS
# Port shapes are a fraction of a micron, so each is drawn as an 8 by 24 um
# mark on its own layer, in this session only.
set mark [ord::microns_to_dbu 8.0]
set depth [ord::microns_to_dbu 24.0]
set die [[ord::get_db_block] getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbBox_destroy $box
      if {abs($y - [$die yMin]) < $mark || abs($y - [$die yMax]) < $mark} {
        set y0 [expr {$y < $die_y ? [$die yMin] : [$die yMax] - $depth}]
        odb::dbBox_create $bpin $layer [expr {$x - $mark / 2}] $y0 [expr {$x + $mark / 2}] [expr {$y0 + $depth}]
      } else {
        set x0 [expr {$x < $die_x ? [$die xMin] : [$die xMax] - $depth}]
        odb::dbBox_create $bpin $layer $x0 [expr {$y - $mark / 2}] [expr {$x0 + $depth}] [expr {$y + $mark / 2}]
      }
    }
  }
}

# VIEW
# Wires and the grid are hidden so that macros, cells, regions and pins stay readable.
set options {}
foreach {control value} {
  Layers/* false
  Layers/Metal2 true
  Layers/Metal3 true
  Layers/Metal4 true
  Misc/Instances/Blockages false
  Nets/* false
  Nets/Signal true
  Tracks/* false
  Instances/* true
  Instances/Physical/* false
  Misc/Regions true
  Misc/Instances/Names false
  Misc/Instances/Pins false
  Shape\ Types/Pins true
  Shape\ Types/Pin\ Names false
} {
  lappend options -display_option [list $control $value]
}
# PICTURE_RESOLUTION in um a pixel; the README's reduced picture takes 3.75
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 2.5}]
save_image -resolution $resolution {*}$options $env(PICTURE)
