# Holds the shard's placed database and flow settings to its floorplan and scan targets.
# Run in openroad with CHECK_DB (placed database) and CHECK_FLOORPLAN (floorplan-stage database).
# CHECK_EDIT may name a Tcl file that changes the placed database before the checks.

set failures 0
set checks 0
set listed 0

# open items
# A miss whose name stands as a key in signoff/pending is still printed as a
# failure, but does not fail the run. A row for a check that passes fails it.
set pending {}
if {![file exists signoff/pending]} {
  error "signoff/pending not found"
}
set channel [open signoff/pending]
foreach row [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+\S} $row all key] && [string first : $key] < 0} {
    lappend pending $key
  }
}
close $channel

proc result {name ok detail} {
  global failures checks listed pending
  incr checks
  set open [expr {$name in $pending}]
  if {$ok && !$open} {
    puts "PASS $name"
  } elseif {$ok} {
    puts "FAIL $name: passes, but signoff/pending still lists it"
    incr failures
  } elseif {$open} {
    puts "FAIL $name: $detail (listed in signoff/pending)"
    incr listed
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Side of the master that holds its signal pins, before orientation
proc pin_side {master} {
  set sides {}
  set width [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] <= 0} { dict incr sides west }
        if {[$box xMax] >= $width} { dict incr sides east }
        if {[$box yMin] <= 0} { dict incr sides south }
        if {[$box yMax] >= $height} { dict incr sides north }
      }
    }
  }
  if {[dict size $sides] != 1} {
    return ""
  }
  return [lindex [dict keys $sides] 0]
}

proc oriented_side {side orient} {
  set flip_x {west east east west north north south south}
  set flip_y {north south south north west west east east}
  switch $orient {
    R0 { return $side }
    MY { return [dict get $flip_x $side] }
    MX { return [dict get $flip_y $side] }
    R180 { return [dict get $flip_y [dict get $flip_x $side]] }
    default { return "" }
  }
}

set db_file $::env(CHECK_DB)
set floorplan_file $::env(CHECK_FLOORPLAN)

# The utilization target is the plan's floorplan rule, not the flow's
# CORE_UTILIZATION setting.
set plan [open doc/plan.rst]
set plan_text [read $plan]
close $plan
if {![regexp {shard utilization at the floorplan, cells and macros\n\s+- (\d+)% \+/- (\d+)} $plan_text all target window]} {
  error "no shard utilization rule in doc/plan.rst"
}
set clearance 8.0

# utilization at the floorplan stage
# Cells, taps and macros over the core, as signoff counts.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of $inst]}]
}
set utilization [expr {100.0 * $used / $core_area}]
result shard_utilization [expr {abs($utilization - $target) <= $window}] \
  [format "%.2f%% against %s%% +/- %s" $utilization $target $window]
puts [format "  floorplan utilization %.2f%%, core %.1f x %.1f um" $utilization [um [$core dx]] [um [$core dy]]]

# placed design
odb::dbDatabase_destroy $floorplan_db
read_db $db_file
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macros_present [expr {[llength $macros] > 0}] "no macro in the design"

set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
result macro_orientation [expr {![llength $bad]}] [join $bad ", "]

set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad [$inst getName]
  }
}
result macros_in_core [expr {![llength $bad]}] [join $bad ", "]

# Every pin edge must look at 8 um of open core, free of other macros and
# blockages, and the first macro beyond it must face back with its pins.
set reach [expr {round($clearance * $dbu)}]
set obstacles {}
foreach inst $macros {
  lappend obstacles [list [$inst getName] [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  lappend obstacles [list blockage [$blockage getBBox]]
}
set bad {}
set backs {}
foreach inst $macros {
  set side [oriented_side [pin_side [$inst getMaster]] [$inst getOrient]]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch $side {
    west { set strip [list [expr {$x0 - $reach}] $y0 $x0 $y1] }
    east { set strip [list $x1 $y0 [expr {$x1 + $reach}] $y1] }
    south { set strip [list $x0 [expr {$y0 - $reach}] $x1 $y0] }
    north { set strip [list $x0 $y1 $x1 [expr {$y1 + $reach}]] }
    default {
      lappend bad "[$inst getName] has no single pin edge"
      continue
    }
  }
  lassign $strip sx0 sy0 sx1 sy1
  if {$sx0 < [$core xMin] || $sy0 < [$core yMin] || $sx1 > [$core xMax] || $sy1 > [$core yMax]} {
    lappend bad "[$inst getName] pin edge within 8 um of the core edge"
  }
  foreach obstacle $obstacles {
    lassign $obstacle name other
    if {$name eq [$inst getName]} {
      continue
    }
    if {[$other xMin] < $sx1 && [$other xMax] > $sx0 && [$other yMin] < $sy1 && [$other yMax] > $sy0} {
      lappend bad "[$inst getName] pin edge within 8 um of $name"
    }
  }

  set nearest ""
  set nearest_gap ""
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    switch $side {
      west - east {
        if {[$obox yMin] >= $y1 || [$obox yMax] <= $y0} continue
        set gap [expr {$side eq "east" ? [$obox xMin] - $x1 : $x0 - [$obox xMax]}]
      }
      default {
        if {[$obox xMin] >= $x1 || [$obox xMax] <= $x0} continue
        set gap [expr {$side eq "north" ? [$obox yMin] - $y1 : $y0 - [$obox yMax]}]
      }
    }
    if {$gap >= 0 && ($nearest_gap eq "" || $gap < $nearest_gap)} {
      set nearest $other
      set nearest_gap $gap
    }
  }
  set opposite [dict get {west east east west north south south north} $side]
  if {$nearest ne "" && [oriented_side [pin_side [$nearest getMaster]] [$nearest getOrient]] ne $opposite} {
    lappend backs "[$inst getName] faces the back of [$nearest getName]"
  }
}
result macro_pin_clearance [expr {![llength $bad]}] [join $bad "; "]
result macro_pin_facing [expr {![llength $backs]}] [join $backs "; "]

# pin edges on the track grid
# Each macro's pin edge must sit on the 0.144 um grid common to the M3 and M5
# tracks, so that a via on the first track outside the edge lands on the pin
# without reaching the macro's M4 blockage. The figure holds for the
# platform's track grids only, so those are checked as well.
set pin_grid [expr {round(0.144 * $dbu)}]
set bad {}
foreach {name pitch offset} {M3 0.036 0.009 M5 0.048 0.012} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
    lappend bad "no $name tracks"
    continue
  }
  set tracks [$grid getGridX]
  set first [expr {[lindex $tracks 0] - [$die xMin]}]
  set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  if {$step != round($pitch * $dbu) || $first % $step != round($offset * $dbu)} {
    lappend bad "$name tracks at [um $first] um + n * [um $step] um, not $offset + n * $pitch"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  switch [oriented_side [pin_side [$inst getMaster]] [$inst getOrient]] {
    west { set edge [$box xMin] }
    east { set edge [$box xMax] }
    default {
      lappend bad "[$inst getName] has no pin edge across the tracks"
      continue
    }
  }
  set off [expr {($edge - [$die xMin]) % $pin_grid}]
  if {$off != 0} {
    lappend bad [format "%s %s pin edge at x %.3f um, %d nm off the grid" [$inst getName] [$inst getOrient] [um $edge] [expr {round(1000.0 * $off / $dbu)}]]
  }
}
result macro_pin_tracks [expr {![llength $bad]}] [join $bad "; "]

# pins
# Every signal pin and the clock on the north edge, on M4 or M5.
set bad {}
set count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend bad "[$bterm getName] unplaced"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5} || [$box yMax] != [$die yMax]} {
        lappend bad "[$bterm getName] on $layer at y [um [$box yMax]]"
      }
    }
  }
}
result pins_north_m4_m5 [expr {$count > 0 && ![llength $bad]}] [join [lrange $bad 0 9] ", "]

# routing layers
# Flow settings and the supply grid stay on M1 to M5. Signal pins are held to
# M4 and M5 above.
set order {M1 M2 M3 M4 M5}
set bad {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) ni $order} {
    lappend bad "$name is [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
        lappend bad "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
result routing_layers [expr {![llength $bad]}] [join [lrange $bad 0 9] ", "]

# scan chains
# Each chain runs from scan_in to scan_out through SI and QN of scan flops on
# one clock, and never ends on a synchronizer's first stage.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set chain_clocks {0 clk 1 clk 2 ring_clk}
set in_chain {}
dict for {index clock} $chain_clocks {
  set problems {}
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_out eq "NULL" || $scan_in eq "NULL" || [$scan_out getNet] eq "NULL"} {
    result chain_$index 0 "scan ports missing"
    continue
  }
  set in_net [$scan_in getNet]
  set net [$scan_out getNet]
  set flops {}
  set reached 0
  while {$net ne "NULL" && [llength $flops] < 100000} {
    if {$net eq $in_net} {
      set reached 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $driver
      set net [[$driver findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {!$reached} {
    lappend problems "does not reach scan_in\[$index\]"
  }
  if {![llength $flops]} {
    lappend problems "holds no scan flop"
  }
  foreach inst $flops {
    set port [clock_port [$inst findITerm CLK]]
    if {$port ne $clock} {
      lappend problems "[$inst getName] on '$port'"
    }
    dict set in_chain [$inst getName] $index
  }
  if {[llength $flops] && [string match {*.meta*} [[lindex $flops 0] getName]]} {
    lappend problems "ends on synchronizer stage [[lindex $flops 0] getName]"
  }
  result chain_$index [expr {![llength $problems]}] [join [lrange $problems 0 4] ", "]
  puts "  chain $index: [llength $flops] flops on $clock"
}

set loose {}
set synchronizers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $in_chain [$inst getName]]} {
    lappend loose [$inst getName]
  }
  if {[string match DFFHQN* $master] && ![string match {*.meta*} [$inst getName]]} {
    lappend synchronizers [$inst getName]
  }
}
result chains_cover_scan_flops [expr {![llength $loose]}] "[llength $loose] scan flops in no chain, e.g. [lindex $loose 0]"
puts "  plain flops left (synchronizer stages): [expr {[llength $synchronizers]}] beside the first stages"

puts "$checks checks, [expr {$failures + $listed}] failed, $listed of them listed in signoff/pending"
if {$failures} {
  exit 1
}
exit 0
