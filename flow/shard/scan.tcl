# Scan insertion on the database: flop swap before the floorplan, chains after global placement

# The first flop of every asfs_sync is named meta. Synchronizer flops stay
# plain flops, so that no chain runs through a metastable stage.
set scan_first_stage_pattern {*.meta*}
set scan_band_width 12.0

proc scan_replacement {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return ""
}

proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Flops whose D input a net reaches directly or through buffers and inverters
proc scan_flops_fed_by {net {depth 0}} {
  set flops {}
  if {$net eq "NULL" || $depth > 3} {
    return $flops
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [string match *DF* $master]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend flops {*}[scan_flops_fed_by [scan_output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $flops
}

# Names of both stages of every synchronizer
proc scan_synchronizer_flops {block} {
  global scan_first_stage_pattern
  set stages {}
  foreach inst [$block getInsts] {
    if {![string match $scan_first_stage_pattern [$inst getName]] || ![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    dict set stages [$inst getName] first
    foreach follower [scan_flops_fed_by [scan_output_net $inst]] {
      dict set stages [$follower getName] second
    }
  }
  return $stages
}

proc scan_replace_flops {block} {
  set db [ord::get_db]
  set stages [scan_synchronizer_flops $block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set replacement [scan_replacement [[$inst getMaster] getName]]
    if {$replacement eq "" || [dict exists $stages [$inst getName]]} {
      continue
    }
    # swapMaster refuses a master with more pins, so the flop is rebuilt
    # under its own name.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $replacement] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, [dict size $stages] synchronizer flops kept"
}

# The clock port that reaches a clock pin through buffers, inverters and gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set next $candidate
          break
        }
      }
    }
    set net [$next getNet]
  }
  return ""
}

# Serpentine order: bands across the x axis, walked from north to south and
# back, so a chain with an even number of bands starts and ends at the pin edge.
proc scan_order {flops} {
  global scan_band_width
  set block [ord::get_db_block]
  set band [expr {$scan_band_width * [$block getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $band)}]
    set rank [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $rank $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc scan_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch {block index flops buffer_master} {
  set db [ord::get_db]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_port_$index"]
    $scan_in connect $previous
  }

  # The port buffer of scan_in. buffer_ports runs before the chains exist,
  # so it may have left the port without one, and a chain hung on the port's
  # own net would bypass one it made. The chain starts at the buffer's output.
  set port_buffer NULL
  foreach iterm [$previous getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL"} {
    set port_buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_in_buffer_$index"]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_$index"]
    set box [lindex [[lindex [$scan_in getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    $port_buffer setLocation [$box xMin] [expr {min([$box yMin], [$core yMax] - 2160)}]
    $port_buffer setPlacementStatus PLACED
  }
  set previous [scan_output_net $port_buffer]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [scan_net_of $inst QN]
  }

  # The RTL ties scan_out low. The port leaves the tie net for a net of its
  # own, driven by a buffer from the last flop of the chain.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $scan_out connect $out_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set last [lindex $flops end]
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $index has [llength $flops] flops, from [[lindex $flops 0] getName] to [$last getName]"
}

# Two chains on clk, split into a west and an east half, and one on ring_clk
proc scan_stitch_chains {block} {
  set core {}
  set ring {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    if {$port eq "clk"} {
      lappend core $inst
    } elseif {$port eq "ring_clk"} {
      lappend ring $inst
    } else {
      error "scan: [$inst getName] is clocked from '$port'"
    }
  }

  set keyed {}
  foreach inst $core {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend by_x [lindex $item 1]
  }
  set half [expr {[llength $by_x] / 2}]

  set buffer_master BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)
  scan_stitch $block 0 [scan_order [lrange $by_x 0 [expr {$half - 1}]]] $buffer_master
  scan_stitch $block 1 [scan_order [lrange $by_x $half end]] $buffer_master
  scan_stitch $block 2 [scan_order $ring] $buffer_master
}
