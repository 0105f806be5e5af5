# SCAN AREA
proc scan_equivalent_area {} {
  global scan_swap
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_swap [$master getName]]} {
      set master [$db findMaster [dict get $scan_swap [$master getName]]]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set base "scan_[string map {/ _ . _ \\ {} [ _ ] _} [$inst getName]]_$pin"
    set name $base
    for {set index 0} {[$block findNet $name] ne "NULL"} {incr index} {
      set name ${base}_$index
    }
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# SCAN SWAP
# The kit's scan flops take the plain flop's pins and add SCE and SCD, so each
# flop is rebuilt under its own name on its scan twin. SCD is tied to the
# flop's own Q until the chains are stitched, so no net of thousands of loads
# pulls the first placement together.
proc swap_scan_flops {} {
  global scan_swap
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_swap $plain]} {
      continue
    }
    set master [$db findMaster [dict get $scan_swap $plain]]
    if {$master eq "NULL"} {
      error "no scan master for $plain"
    }
    set name [$inst getName]
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    [$scan findITerm SCD] connect [output_net $scan Q]
    incr swapped
  }
  return $swapped
}

# CLOCK DOMAINS
# A register's domain is the port reached by walking back from its clock pin
# through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set net "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf|inv)_\d+$} $master]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc is_scan_flop {inst} {
  global scan_swap
  return [expr {[[$inst getMaster] getName] in [dict values $scan_swap]}]
}

# SYNCHRONIZERS
# A first stage samples, within a few gates, a register of another domain or
# an asynchronous port, or holds a constant under a reset from such a port.
# Its second stage is the register that its Q alone feeds, and the two stay
# next to each other in a chain; a first stage without one never ends a chain.
proc cone_sources {iterm} {
  set sources {}
  set pending [list [list [$iterm getNet] 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net depth
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] || [[$inst getMaster] isBlock]} {
      lappend sources [list inst $inst]
      continue
    }
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend sources [list tie $inst]
      continue
    }
    set next [expr {[is_buffer $inst] ? $depth : $depth + 1}]
    if {$next > 3} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [list [$input getNet] $next]
      }
    }
  }
  return $sources
}

proc first_stage {inst domain domains} {
  global async_ports
  foreach source [cone_sources [$inst findITerm D]] {
    lassign $source kind what
    if {$kind eq "port" && $what in $async_ports} {
      return 1
    }
    if {$kind eq "inst" && [is_scan_flop $what] && [dict get $domains [$what getName]] ne $domain} {
      return 1
    }
    if {$kind eq "tie"} {
      set reset [data_source [$inst findITerm RESET_B]]
      if {[lindex $reset 0] eq "port" && [lindex $reset 1] in $async_ports} {
        return 1
      }
    }
  }
  return 0
}

proc second_stage {inst} {
  set loads {}
  set pending [list [[$inst findITerm Q] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || $load eq $inst || [[$iterm getMTerm] getName] eq "SCD"} {
        continue
      }
      if {[is_buffer $load]} {
        set next [buffer_output $load]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend loads [list $load [[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  lassign [lindex $loads 0] load pin
  return [expr {[is_scan_flop $load] && $pin eq "D" ? $load : ""}]
}

# CHAIN ORDER
# Units (a register, or a synchronizer's two stages) are cut into stripes of
# equal count by x. A chain climbs the west half of its stripe and comes down
# the east half in a serpentine, so both of its ends lie near the south pins.
proc unit_location {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc serpentine {units upward} {
  set band 20.0
  set keyed {}
  foreach unit $units {
    lassign [unit_location $unit] x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 == ($upward ? 0 : 1) ? $x : -$x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $unit]
  }
  set ordered [lsort -real -index 1 $keyed]
  return [lmap item [lsort -integer -index 0 $ordered] {lindex $item 2}]
}

proc order_chains {units chain_count loose} {
  set keyed [lmap unit $units {list [lindex [unit_location $unit] 0] $unit}]
  set units [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set stripes {}
  set stripe {}
  set done 0
  foreach unit $units {
    lappend stripe $unit
    incr done [llength $unit]
    if {$done >= $total * ([llength $stripes] + 1) / double($chain_count) && [llength $stripes] < $chain_count - 1} {
      lappend stripes $stripe
      set stripe {}
    }
  }
  lappend stripes $stripe
  set chains {}
  foreach stripe $stripes {
    set half [expr {[llength $stripe] / 2}]
    set chain_units [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
                            [serpentine [lrange $stripe $half end] 0]]
    for {set last [expr {[llength $chain_units] - 1}]} {$last >= 0} {incr last -1} {
      if {[[lindex $chain_units $last end] getName] ni $loose} {
        break
      }
    }
    if {$last < 0} {
      error "a stripe of [llength $chain_units] registers holds nothing but unpaired first stages"
    }
    set chain_units [concat [lrange $chain_units 0 [expr {$last - 1}]] \
                            [lrange $chain_units [expr {$last + 1}] end] [list [lindex $chain_units $last]]]
    set flops {}
    foreach unit $chain_units {
      lappend flops {*}$unit
    }
    lappend chains $flops
  }
  return $chains
}

# SCAN OUTPUTS
# The port keeps the buffer that drives it; its input moves from the tie
# cell to the chain's last register, and a tie cell left without loads goes.
# An AND with scan_en holds the port low outside shift, since the last
# register is often one without a reset, which would leave the port unknown
# after reset and toggle its load in functional mode.
proc drive_scan_out {port net} {
  set block [ord::get_db_block]
  set base [regsub {\[(\d+)\]} $port {_\1}]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] ${base}_gate]
  set gated [odb::dbNet_create $block ${base}_gated]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [port_net scan_en]
  [$gate findITerm X] connect $gated
  set net $gated
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver [expr {$old eq "NULL" ? "" : [net_driver $old]}]
  if {$driver ne "" && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input connect $net
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${base}_buffer]
    if {$old ne "NULL"} {
      $bterm disconnect
    }
    set tie_net $old
    set out [odb::dbNet_create $block ${base}_driven]
    $bterm connect $out
    [$buffer findITerm X] connect $out
    [$buffer findITerm A] connect $net
  }
  if {$tie_net ne "NULL" && $tie_net ne ""} {
    set tie [net_driver $tie_net]
    if {$tie ne "" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie_inst [$tie getInst]
      odb::dbNet_destroy $tie_net
      odb::dbInst_destroy $tie_inst
    }
  }
}

# STITCHING
proc stitch_scan_chains {chain_file} {
  global scan_chain_count core_scan_chains ring_scan_chains
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }

  # domains
  set domains [dict create]
  set members [dict create]
  foreach inst $flops {
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "register [$inst getName] has no clock from a port"
    }
    dict set domains [$inst getName] $port
    dict lappend members $port $inst
  }

  # synchronizer pairs
  set paired [dict create]
  set loose {}
  set first_stages 0
  foreach inst $flops {
    set name [$inst getName]
    if {[first_stage $inst [dict get $domains $name] $domains]} {
      incr first_stages
      set second [second_stage $inst]
      if {$second ne "" && [dict get $domains [$second getName]] eq [dict get $domains $name]} {
        dict set paired $name [$second getName]
      } else {
        lappend loose $name
      }
    }
  }
  set followers [dict values $paired]

  # A spare flop may become a synchronizer's first stage, so none ends a
  # chain, and a cluster's spare flops stay next to each other in one.
  foreach inst $flops {
    if {[string match spare_* [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }

  # chains per domain, on the scan bits that the constraints give each clock
  set ports [lsort [dict keys $members]]
  if {[lsort $ports] ne {clk ring_clk}} {
    error "registers on clocks $ports, expected clk and ring_clk"
  }
  set every {}
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    lappend every $index
  }
  if {[lsort -integer [concat $core_scan_chains $ring_scan_chains]] ne $every} {
    error "scan bits $core_scan_chains on clk and $ring_scan_chains on ring_clk do not share out 0 to [expr {$scan_chain_count - 1}]"
  }
  set indices [dict create clk $core_scan_chains ring_clk $ring_scan_chains]

  # order, then connect
  set out [open $chain_file w]
  set lengths {}
  foreach port $ports {
    set units {}
    set spare_units [dict create]
    foreach inst [dict get $members $port] {
      set name [$inst getName]
      if {$name in $followers} {
        continue
      }
      if {[regexp {^(spare_.*)_flop\d+$} $name -> cluster]} {
        dict lappend spare_units $cluster $inst
        continue
      }
      if {[dict exists $paired $name]} {
        lappend units [list $inst [$block findInst [dict get $paired $name]]]
      } else {
        lappend units [list $inst]
      }
    }
    dict for {cluster flops} $spare_units {
      lappend units [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
    }
    set chains [order_chains $units [llength [dict get $indices $port]] $loose]
    foreach chain $chains {
      set last [lindex $chain end]
      if {$last eq "" || [$last getName] in $loose || [dict exists $paired [$last getName]]} {
        error "a $port chain is empty or ends on a synchronizer's first stage"
      }
    }
    foreach index [dict get $indices $port] chain $chains {
      set previous [port_net "scan_in\[$index\]"]
      foreach inst $chain {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net $inst Q]
      }
      drive_scan_out "scan_out\[$index\]" $previous
      puts $out "chain $index clock $port in scan_in\[$index\] out scan_out\[$index\] length [llength $chain]"
      foreach inst $chain {
        puts $out "  [$inst getName]"
      }
      lappend lengths $port [llength $chain]
    }
  }
  close $out
  return [list $lengths $first_stages [dict size $paired]]
}
