# brocket_asfs clock trees and their legalization, with ideal-clock constraints
source flow/top/corners.tcl
source flow/top/arrivals.tcl
read_db $top_build/4_place.odb
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_sdc flow/top/brocket_asfs.sdc
source $platform/setRC.tcl

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal M2-M7 -clock M6-M7

# The router keeps every clock net that drives no register (trunk, H-tree and
# the upper levels below the taps) on M6 and M7, and the estimates use M6 for
# them as well. Leaf nets take the signal layers.
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set db [ord::get_db]
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# shard columns and the central channel
set columns [dict create]
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "asfs_shard"} continue
  set box [$inst getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $inst
  if {[$box yMin] == 0} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4 || $north_bottom <= $south_top} {
  error "cts: expected four shard columns around a central channel"
}
set channel_y [expr {($south_top + $north_bottom) / 2}]
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set branch_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
                   [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set west_x [expr {[[[lindex [dict get $columns [lindex $column_x 0]] 0] getBBox] xMin] - [dbu 4.0]}]
puts [format "cts: channel at y %.2f um, centre at x %.2f um, branch points at x %.2f and %.2f um" \
  [um $channel_y] [um $centre_x] [um [lindex $branch_x 0]] [um [lindex $branch_x 1]]]

# One buffer of the tree. Instance and net take different names, because
# they share one name space in the netlist.
proc tree_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers along a path of corner points: one at the start, then evenly
# spaced along the path, no two farther apart than spacing. The last one
# stands at the end, unless open is set, in which case the path ends in the
# wire of the last buffer.
proc tree_trunk {name master points spacing input {open 0}} {
  set length 0
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set steps [expr {max(1, int(ceil(double($length) / [dbu $spacing])))}]
  set last [expr {$open ? $steps - 1 : $steps}]
  lassign $points x y
  set net [tree_buffer ${name}_0 $master $x $y $input]
  set walked 0
  set step 1
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    set segment [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    while {$step <= $last && $step * $length / $steps <= $walked + $segment} {
      set fraction [expr {$segment == 0 ? 1.0 : double($step * $length / $steps - $walked) / $segment}]
      set net [tree_buffer ${name}_$step $master [expr {$x1 + ($x2 - $x1) * $fraction}] \
        [expr {$y1 + ($y2 - $y1) * $fraction}] $net]
      incr step
    }
    set walked [expr {$walked + $segment}]
  }
  return $net
}

# H-tree along the central channel. Two legs at the centre each drive the
# wire to a branch point in an outer column channel, and each branch point
# one final buffer beside the clock pin of each of its four shards. It
# returns the output nets of the legs and of the branch points.
proc tree_shards {name input pin leg_master branch_master final} {
  global columns column_x channel_y centre_x branch_x north_bottom south_top
  set branches {}
  foreach half {0 1} {
    set x [expr {$centre_x + ($half == 0 ? -1 : 1) * [dbu 1.0]}]
    set leg [tree_buffer ${name}_leg_$half $leg_master $x $channel_y $input]
    set branch [tree_buffer ${name}_branch_$half $branch_master [lindex $branch_x $half] $channel_y $leg]
    lappend branches $leg $branch
    foreach x [lrange $column_x [expr {2 * $half}] [expr {2 * $half + 1}]] {
      foreach shard [dict get $columns $x] {
        set iterm [$shard findITerm $pin]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set y [expr {$pin_y > $channel_y ? $north_bottom - [dbu 2.3] : $south_top + [dbu 2.0]}]
        $iterm disconnect
        $iterm connect [tree_buffer ${name}_[$shard getName] $final $pin_x $y $branch]
      }
    }
  }
  return $branches
}

# register clock pins on a net, taken off it
proc take_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  return $sinks
}

proc tap_sinks {name master x y input sinks} {
  set tap [tree_buffer $name $master $x $y $input]
  foreach iterm $sinks {
    $iterm connect $tap
  }
  return $tap
}

# core clock: the mux output, where the PLL and the test clock meet
set pll [$block findInst u_pll]
set mux {}
foreach iterm [[[$pll findITerm clk_out] getNet] getITerms] {
  if {[$iterm getInst] ne $pll} { lappend mux [$iterm getInst] }
}
if {[llength $mux] != 1} {
  error "cts: the PLL output drives [llength $mux] cells, expected the test clock mux alone"
}
set core_root {}
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} { set core_root [$iterm getNet] }
}

# Forwarded clocks leave through one buffer each beside their port, fed
# from the tree once it is balanced. Synthesis names the mux output after
# clk_east, so that port gets a net and a buffer of its own.
set forwarded [dict create]
foreach port {clk_north clk_east} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq $core_root} {
    $bterm disconnect
    $core_root rename clock_core_root
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] ${port}_buffer]
    [$buffer findITerm Y] connect $net
  } else {
    set buffer [[$net getFirstOutput] getInst]
    # The port buffer from placement may stand behind one from synthesis,
    # which would then stay on the root with its wire. It goes.
    set feed [[$buffer findITerm A] getNet]
    while {$feed ne $core_root && [llength [$feed getITerms]] == 2
           && [string match BUF* [[[[$feed getFirstOutput] getInst] getMaster] getName]]} {
      set extra [[$feed getFirstOutput] getInst]
      set input [[$extra findITerm A] getNet]
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $extra
      odb::dbNet_destroy $feed
      [$buffer findITerm A] connect $input
      set feed $input
    }
    [$buffer findITerm A] disconnect
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$block getDieArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [dbu 3.0]), [$die xMax] - [dbu 3.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [dbu 3.0]), [$die yMax] - [dbu 3.0])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set forwarded $port $buffer
}

# The mux stands at the keep-out's corner towards the die centre, and takes
# the fastest cell of its function. The PLL pin has no drive arc, so the
# longer wire to it costs the tree almost nothing, while every um saved on
# the trunk does.
set keepout [[lindex [$block getBlockages] 0] getBBox]
set mux_master [$db findMaster [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] x2_ASAP7_75t_SL]]
if {$mux_master eq "NULL"} {
  error "cts: no SLVT x2 cell for the test clock mux [[$mux getMaster] getName]"
}
$mux swapMaster $mux_master
$mux setLocation [expr {[$keepout xMax] - [dbu 4.0] - [[$mux getMaster] getWidth]}] [expr {[$keepout yMax] + [dbu 0.5]}]
$mux setPlacementStatus PLACED
puts "cts: test clock mux [$mux getName] is [[$mux getMaster] getName]"

# Core trunk: north from the mux in the west strip, then east along the
# channel to its centre. SLVT BUFx16f every 185 um at most is about the
# delay-optimal repeater on M6 (see the run record), and the trunk ends in
# the wire of its last buffer, which feeds the two legs at the centre.
lassign [$mux getLocation] mux_x mux_y
set trunk_x [expr {$mux_x + [[$mux getMaster] getWidth] / 2}]
set core_sinks [take_sinks $core_root]
set trunk_spacing 185
set core_split [tree_trunk clock_core_trunk BUFx16f_ASAP7_75t_SL \
  [list $trunk_x [expr {$mux_y + [dbu 1.0]}] $trunk_x $channel_y $centre_x $channel_y] \
  $trunk_spacing $core_root 1]
set core_branches [tree_shards clock_core $core_split clk BUFx16f_ASAP7_75t_SL \
  BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]

# The core trunk, legs and branches keep the default wire. With a rule of
# twice the width, the detailed router left stretches of them on M3 and M4
# (83 um of the first trunk wire), even routed alone beside free M6 and M7
# guides, and those layers have one and a half to four times the resistance.

# The top's core flops fall into regions: the west strip, the north strip
# and the channels nearest each shard column, and the east strip.
# Each region gets a branch of its own, ending in a tap at the middle of its
# flops, and the tree builder makes the leaves below the tap. Left to one tap
# across the die, the tree builder puts its buffers over the shards, where
# legalization moves them far from their sinks.
set die [$block getDieArea]
set west_edge [[[lindex [dict get $columns [lindex $column_x 0]] 0] getBBox] xMin]
set east_edge [[[lindex [dict get $columns [lindex $column_x end]] 0] getBBox] xMax]
set east_x [expr {$east_edge + [dbu 4.0]}]
set north_top 0
dict for {x shards} $columns {
  foreach shard $shards { set north_top [expr {max($north_top, [[$shard getBBox] yMax])}] }
}
set regions [dict create]
set east_flops [dict create]
foreach iterm $core_sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $west_edge} {
    dict lappend regions west $iterm
  } elseif {$x > $east_edge} {
    dict lappend east_flops $y $iterm
  } else {
    set column 0
    while {$column < 3 && $x > ([lindex $column_x $column] + [lindex $column_x [expr {$column + 1}]]) / 2} {
      incr column
    }
    dict lappend regions [expr {$y > $north_top ? "north" : "middle"}]_$column $iterm
  }
}

# The east strip holds most of the flops (the grant FIFOs), so it is cut
# into four bands of equal count, to keep each band's leaves shallow.
set east_sorted {}
foreach y [lsort -integer [dict keys $east_flops]] {
  lappend east_sorted {*}[dict get $east_flops $y]
}
set bands 4
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {$band * [llength $east_sorted] / $bands}]
  set last [expr {($band + 1) * [llength $east_sorted] / $bands - 1}]
  dict set regions east_$band [lrange $east_sorted $first $last]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# The west strip and the channel regions are fed from the leg of their
# half, the rest from the trunk's end at the centre. Fed from the trunk's
# first wire, the west strip took 16 pads, two thirds of its insertion, and
# came 56 ps early at the fast corner on a global route while balanced at
# the slow one (see the pads below). On the leg it shares the trunk with the
# shard pins and takes about as few pads as the channels.

# The east strip's bands share one feed along the channel, which ends in the
# wire to their first buffers at the strip's west edge, so that only one
# clock wire besides the trunks runs along the channel.
set east_feed [tree_trunk clock_core_east_feed BUFx16f_ASAP7_75t_SL \
  [list $centre_x [expr {$channel_y + [dbu 1.5]}] $east_x [expr {$channel_y + [dbu 1.5]}]] \
  $trunk_spacing $core_split 1]
# The north strip's regions share one feed as well, up the column channel
# at the centre to the middle of their flops.
set north_flops [concat {*}[lmap region [dict keys $regions] {
  expr {[string match north_* $region] ? [dict get $regions $region] : {}}
}]]
set north_y [lindex [centroid $north_flops] 1]
set north_feed [tree_trunk clock_core_north_feed BUFx16f_ASAP7_75t_SL \
  [list $centre_x [expr {$channel_y + [dbu 1.5]}] $centre_x $north_y] $trunk_spacing $core_split 1]
set region_taps [dict create]
dict for {region iterms} $regions {
  lassign [centroid $iterms] tap_x tap_y
  set start_y [expr {$channel_y + [dbu 1.5]}]
  switch -glob $region {
    west {
      set feed [lindex $core_branches 0]
      set points [list [lindex $branch_x 0] $start_y $tap_x $tap_y]
    }
    middle_* {
      set half [expr {[string index $region end] < 2 ? 0 : 1}]
      set feed [lindex $core_branches [expr {2 * $half}]]
      set points [list [lindex $branch_x $half] $start_y $tap_x $tap_y]
    }
    north_* {
      set feed $north_feed
      set points [list $centre_x $north_y $tap_x $north_y $tap_x $tap_y]
    }
    east_* {
      set feed $east_feed
      set points [list $east_x $start_y $east_x $tap_y $tap_x $tap_y]
    }
  }
  set tap [tree_trunk clock_core_$region BUFx16f_ASAP7_75t_SL $points $trunk_spacing $feed]
  foreach iterm $iterms {
    $iterm connect $tap
  }
  dict set region_taps $region $tap
  puts [format "cts: region %s, %d flops, tap at %.1f %.1f um" $region [llength $iterms] [um $tap_x] [um $tap_y]]
}

# ring clock: in from the west edge, then the same path as the core trunk
set ring_root [[$block findBTerm ring_clk] getNet]
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_y [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]
set ring_sinks [take_sinks $ring_root]
set ring_split [tree_trunk clock_ring_trunk BUFx16f_ASAP7_75t_R \
  [list [dbu 2.0] $ring_y $west_x $ring_y $west_x $channel_y $centre_x $channel_y] 130 $ring_root 1]
tree_shards clock_ring $ring_split ring_clk BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R BUFx12f_ASAP7_75t_R

# The ring flops of the west strip get a tap of their own on the trunk's
# first wire, and the tree builder makes their leaves. The ring flops in the
# channels, mostly the reset pipelines that feed the shards' ring_rst_n, are
# grouped by the nearest shard's final buffer, and each group hangs on a copy
# of that final fed from the same net. On the final itself they took the
# shard's ring_clk pin over the view's 30 ps slew limit (32.4 ps in top-9).
# One tap at the centre for all of them spread a single tree-builder net over
# 500 um of channel (1 ns of slew).
set ring_west {}
set ring_finals [lmap shard [concat {*}[dict values $columns]] {$block findInst clock_ring_[$shard getName]}]
set ring_channel [dict create]
foreach iterm $ring_sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $west_edge} {
    lappend ring_west $iterm
    continue
  }
  set best {}
  foreach final $ring_finals {
    lassign [$final getLocation] final_x final_y
    set distance [expr {abs($final_x - $x) + abs($final_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $final] }
  }
  dict lappend ring_channel [lindex $best 1] $iterm
}

# The copy stands at the flop nearest the group's centroid, since the
# centroid of flops in two channels can fall inside a shard.
dict for {final iterms} $ring_channel {
  lassign [centroid $iterms] centre_x centre_y
  set best {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
  }
  lassign $best distance x y
  tap_sinks [$final getName]_channel [[$final getMaster] getName] $x $y [[$final findITerm A] getNet] $iterms
  puts [format "cts: ring, %d channel flops on %s_channel at %.1f %.1f um" \
    [llength $iterms] [$final getName] [um $x] [um $y]]
}
lassign [centroid $ring_west] ring_tap_x ring_tap_y
set ring_tap [tap_sinks clock_ring_west BUFx12f_ASAP7_75t_R $ring_tap_x $ring_tap_y \
  [[[$block findInst clock_ring_trunk_0] findITerm Y] getNet] $ring_west]
puts [format "cts: ring, %d flops in the west strip, tap at %.1f %.1f um, %d in the channels" \
  [llength $ring_west] [um $ring_tap_x] [um $ring_tap_y] [expr {[llength $ring_sinks] - [llength $ring_west]}]]

# Test clock: the gate near the test_clk port drives the mux through a
# chain of buffers, so that the shift clock keeps its slew over the 120 um.
# The mux input is found by following the port's loads a few cells deep.
set mux_test {}
set nets [list [[$block findBTerm test_clk] getNet]]
for {set depth 0} {$depth < 4 && $mux_test eq ""} {incr depth} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$iterm getInst] eq $mux} {
        set mux_test $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set nets $next
}
if {$mux_test eq ""} {
  error "cts: the test_clk port reaches no input of the test clock mux"
}
set test_net [$mux_test getNet]
lassign [[[$test_net getFirstOutput] getInst] getLocation] gate_x gate_y
$mux_test disconnect
$mux_test connect [tree_trunk clock_test BUFx8_ASAP7_75t_R \
  [list $gate_x $gate_y $gate_x $mux_y $mux_x $mux_y] 100 $test_net]

# The reference clock stays in the west strip. The PLL pin leaves the net
# while the tree is built, so that it gets no macro tree of its own, and
# goes back on the port net beside it.
set ref_root [[$block findBTerm pll_ref_clk] getNet]
set ref_pin [$pll findITerm ref_clk]
$ref_pin disconnect

# Leaves of the top's flops, in SLVT like the trunk, so that the east strip,
# whose flops lie farther from the mux than any shard pin, comes no later
# than the shard registers. The ring and reference trees share the call,
# because a second call with other buffers in one session stops the tree
# builder's characterization (CTS-0065). The tree builder's own rule on its
# root nets does not fit between the straps either, so it applies none.
set core_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [concat [lmap tap [dict values $region_taps] {$tap getName}] \
    [list [$ring_tap getName] [$ref_root getName]]] \
  -buf_list $core_buffers -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_enable -apply_ndr none
$ref_pin connect $ref_root

# The tree builder clones a root that it takes for a clock gate when its
# sinks lie far apart, and builds nothing below the clone. Each clone gets
# a tree of its own.
set clones {}
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
    lappend clones [[[$inst findITerm Y] getNet] getName]
  }
}
if {[llength $clones] > 0} {
  puts "cts: trees for the cloned roots $clones"
  clock_tree_synthesis -clk_nets $clones -buf_list $core_buffers \
    -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_enable -apply_ndr none
}

# Legalization moves some leaf buffers out of the shards' outline, up to
# 100 um from flops in the column channels, and those leaf wires on the
# signal layers then break the clock-pin slew limit. The flops farther than
# 40 um from their leaf buffer get a copy of it beside them, fed from the
# same net, so that they keep their depth in the tree.
detailed_placement
set leaf_reach [dbu 40.0]
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] isBlock] || [$driver findITerm A] eq "NULL"} continue
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} { lappend far $iterm }
  }
  # far flops in groups no wider than the reach, one copy a group
  set groups {}
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [[[lindex $groups $index 0] getInst] getLocation] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $leaf_reach} {
        lset groups $index end+1 $iterm
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $iterm] }
  }
  foreach group $groups {
    lassign [centroid $group] x y
    foreach iterm $group { $iterm disconnect }
    set copy [tree_buffer clock_leaf_copy_[incr copies] [[$driver getMaster] getName] $x $y \
      [[$driver findITerm A] getNet]]
    foreach iterm $group { $iterm connect $copy }
  }
}
puts "cts: $copies leaf buffers copied beside far flops"

# Earliest and latest clock latency inside the shard from its view at each
# corner, in ps as the view's time unit. The top's flops are balanced to the
# middle of the two, which keeps the skew over both levels least.
set shard_window [dict create]
foreach corner {slow fast} {
  set early [view_latency $shard_abstract/asfs_shard_$corner.lib clk min_clock_tree_path]
  set late [view_latency $shard_abstract/asfs_shard_$corner.lib clk max_clock_tree_path]
  dict set shard_window $corner [list $early $late]
  puts [format "cts: shard views give %.1f to %.1f ps of clock latency at the %s corner, balanced to %.1f ps" \
    $early $late $corner [expr {($early + $late) / 2.0}]]
}

set_propagated_clock [all_clocks]
set flop_region [dict create]
dict for {region iterms} $regions {
  foreach iterm $iterms { dict set flop_region [string map [list "\\" ""] [[$iterm getInst] getName]] $region }
}

# Arrivals of the top's core flops by region, and of the shard clock pins,
# at the corner of the property (the late arrival is the slow corner's, the
# early one the fast corner's). The constraints derate late arrivals by 1.05
# and early ones by 0.95, so dividing by that factor gives the midway
# arrival that the targets and the port budgets count. Balanced on derated
# arrivals, the flops would sit 5% of the shard's own latency (about 9 ps)
# early at SS, and late by a similar share at FF, against the shard
# registers, whose window from the view is not derated.
set derate {arrival_max_rise 1.05 arrival_min_rise 0.95}
proc core_arrivals {{property arrival_max_rise}} {
  global flop_region derate
  set scale [dict get $derate $property]
  set flops [dict create]
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set name [string map [list "\\" ""] [get_full_name $pin]]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $flop_region $inst]} {
      dict lappend flops [dict get $flop_region $inst] [expr {[get_property $pin $property] / $scale}]
    }
  }
  set shards {}
  foreach pin [get_pins u_shard*/clk] {
    lappend shards [expr {[get_property $pin $property] / $scale}]
  }
  return [list $flops $shards]
}

# Earliest and latest midway arrival of the top's flops on each leaf net
proc leaf_spans {property} {
  global flop_region derate
  set scale [dict get $derate $property]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set name [string map [list "\\" ""] [get_full_name $pin]]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {![dict exists $flop_region $inst]} continue
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] [expr {[get_property $pin $property] / $scale}]
  }
  return [dict map {net values} $leaves {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }]
}

# One pad buffer ahead of a load, beside it. A chain of these pads is 1.76
# times as slow at SS as at FF (every other buffer of the kit gave 1.68 to
# 2.1 in its place), while the shard registers behind their pins, reached
# through M6 wire and the shard's own tree, give 1.45. Each pad therefore
# moves a region earlier at the fast corner against the shards.
proc pad_ahead {name load} {
  set net [$load getNet]
  lassign [[$load getInst] getLocation] x y
  $load disconnect
  set output [tree_buffer $name BUFx4_ASAP7_75t_SL $x [expr {$y + [dbu 1.0]}] $net]
  $load connect $output
  return [[[ord::get_db_block] findInst $name] findITerm A]
}

# The balance reads the placement estimate, which gives every clock net
# M6's wire, as the route lays the nets above the leaves on M6 and M7. An
# earlier version corrected each region by its shift on a global route of
# the tree, but the global route leaves stretches of those nets on M4 and
# M5 that the detailed route lifts (clock_guides.tcl). On top-14 the
# extraction agreed with the placement estimate within 3 ps for three of
# five regions against the east strip's first band, while the global route
# had put them 70 ps earlier, so the correction left that band early.
set corner_arrival {slow arrival_max_rise fast arrival_min_rise}
set_global_routing_layer_adjustment M2-M7 0.25

# The top's flops aim 10 ps before the shard registers' middle. From the
# placement estimate to the extraction they moved 12 ps later against the
# shard pins in top-18, and the ECO stage can delay an early leaf but not
# speed up a late one, whose late arrival also sets the insertion.
set top_lead 10.0

# Balance each region's mean arrival against the middle of the shards'
# register window behind their clock pins, at both corners, since a region
# balanced at the slow corner alone comes early at the fast one. A region
# gets a pad ahead of its branch as long as the pad brings the larger of its
# two gaps more than 5 ps closer to zero, so that a region near balance is
# not padded on the estimate's noise. A pad's effect at each corner is read
# from the regions padded in the round before. The shard branches are never
# padded, since their insertion sets the limit, so a region that comes late
# stays late.
set region_loads [dict create]
foreach region [dict keys $region_taps] {
  dict set region_loads $region [[$block findInst clock_core_${region}_0] findITerm A]
}
set pad_effect {slow 22.0 fast 12.5}
set padded {}
set pads 0
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  set gaps [dict create]
  dict for {corner property} $corner_arrival {
    lassign [core_arrivals $property] flops shards
    set target [expr {[mean $shards] + [mean [dict get $shard_window $corner]] - $top_lead}]
    dict set gaps $corner [dict map {region values} $flops {
      expr {$target - [mean $values]}
    }]
    puts "cts: round $round, $corner corner, aim [format %.1f $target] ps,\
      gaps [dict map {region gap} [dict get $gaps $corner] {format %.1f $gap}]"
  }
  if {[llength $padded] > 0} {
    set pad_effect [dict map {corner property} $corner_arrival {
      mean [lmap region $padded {expr {[dict get $last_gaps $corner $region] - [dict get $gaps $corner $region]}}]
    }]
  }
  set last_gaps $gaps
  set padded {}
  foreach region [dict keys $region_loads] {
    set now [expr {max(abs([dict get $gaps slow $region]), abs([dict get $gaps fast $region]))}]
    set next [expr {max(abs([dict get $gaps slow $region] - [dict get $pad_effect slow]),
                        abs([dict get $gaps fast $region] - [dict get $pad_effect fast]))}]
    if {$next < $now - 5.0} {
      dict set region_loads $region [pad_ahead clock_core_pad_[incr pads] [dict get $region_loads $region]]
      lappend padded $region
    }
  }
  if {[llength $padded] == 0} break
}
puts [format "cts: %d pads, each %.1f ps at the slow and %.1f ps at the fast corner" \
  $pads [dict get $pad_effect slow] [dict get $pad_effect fast]]

# Leaves. The tree builder balances the leaves below a region's tap only
# roughly, and over regions as long as the east strip's bands the top's own
# flops spread over 84 ps at SS in release 1.1 (top-16), more than the
# share of the skew that the plan gives them. So after the regions, a leaf
# whose earliest flop comes more than 20 ps before the flops' aim at either
# corner gets a pad after its driver, as long as its latest flop then stays
# within 25 ps after the aim at both corners,
# and another in the next round while it stays early. Late leaves stay as
# they are.
proc pad_leaf {net name} {
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  $driver disconnect
  set feed [odb::dbNet_create [ord::get_db_block] ${name}_a]
  $feed setSigType CLOCK
  $driver connect $feed
  set output [tree_buffer $name BUFx4_ASAP7_75t_SL $x [expr {$y + [dbu 1.0]}] $feed]
  foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $output }
  odb::dbNet_destroy $net
  return ${name}_y
}
set leaf_effect {slow 22.0 fast 12.5}
set leaf_pads 0
set padded {}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set spans [dict create]
  set middle [dict create]
  dict for {corner property} $corner_arrival {
    lassign [core_arrivals $property] flops shards
    dict set middle $corner [expr {[mean $shards] + [mean [dict get $shard_window $corner]] - $top_lead}]
    dict for {net span} [leaf_spans $property] { dict set spans $net $corner $span }
  }
  if {[llength $padded] > 0} {
    set leaf_effect [dict map {corner property} $corner_arrival {
      mean [lmap pair $padded {
        lassign $pair old new
        expr {[lindex [dict get $spans $new $corner] 0] - [lindex [dict get $last_spans $old $corner] 0]}
      }]
    }]
  }
  set last_spans $spans
  set padded {}
  set blocked 0
  dict for {net span} $spans {
    set early 0
    set room 1
    foreach corner {slow fast} {
      lassign [dict get $span $corner] first final
      if {$first < [dict get $middle $corner] - 20.0} { set early 1 }
      if {$final + [dict get $leaf_effect $corner] > [dict get $middle $corner] + 25.0} { set room 0 }
    }
    if {!$early} continue
    if {!$room} {
      incr blocked
      continue
    }
    lappend padded [list $net [pad_leaf [$block findNet $net] clock_core_leaf_pad_[incr leaf_pads]]]
  }
  puts [format "cts: leaves, round %d: %d leaves, aim at %.1f (slow) and %.1f ps (fast), %d padded, %d early without room, pad %.1f and %.1f ps" \
    $round [dict size $spans] [dict get $middle slow] [dict get $middle fast] [llength $padded] $blocked \
    [dict get $leaf_effect slow] [dict get $leaf_effect fast]]
  if {[llength $padded] == 0} break
}
puts "cts: $leaf_pads pads after the drivers of early leaves"

# Offset of a forwarded clock against its port registers' mean. The port
# itself carries only the generated clock, whose latency mixes the two
# corners in one session, so the output of its buffer stands for it: the
# buffer sits at the port, and the wire between adds well under 1 ps.
proc forwarded_offsets {buffer means} {
  set port [midway_arrivals [get_pins [$buffer getName]/Y] clk_core]
  return [dict map {corner time} $means {expr {[dict get $port $corner] - $time}}]
}

# Forwarded clocks by arrival. Each port buffer is tried on every net of the
# core tree with a pin within 60 um of it, at any level, and keeps the net
# that brings the port closest to the mean of its edge's port registers at
# both corners. The nearest leaf in the east strip took clk_east 66.2 ps
# past that mean at SS once routed, against 55.6 ps.
set core_nets {}
set queue [list $core_root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend core_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
set edge_ports [dict create clk_north {req*} clk_east {gnt* upd*}]
set forwarded_registers [dict create]
set feed_reach [dbu 60.0]
dict for {clock buffer} $forwarded {
  set registers [edge_registers [dict get $edge_ports $clock]]
  dict set forwarded_registers $clock $registers
  set means [mean_arrivals $registers]
  lassign [$buffer getLocation] x y
  set best {}
  foreach net $core_nets {
    set near 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set near 0
        break
      }
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      if {abs($pin_x - $x) + abs($pin_y - $y) <= $feed_reach} { set near 1 }
    }
    if {!$near} continue
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set offsets [forwarded_offsets $buffer $means]
    [$buffer findITerm A] disconnect
    set worst [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
    if {$best eq {} || $worst < [lindex $best 0]} { set best [list $worst $net $offsets] }
  }
  if {$best eq {}} {
    error "cts: no core clock net within [um $feed_reach] um of [$buffer getName]"
  }
  lassign $best worst net offsets
  [$buffer findITerm A] connect $net
  puts [format "cts: %s fed from %s, expected %+.1f ps at the slow and %+.1f ps at the fast corner against %d port registers" \
    [$buffer getName] [$net getName] [dict get $offsets slow] [dict get $offsets fast] [llength $registers]]
}

# The legal tree goes to the repair session, which reads the constraints
# once on its parasitics.
detailed_placement
global_connect
write_db $top_build/5_cts_tree.odb

estimate_parasitics -placement
proc report_clock_tree {label} {
  global shard_window forwarded forwarded_registers
  puts "cts: $label"
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    lassign [dict get $shard_window $corner] early late
    lassign [core_arrivals $property] regions shards
    set flops [concat {*}[dict values $regions]]
    set shard_registers [concat [lmap value $shards {expr {$value + $early}}] \
      [lmap value $shards {expr {$value + $late}}]]
    set all [concat $flops $shard_registers]
    puts "  $corner corner"
    puts [format "  insertion to the shard clock pins      %.1f to %.1f ps" \
      [tcl::mathfunc::min {*}$shards] [tcl::mathfunc::max {*}$shards]]
    puts [format "  shard registers, views' %.1f to %.1f   %.1f to %.1f ps" $early $late \
      [tcl::mathfunc::min {*}$shard_registers] [tcl::mathfunc::max {*}$shard_registers]]
    dict for {region values} $regions {
      puts [format "  top flops, %-8s %5d              %.1f to %.1f ps, mean %.1f ps" $region [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
    }
    puts [format "  top flops, all      %5d              %.1f to %.1f ps, mean %.1f ps" [llength $flops] \
      [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [mean $flops]]
    puts [format "  skew over both levels                  %.1f ps" \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  foreach pin [concat [get_pins u_shard*/clk] [get_pins u_shard*/ring_clk]] {
    puts [format "  %-20s %.1f ps, slew %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
  dict for {clock registers} $forwarded_registers {
    set offsets [forwarded_offsets [dict get $forwarded $clock] [mean_arrivals $registers]]
    puts [format "  forwarded %-9s %+.1f ps at the slow and %+.1f ps at the fast corner against %d port registers" \
      $clock [dict get $offsets slow] [dict get $offsets fast] [llength $registers]]
  }
}
report_clock_tree "built tree, placement parasitics"
report_net -digits 2 [get_full_name [get_nets -of_objects [get_pins u_pll/clk_out]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The route moves the tree away from the placement estimate, so the tree is
# reported once more on a global route of its own, after the database is
# written.
global_route -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing
report_clock_tree "built tree, global route"
