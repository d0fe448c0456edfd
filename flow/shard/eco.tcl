# asfs_shard ECO on the routed database: router markers, setup and hold
# repaired on the extracted parasitics, then an incremental route

source flow/shard/load.tcl
source flow/shard/measure.tcl
source flow/shard/skew.tcl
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
# Every signal wire is laid again below, these included.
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
# resized cells move. Setup is repaired by sizing, threshold and pin swaps
# and new buffers, but not by buffer removal, which crashed the resizer on
# the extracted parasitics (a segmentation fault in stitchTrees). Buffers
# cost no extra routing here, because every signal wire is laid again below.
# Without them the worst paths of shard-8, whose delay lies mostly in three
# long wires, came back from the reroute as they were. Slew is repaired
# first, because the extracted wires of some long nets broke the 320 ps
# limit that the estimates had met.
remove_fillers
global_route -start_incremental

# useful skew
# The flops that fail on the extracted parasitics and have room on their
# output paths are clocked later, as at global route. The new clock nets
# get their guides from the incremental route, and new and moved cells
# count as changed below.
set skewed [useful_skew $reports/eco_skew.txt 0]
puts "eco: $skewed flops clocked later"

repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -verbose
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

# wires
# Routing only the changed nets again stopped twice in the first routed
# shard with DRT-1231, on the scan-enable pin of a flop whose net and
# neighbours had not changed, and in shard-w1b the router laid every net
# again anyway. Every signal wire is therefore laid again along the
# global-route guides. The wires go only after the incremental global
# route has ended: destroyed before it, they made every net dirty, and the
# incremental route of all 79,436 nets of shard-w1b stopped with GRT-0232.
global_route -end_incremental
set changed 0
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    incr changed
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $changed cells new, resized, moved or swapped, $rerouted nets to route again"

# fill and detailed route
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1

# markers left by the route
# Shard-8's ECO route, then capped at 30 iterations, left two shorts at a
# head macro pin, where the stage's first route had needed 29 to end clean.
# The nets at any marker left now lose their wires and are routed again.
proc marker_nets {file} {
  set block [ord::get_db_block]
  set nets {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  close $channel
  return $nets
}
for {set round 1} {$round <= 2} {incr round} {
  set nets [marker_nets $reports/eco_drc.rpt]
  if {[llength $nets] == 0} {
    break
  }
  puts "eco: route round $round, [llength $nets] nets at markers: [lmap net $nets {$net getName}]"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
}

shard_save 6_eco
