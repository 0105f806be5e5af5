# TOOL HOOKS
source $env(LAYOUT_HOOKS)

# TYPICAL CORNER
# Only the views need it; the layout stages time the slow and fast corners.
set corner_libs(typ) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend corner_libs(typ) $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# EXTRACTION
# The kit's rules are nominal. Sign-off scales their capacitance by 1.12 at
# the slow corner and 0.88 at the fast one, and so do the views.
set extraction_rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale(slow) 1.12
set capacitance_scale(typ) 1.0
set capacitance_scale(fast) 0.88
set layer_rc_file $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CLOCK TREE
set clock_buffer sg13g2_buf_16
set clock_macro_buffer sg13g2_buf_8
set clock_delay_buffer sg13g2_buf_4
set trunk_step 500.0
set north_centre_width 0.25
set leaf_sinks 8
set spare_leaf_sinks 7
set spare_leaf_reach 150.0
set clock_max_skew 0.15
set area_balance 0.05
set macro_lead 0.42
set macro_lead_window {0.30 0.55}
set macro_buffer_offset 8.0

# TIMING REPAIR
# Extraction took up to 0.1 ns of hold from the memory inputs at the fast
# corner after the global route, so the repair there keeps more in hand.
# Setup keeps 0.1 ns at 130 MHz: the metal fill, which the sign-off
# extraction leaves out, cost the near-critical endpoints of release 1.3 up
# to 0.06 ns each in the flow's extraction.
set setup_margin 0.10
set hold_margin 0.10
set route_hold_margin 0.15

# ROUTING
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set antenna_routed_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SESSION
proc read_corner {corner} {
  global tech_lef cell_lef macro_lefs corner_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners $corner
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# A constraint that matches nothing only warns in the timer, so every warning
# or error while reading the SDC stops the run, but for the tool's note that
# a mode has several scenes.
proc read_constraints {sdc {mode ""}} {
  set command [list read_sdc]
  if {$mode ne ""} {
    lappend command -mode $mode
  }
  lappend command $sdc
  tee -variable sdc_log $command
  foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line] && ![sdc_warning_is_benign $line]} {
      error "the SDC does not read clean: $line"
    }
  }
}

# MODES
# Once the tree stands, both modes are timed together, so that repair sees
# the scan shift paths and the reset bypasses that only shift mode times.
# The first set_mode renames the default mode and drops what it held.
proc read_modes {} {
  global env corners corner_libs
  set_mode func
  read_constraints $env(SDC)
  set_mode shift
  foreach corner $corners {
    define_scene ${corner}_shift -mode shift -liberty $corner_libs($corner)
  }
  read_constraints $env(SHIFT_SDC) shift
  set_mode func
}

proc wire_estimates {} {
  global layer_rc_file estimate_layers signal_layers clock_layers
  source $layer_rc_file
  set_wire_rc -signal -layers $estimate_layers
  set_wire_rc -clock -layers $estimate_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc stage_figures {} {
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set figures [dict create cells $cells area $area]
  foreach corner {slow fast} {
    dict set figures setup_$corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    dict set figures hold_$corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  }
  set shift_hold {}
  foreach scene [sta::scenes] {
    if {[string match *_shift [$scene name]]} {
      lappend shift_hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
  }
  dict set figures hold_shift [expr {[llength $shift_hold] ? [tcl::mathfunc::min {*}$shift_hold] : "none"}]
  dict set figures tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  return $figures
}

proc format_figures {step figures seconds} {
  set shift [dict get $figures hold_shift]
  return [format "%-16s setup %7.3f ns  TNS %9.3f ns  hold slow %7.3f ns  fast %7.3f ns  shift %7s ns  cells %6d  area %8.0f um2  %5d s" \
    $step [expr {min([dict get $figures setup_slow], [dict get $figures setup_fast])}] [dict get $figures tns] \
    [dict get $figures hold_slow] [dict get $figures hold_fast] [expr {$shift eq "none" ? "-" : [format %.3f $shift]}] \
    [dict get $figures cells] [dict get $figures area] $seconds]
}

proc fail_on {failures} {
  if {[llength $failures]} {
    foreach failure $failures {
      puts "ERROR: $failure"
    }
    exit 1
  }
}

# PARASITICS
# One extraction with the kit's nominal rules, written once for each corner
# with its capacitance scaled, and read back for that corner.
proc read_corner_parasitics {prefix} {
  global extraction_rules capacitance_scale
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $extraction_rules
  write_spef ${prefix}_nominal.spef
  set channel [open ${prefix}_nominal.spef]
  set text [read $channel]
  close $channel
  file delete ${prefix}_nominal.spef
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set corner [regsub {_shift$} $scene {}]
    if {$corner eq $scene} {
      set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale($corner) PF"]
      if {$scaled eq $text && $capacitance_scale($corner) != 1.0} {
        error "the extracted SPEF has no capacitance unit of 1 PF to scale"
      }
      set channel [open ${prefix}_$corner.spef w]
      puts -nonewline $channel $scaled
      close $channel
    }
    read_spef -corner $scene ${prefix}_$corner.spef
  }
}

# GEOMETRY
proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} {
    error "the placement has no region $name"
  }
  return [box_microns [lindex [$region getBoundaries] 0]]
}

# CLOCK AREAS
# The tree feeds six areas: the beam region, the north centre (lane 4 and
# the score intake, the middle quarter of the north half) and the four
# quadrants around them.
proc clock_area {x y} {
  global north_centre_width
  lassign [box_microns [[ord::get_db_block] getCoreArea]] x0 y0 x1 y1
  lassign [region_box beam_loop] beam_x0 beam_y0 beam_x1 beam_y1
  if {$x >= $beam_x0 && $x <= $beam_x1 && $y >= $beam_y0 && $y <= $beam_y1} {
    return beam
  }
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  if {$y > $centre_y && abs($x - $centre_x) < $north_centre_width * ($x1 - $x0) / 2.0} {
    return north
  }
  return [string cat [expr {$y > $centre_y ? "n" : "s"}] [expr {$x > $centre_x ? "e" : "w"}]]
}

# CLOCK NETWORK
# Register and macro clock pins below a net, through buffers, inverters
# and clock gates.
proc is_clock_gate {inst} {
  return [regexp {lgcp} [[$inst getMaster] getName]]
}

proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
