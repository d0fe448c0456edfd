# asfs_shard ECO on the routed database: router markers, setup and hold
# repaired on the extracted parasitics, then an incremental route

source flow/shard/load.tcl
source flow/shard/measure.tcl
set ::clock_tree_built 1
shard_load $shard_dir/6_route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $shard_dir/reports

# extracted parasitics of the routed database
# The route stage writes them after saving the database, because
# extract_parasitics drops the router's patches from the session.
foreach corner {slow fast} {
  read_spef -corner $corner $shard_dir/6_route.spef
}
slack_report $reports/eco_before.txt "extracted, before the ECO"
puts [exec cat $reports/eco_before.txt]

# cells before the repair
# A cell counts as changed when its master, place or pin connections
# differ afterwards, since pin swaps keep the other two.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

set ::before {}
foreach inst [$block getInsts] {
  dict set ::before [$inst getName] [cell_state $inst]
}

# nets at the router's last markers
# Their wires are destroyed below, so that the router lays them anew.
set marker_nets {}
if {![file exists $reports/route_drc.rpt]} {
  error "eco: $reports/route_drc.rpt is missing"
}
set drc [open $reports/route_drc.rpt]
foreach line [split [read $drc] \n] {
  foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: marker net $name not found"
    }
    if {$net ni $marker_nets} {
      lappend marker_nets $net
    }
  }
}
close $drc
puts "eco: [llength $marker_nets] nets at router markers"

# repair
# Unchanged cells are locked for the legalization, so that only new and
# resized cells move, and the routes of everything else stay. Setup is
# repaired by sizing, threshold swaps and pin swaps only: buffer removal
# crashed the resizer on the extracted parasitics (a segmentation fault in
# stitchTrees), and new buffers on routed nets would need more rerouting.
# Slew is repaired first, because the extracted wires of some long nets
# broke the 320 ps limit that the estimates had met.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 5 -verbose

proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name] && [dict get $::before $name] eq [cell_state $inst]}]
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of changed nets
set touched $marker_nets
set changed 0
foreach inst [$block getInsts] {
  if {[unchanged $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
      lappend touched $net
    }
  }
}
# A new or resized cell can cover the access points of its neighbours'
# pins, and the router then stops (DRT-1231) on a net whose wire it was not
# asked to lay again. The nets of every cell within 2 um of a changed one
# are routed again too.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set changed_boxes {}
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    set box [$inst getBBox]
    lappend changed_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {![unchanged $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $changed_boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
          lappend touched $net
        }
      }
      break
    }
  }
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized, moved or swapped, $neighbours neighbours, [llength $touched] nets to route again"
global_route -end_incremental

# fill and detailed route
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
set_routing_layers -signal M2-M5 -clock M4-M5
set route_args [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  # Should the router still find a pin without access, every signal wire
  # goes, and the router lays them all again along the kept guides.
  puts "eco: detailed route stopped ($message), routing every signal net again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

shard_save 6_eco
