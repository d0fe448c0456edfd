# Useful skew at the capture flops of failing setup paths
#
# A flop whose D input misses setup and whose own output paths have room is
# clocked later through a delay buffer of its own beside it. Only the arrival
# window that the tree already has is used: no flop is moved past the latest
# sink of its clock, so insertion and spread stay as built. The output paths
# of a delayed flop lose what its input paths gain, so each flop is delayed
# at most its output slack less a margin. Hold into the delayed flops is
# repaired by the stage afterwards.

set skew_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set skew_levels {16 25}
set skew_threshold -2.0

proc skew_pin_slack {inst direction} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == $direction"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# midway clock arrival of one pin at the slow corner
proc skew_arrival {pin} {
  dict for {key times} [clock_arrivals [list $pin]] {
    if {[lindex $key 1] eq "slow"} {
      return [lindex $times 0]
    }
  }
  error "skew: no slow-corner clock arrival at [get_full_name $pin]"
}

# The candidates are taken on the parasitics loaded. With estimate set, the
# delays are compared on placement estimates, which also give the new nets a
# wire; without it, on the parasitics loaded, where the changed nets carry
# none. Returns the number of flops given a later clock.
proc useful_skew {report_file {estimate 1}} {
  global skew_buffers skew_levels skew_threshold
  set block [ord::get_db_block]
  set report [open $report_file w]

  # latest sink of each clock at the slow corner
  set clock_pins [sta::all_registers -clock_pins]
  set latest {}
  dict for {key times} [clock_arrivals $clock_pins] {
    lassign $key clock corner
    if {$corner eq "slow"} {
      dict set latest $clock [tcl::mathfunc::max {*}$times]
    }
  }

  # Port registers keep their clock, because the port budgets and the
  # sign-off's port skew count from their arrival. They are found a few
  # cells deep from each port. The test pins, which case analysis holds in
  # func, do not make a register a port register.
  set boundary {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}
        || [string match scan_* [$bterm getName]] || [$bterm getName] eq "test_mode"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list $net]
    set seen [list $net]
    for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
      set next {}
      foreach net $pending {
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {[[$inst getMaster] isSequential]} {
            dict set boundary [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            set wanted [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$wanted && $other_net ne "NULL" && $other_net ni $seen} {
              lappend seen $other_net
              lappend next $other_net
            }
          }
        }
      }
      set pending $next
    }
  }
  puts $report "[dict size $boundary] port registers left as they are"

  # candidates by leaf net and level
  set groups {}
  foreach pin $clock_pins {
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock] || [dict exists $boundary [$db_inst getName]]} {
      continue
    }
    set input_slack [skew_pin_slack $inst input]
    if {$input_slack >= $skew_threshold} {
      continue
    }
    set output_slack [skew_pin_slack $inst output]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set arrival [skew_arrival $pin]
    set need [expr {min($skew_threshold - $input_slack + 7.0, $output_slack - 10.0, [dict get $latest $clock] - $arrival)}]
    set level 0
    foreach step $skew_levels {
      if {$step <= $need} {
        set level $step
      }
    }
    puts $report [format "%s input %.1f output %.1f arrival %.1f room %.1f level %d" [$db_inst getName] \
      $input_slack $output_slack $arrival [expr {[dict get $latest $clock] - $arrival}] $level]
    if {$level == 0} {
      continue
    }
    set clock_iterm [$db_inst findITerm [get_property $pin lib_pin_name]]
    dict lappend groups [list [[$clock_iterm getNet] getName] $level] [list $clock_iterm $pin $need]
  }

  # one delay buffer for each group
  # The masters' delays are measured once, on the first group, and every
  # group then takes the master nearest its level.
  if {$estimate} {
    estimate_parasitics -placement
  }
  set befores {}
  dict for {key members} $groups {
    dict set befores $key [skew_arrival [lindex $members 0 1]]
  }
  set count 0
  set index 0
  set delays {}
  set created {}
  dict for {key members} $groups {
    lassign $key net_name level
    set iterms [lmap member $members {lindex $member 0}]
    set first_pin [lindex $members 0 1]
    set net [$block findNet $net_name]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set before [dict get $befores $key]

    # names left by an earlier stage's skew buffers are skipped
    while {[$block findInst clkbuf_skew_$index] ne "NULL" || [$block findNet clknet_skew_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $skew_buffers 0]] clkbuf_skew_$index]
    set output [odb::dbNet_create $block clknet_skew_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED

    if {[dict size $delays] == 0} {
      foreach master $skew_buffers {
        replace_cell clkbuf_skew_$index $master
        if {$estimate} {
          estimate_parasitics -placement
        }
        dict set delays $master [expr {[skew_arrival $first_pin] - $before}]
      }
      puts $report "delays of the skew masters on the first group: $delays"
    }
    set limit [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
    set best [lindex $skew_buffers 0]
    dict for {master delay} $delays {
      if {$delay <= $limit && $delay > [dict get $delays $best]} {
        set best $master
      }
    }
    replace_cell clkbuf_skew_$index $best
    lappend created [list $index $best $net_name $iterms $level $first_pin $before $limit]
    incr count [llength $iterms]
    incr index
  }

  # A group whose buffer came later than its flops allow goes back on its
  # leaf net.
  if {$estimate} {
    estimate_parasitics -placement
  }
  set delays {}
  foreach entry $created {
    lassign $entry index master net_name iterms level first_pin before limit
    dict set delays $index [expr {[skew_arrival $first_pin] - $before}]
  }
  foreach entry $created {
    lassign $entry index master net_name iterms level first_pin before limit
    set delay [dict get $delays $index]
    set kept [expr {$delay <= $limit + 2.0}]
    puts $report [format "clkbuf_skew_%d %s on %s, %d flops, %.1f ps later (level %d, at most %.1f), %s" \
      $index $master $net_name [llength $iterms] $delay $level $limit [expr {$kept ? "kept" : "removed"}]]
    if {$kept} {
      continue
    }
    set buffer [$block findInst clkbuf_skew_$index]
    set output [$block findNet clknet_skew_$index]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [$block findNet $net_name]
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr count [expr {-[llength $iterms]}]
  }
  close $report
  return $count
}
