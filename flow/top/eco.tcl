# brocket_asfs ECO on the routed database, one step a session
#
# The func and shift steps repair on the route's extracted parasitics, each
# with its own mode's constraints, and the route step lays the changed nets
# again.
source flow/top/corners.tcl
source flow/top/arrivals.tcl
set step $::env(ECO_STEP)
set database [dict get {func 6_route.odb shift 6_eco_func.odb route 6_eco_shift.odb} $step]
read_db $top_build/$database
set block [ord::get_db_block]
set cells_file $top_build/6_eco_cells.tsv
set clock_file $top_build/6_eco_clock.tsv

# A cell counts as changed when its footprint, place, orientation or pin
# connections differ from the routed database. Threshold swaps keep the
# layout, so they do not count.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
  return [list $footprint [$inst getLocation] [$inst getOrient] [lsort $pins]]
}

proc signal_cell {inst} {
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]}]
}

# Clock nets above the leaves reach no register clock pin: the trunk, the
# H-tree and the region feeds. Their wires must stay as routed.
proc upper_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    # A forwarded clock's port net feeds no part of the tree, and a pad
    # ahead of the port lays it again.
    set output 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { set output 1 }
    }
    if {$output} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} { lappend nets $net }
  }
  return $nets
}

proc wire_shapes {net} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lappend shapes [list via [[$shape getTechVia] getName] [$shape xMin] [$shape yMin]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc read_table {file} {
  set table [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set table [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $table
}

proc report_eco {step label} {
  foreach {side corner} {max slow min fast} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set count [sta::endpoint_violation_count $side]
    puts [format "eco: %s, %s: %s at %s %.1f ps, %d endpoints violated" \
      $step $label [dict get {max setup min hold} $side] $corner $worst $count]
  }
  report_tns
}


# Shard data inputs against their edge bound. The shard views bound each
# data input at 80 ps (flow/shard/abstract.tcl), and repair on the
# extraction does not keep a long net into a shard below it: it splits the
# net but sizes the new parts without their wires, which have no
# parasitics yet. In top-13 the ECO route left u_shard7/ring_in_data[7] at
# 104.5 ps and the final database at 92.4 ps. So a shard data input whose
# extracted edge at SS passes the given share of the bound gets a buffer
# beside its pin, outside the shard, before the repair: the long wire then
# ends in that buffer's input, whose bound is 320 ps, and the pin gets a
# stub of a few um. A pin whose paths have less setup slack than the
# buffer's delay is left to the repair.
proc buffer_shard_inputs {share} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set bound 80.0
  set inserted 0
  foreach pin [get_pins -of_objects [get_cells u_shard*] -filter "direction == input"] {
    if {[regexp {/(clk|ring_clk)$} [get_full_name $pin]]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $share * $bound} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 30.0} {
      puts [format "eco: %s at %.1f ps, setup slack %.1f ps, left to the repair" [get_full_name $pin] $slew $slack]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set shard [$iterm getInst]
    set box [$shard getBBox]
    lassign [$iterm getAvgXY] found x y
    set offset [expr {round(1.0 * $units)}]
    set sides [list [expr {$x - [$box xMin]}] xmin [expr {[$box xMax] - $x}] xmax \
                    [expr {$y - [$box yMin]}] ymin [expr {[$box yMax] - $y}] ymax]
    set side [lindex [lsort -stride 2 -integer -index 0 $sides] 1]
    set name shard_input_buffer_[incr inserted]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    switch $side {
      xmin { set x [expr {[$box xMin] - $offset - $width}] }
      xmax { set x [expr {[$box xMax] + $offset}] }
      ymin { set y [expr {[$box yMin] - $offset - $height}] }
      ymax { set y [expr {[$box yMax] + $offset}] }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    set stub [odb::dbNet_create $block ${name}_y]
    [$buffer findITerm Y] connect $stub
    $iterm connect $stub
    puts [format "eco: %s at %.1f ps, setup slack %s ps: %s beside it" [get_full_name $pin] $slew $slack $name]
  }
  puts "eco: $inserted buffers at shard inputs"
}

# One pad buffer between a clock driver's output and the net it drove,
# beside the driver. The net keeps its loads and its name, so only it and
# the pad's input net are routed again.
proc pad_after_driver {net name} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] $name]
  $pad setLocation $x [expr {$y + [[$pad getMaster] getHeight]}]
  $pad setPlacementStatus PLACED
  $driver disconnect
  set feed [odb::dbNet_create $block ${name}_a]
  $feed setSigType CLOCK
  $driver connect $feed
  [$pad findITerm A] connect $feed
  [$pad findITerm Y] connect $net
}

# Skew over both levels. The targets count every core-clock sink of the
# die, top flops and the registers and SRAMs inside the shards, from the
# earliest sink's early arrival to the latest sink's late arrival, both
# without derates, and allow 100 ps. The clock stage balances on estimates,
# and on top-17 a band of grant FIFO flops in the east strip came 119 ps
# before the latest shard SRAM once extracted. So a leaf net whose earliest
# top flop comes more than the bound before the die's latest sink, at
# either corner, gets a pad after its driver, as long as its latest flop
# then stays before the die's latest sink at both corners. That way the
# pads never move the latest sink, and the insertion stays as it is. A
# shard's sinks span its view's window behind its clock pin. The pad's
# effect at each corner is read from the leaves padded in the round before.
proc pad_early_leaves {bound} {
  global shard_abstract
  set corners {slow fast}
  set window [dict create]
  foreach corner $corners {
    set file $shard_abstract/asfs_shard_$corner.lib
    dict set window $corner [list [view_latency $file clk min_clock_tree_path] \
      [view_latency $file clk max_clock_tree_path]]
  }
  set effect {slow 22.0 fast 12.5}
  set last {}
  set pads 0
  for {set round 0} {$round < 4} {incr round} {
    set leaves [dict create]
    foreach pin [all_registers -clock_pins -clock clk_core] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "asfs_shard"} continue
      set times [arrival_window $pin clk_core]
      foreach corner $corners {
        if {![dict exists $times $corner]} {
          error "eco: [get_full_name $pin] has no core clock arrival at the $corner corner"
        }
      }
      dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $times
    }
    set spans [dict create]
    dict for {net times} $leaves {
      foreach corner $corners {
        set first [tcl::mathfunc::min {*}[lmap time $times {lindex [dict get $time $corner] 0}]]
        set final [tcl::mathfunc::max {*}[lmap time $times {lindex [dict get $time $corner] 1}]]
        dict set spans $net $corner [list $first $final]
      }
    }
    set latest [dict create]
    set earliest [dict create]
    foreach corner $corners {
      lassign [dict get $window $corner] early late
      set shard_pins [lmap pin [get_pins u_shard*/clk] {dict get [arrival_window $pin clk_core] $corner}]
      set shard_first [expr {[tcl::mathfunc::min {*}[lmap pin $shard_pins {lindex $pin 0}]] + $early}]
      set shard_last [expr {[tcl::mathfunc::max {*}[lmap pin $shard_pins {lindex $pin 1}]] + $late}]
      set top_first [tcl::mathfunc::min {*}[lmap span [dict values $spans] {lindex [dict get $span $corner] 0}]]
      set top_last [tcl::mathfunc::max {*}[lmap span [dict values $spans] {lindex [dict get $span $corner] 1}]]
      dict set latest $corner [expr {max($top_last, $shard_last)}]
      dict set earliest $corner [expr {min($top_first, $shard_first)}]
      puts [format "eco: leaves, round %d, %s corner: top flops %.1f to %.1f ps, shard sinks %.1f to %.1f ps, skew %.1f ps" \
        $round $corner $top_first $top_last $shard_first $shard_last \
        [expr {[dict get $latest $corner] - [dict get $earliest $corner]}]]
    }
    if {[llength $last]} {
      set effect [dict map {corner value} $effect {
        mean [lmap net $last {expr {[lindex [dict get $spans $net $corner] 0] - [lindex [dict get $before $net $corner] 0]}}]
      }]
    }
    set before $spans
    set last {}
    dict for {net span} $spans {
      set early 0
      set room 1
      foreach corner $corners {
        lassign [dict get $span $corner] first final
        if {$first < [dict get $latest $corner] - $bound} { set early 1 }
        if {$final + [dict get $effect $corner] > [dict get $latest $corner]} { set room 0 }
      }
      if {!$early} continue
      if {!$room} {
        puts "eco:   leaf $net is early, but a pad would take it past the latest sink: [dict get $span slow] (slow) [dict get $span fast] (fast)"
        continue
      }
      pad_after_driver [[ord::get_db_block] findNet $net] clock_leaf_pad_[incr pads]
      lappend last $net
    }
    puts [format "eco: leaves, round %d: %d of %d leaves padded, pad %.1f ps at the slow and %.1f ps at the fast corner" \
      $round [llength $last] [dict size $spans] [dict get $effect slow] [dict get $effect fast]]
    if {![llength $last]} break
  }
  puts "eco: $pads pads after the drivers of early leaves"
}

# Forwarded clocks against their edge's port registers. The leaf pads above
# move port registers later, but not the forwarded clock beside them: on
# top-19 they left clk_north 71.7 ps before the north request registers'
# mean at SS, against 55.6 ps. The output of a forwarded clock's buffer
# stands for the port, as in the clock stage. A port more than the bound
# early at either corner gets a pad between its buffer and the port, and
# another while it stays that early, up to four, unless the pad would take
# it more than the bound late at the other corner.
proc pad_forwarded_clocks {bound} {
  set block [ord::get_db_block]
  set corners {slow fast}
  set effect {slow 22.0 fast 12.5}
  set pads 0
  foreach {clock ports} {clk_north {req*} clk_east {gnt* upd*}} {
    set means [mean_arrivals [edge_registers $ports]]
    for {set round 0} {$round < 4} {incr round} {
      set net [[$block findBTerm $clock] getNet]
      set driver [$net getFirstOutput]
      set times [midway_arrivals [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] clk_core]
      set early 0
      set room 1
      foreach corner $corners {
        set offset [expr {[dict get $times $corner] - [dict get $means $corner]}]
        dict set offsets $corner $offset
        if {$offset < -$bound} { set early 1 }
        if {$offset + [dict get $effect $corner] > $bound} { set room 0 }
      }
      puts [format "eco: forwarded %s, round %d: %+.1f ps (slow) %+.1f ps (fast) against its port registers" \
        $clock $round [dict get $offsets slow] [dict get $offsets fast]]
      if {!$early || !$room} break
      pad_after_driver $net clock_forwarded_pad_[incr pads]
    }
  }
  puts "eco: $pads pads after the forwarded clocks' buffers"
}

# Port registers against the mean clock arrival. Sign-off holds every
# register that a data port reaches through logic to within 5% of the
# period (55.6 ps) of the mean midway arrival of all the clock's registers,
# the mean that the port budgets count from, at each corner. The clock
# stage balances regions, not single registers, so the route can leave a
# few of them early: top-13 clocked u_grant_merge.grant_taken[0] 56.1 ps
# before the mean at SS, and release 1.1 its north request registers
# 47.8 ps before it at FF (44.7 ps at SS). A register more than the bound
# early at either corner on the route's extraction gets a pad buffer ahead
# of its clock pin, beside it, and another while it stays that early, up to
# three, unless the pad would take it more than the bound late at the other
# corner. A register that comes late can only be reported. The pads' nets
# have no parasitics yet, and the bound of 45 ps leaves about 10 ps for
# them and for the ECO route.
proc pad_port_registers {bound} {
  set block [ord::get_db_block]
  set corners {slow fast}
  set clock_ports {ring_clk pll_ref_clk test_clk clk_north clk_east}
  set ports [lmap port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} continue
    get_full_name $port
  }]
  # The shards reach the search as well, by one of their clock pins; they
  # are judged inside the shard, and only the top's registers count here.
  set registers [lmap pin [edge_registers $ports] {
    if {[get_property [$pin instance] ref_name] eq "asfs_shard"} continue
    set pin
  }]
  set effect {slow 22.0 fast 12.5}
  set pads 0
  for {set round 0} {$round < 3} {incr round} {
    set offsets [dict create]
    foreach corner $corners {
      set centre [mean_clock_arrival clk_core $corner]
      foreach pin $registers {
        set times [midway_arrivals $pin clk_core]
        if {![dict exists $times $corner]} {
          error "eco: port register [get_full_name $pin] has no core clock arrival at the $corner corner"
        }
        dict set offsets [get_full_name $pin] $corner [expr {[dict get $times $corner] - $centre}]
      }
      set values [lmap name [dict keys $offsets] {dict get $offsets $name $corner}]
      puts [format "eco: port registers, round %d, %s corner: %d, %+.1f to %+.1f ps from the mean of all registers, %.1f ps" \
        $round $corner [llength $registers] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $centre]
    }
    set early {}
    foreach pin $registers {
      set offset [dict get $offsets [get_full_name $pin]]
      set outside 0
      set room 1
      foreach corner $corners {
        if {[dict get $offset $corner] < -$bound} { set outside 1 }
        if {[dict get $offset $corner] + [dict get $effect $corner] > $bound} { set room 0 }
      }
      if {!$outside} continue
      puts [format "eco:   %s %+.1f ps (slow) %+.1f ps (fast)%s" [get_full_name $pin] \
        [dict get $offset slow] [dict get $offset fast] [expr {$room ? "" : ", left: a pad would take it late"}]]
      if {$room} { lappend early $pin }
    }
    if {![llength $early]} break
    foreach pin $early {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      lassign [[$iterm getInst] getLocation] x y
      set name clock_port_pad_[incr pads]
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] $name]
      $pad setLocation $x [expr {$y + [[$pad getMaster] getHeight]}]
      $pad setPlacementStatus PLACED
      $iterm disconnect
      [$pad findITerm A] connect $net
      set output [odb::dbNet_create $block ${name}_y]
      $output setSigType CLOCK
      [$pad findITerm Y] connect $output
      $iterm connect $output
    }
  }
  puts "eco: $pads pads ahead of early port registers"
}

if {$step eq "route"} {
  # nets of every changed cell and at the route's last markers
  set original [read_table $cells_file]
  set reroute [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    if {![signal_cell $inst]} continue
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $original $name] && [dict get $original $name] eq $state} continue
    incr changed
    # A cell that kept its footprint and place, such as a flop behind a
    # new clock pad, needs only the nets that came to or left its pins.
    if {[dict exists $original $name] && [lrange [dict get $original $name] 0 2] eq [lrange $state 0 2]} {
      set before [lindex [dict get $original $name] 3]
      set after [lindex $state 3]
      foreach pin [concat $before $after] {
        if {($pin in $before) && ($pin in $after)} continue
        set net [$block findNet [string range $pin [expr {[string first = $pin] + 1}] end]]
        if {$net ne "NULL"} { dict set reroute [$net getName] $net }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] $net }
    }
  }
  set markers 0
  set channel [open $top_build/6_route_drc.rpt]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: marker net $name not found"
    }
    dict set reroute $name $net
    incr markers
  }
  close $channel

  # After a stop with DRT-1231 (a pin of an unchanged cell without an
  # access point) every signal net is laid again. Clock nets never are, so
  # that the tree keeps its wires.
  set mode [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "changed"}]
  if {$mode eq "signal"} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} { dict set reroute [$net getName] $net }
    }
  }
  set upper [read_table $clock_file]
  set removed 0
  dict for {name net} $reroute {
    if {[dict exists $upper $name]} {
      error "eco: clock net $name above the leaves would be routed again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: route: $changed cells changed, $markers marker nets, [dict size $reroute] nets to route ($mode), $removed wires removed"

  # fill and detailed route
  set fillers {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      if {[[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour] ne "NULL"} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
      }
    }
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
  set_routing_layers -signal M2-M7 -clock M6-M7
  detailed_route -output_drc $top_build/6_eco_drc.rpt -verbose 1
  check_antennas -report_file $top_build/6_eco_antenna.rpt

  # The router may rip up any wire near a marker. The trunks, the H-tree and
  # the region feeds (the nets of the tree that the clock stage builds by
  # name) must come out exactly as routed. The tree builder's nets below the
  # region taps may move, as two did in top-8's full reroute, and the final
  # stage measures the tree from the extraction.
  set moved {}
  dict for {name shapes} $upper {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_shapes $net] ne $shapes} {
      lappend moved $name
    }
  }
  puts "eco: route: [llength $moved] of [dict size $upper] clock nets above the leaves changed their wires: $moved"
  set built [lsearch -all -inline -regexp $moved {^clock_}]
  if {[llength $built]} {
    error "eco: the router moved the clock nets $built"
  }

  write_db $top_build/6_eco.odb
  write_def $top_build/6_final.def
  write_verilog $top_build/6_final.v
  report_design_area
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M6
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}]
  set_routing_layers -signal M2-M7 -clock M6-M7

  # state of the routed database
  if {$step eq "func"} {
    set channel [open $cells_file w]
    foreach inst [$block getInsts] {
      if {[signal_cell $inst]} { puts $channel [list [$inst getName] [cell_state $inst]] }
    }
    close $channel
    set channel [open $clock_file w]
    foreach net [upper_clock_nets] {
      puts $channel [list [$net getName] [wire_shapes $net]]
    }
    close $channel
  }

  # Extracted parasitics of the route, then the mode's constraints, as in
  # sign-off. The shift step reads the same SPEF, so the nets that the func
  # step changed keep their routed values, and its new nets have none.
  foreach corner {slow fast} {
    read_spef -corner $corner $top_build/6_route.spef
  }
  set ::env(SIGNOFF_MODE) $step
  set ::clock_tree_built 1
  read_sdc flow/top/brocket_asfs.sdc
  set_propagated_clock [all_clocks]

  report_eco $step "extracted, before"
  report_checks -path_delay min -corner fast -group_path_count 10 -format end
  report_checks -path_delay max -corner slow -group_path_count 10 -format end

  # repair
  # Slew first, because the extracted wires of a few long nets break the
  # limit that the global route met. Setup may not remove buffers, which
  # crashed the resizer on extracted parasitics in the shard's ECO.
  remove_fillers
  global_route -start_incremental
  if {$step eq "func"} {
    buffer_shard_inputs 0.85
    pad_early_leaves 75.0
    pad_port_registers 45.0
    pad_forwarded_clocks 30.0
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -verbose
  }
  repair_timing -hold -hold_margin 10 -verbose

  # Unchanged cells are locked for the legalization, so that only new and
  # resized cells move and every other route stays.
  set original [read_table $cells_file]
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    if {![signal_cell $inst]} continue
    set name [$inst getName]
    if {[dict exists $original $name] && [dict get $original $name] eq [cell_state $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  puts "eco: $step: $changed cells new, resized, moved or swapped since the route"

  global_connect
  write_db $top_build/6_eco_$step.odb
  report_eco $step "after repair, changed nets without parasitics"
  report_design_area
}
