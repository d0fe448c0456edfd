# Figures of the shard and top databases for scripts/targets.py, one 'figure' line each

proc figure {args} {
  puts "figure\t[join $args \t]"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc logic_cell {master} {
  return [expr {![$master isBlock] && ![string match {TAPCELL*} [$master getName]]
                && ![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]}]
}

proc threshold_counts {block level} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} {
      continue
    }
    incr cells
    if {[string match {*_ASAP7_75t_SL} [$master getName]]} {
      incr slvt
    }
  }
  figure cells $level $cells $slvt
}

proc clock_buffers {block level} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match {clkbuf_*} [$inst getName]] || [string match {clkload*} [$inst getName]]} {
      incr count
    }
  }
  figure clock_buffers $level $count
  return $count
}

proc open_block {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [[$database getChip] getBlock]
}

# shard utilization at the floorplan, cells, taps and macros over the core
set block [open_block $::env(TARGETS_SHARD_FLOORPLAN)]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  }
}
set core [$block getCoreArea]
figure utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}] $macros

# shard cells and clock tree
set block [open_block $::env(TARGETS_SHARD_DB)]
threshold_counts $block shard
clock_buffers $block shard

# top, from here on in the timer as well
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(TARGETS_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(TARGETS_TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
threshold_counts $block top
set top_tree [clock_buffers $block top]

# outline and channels
set die [$block getDieArea]
figure outline [um [$die dx]] [um [$die dy]]
set shards {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "asfs_shard"} {
    set box [$inst getBBox]
    lappend shards [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
  }
}
figure shards [llength $shards]

# Two shards face each other across a channel when their spans overlap in
# the other axis and no shard lies between them.
foreach first $shards {
  lassign $first x0 y0 x1 y1 name
  foreach second $shards {
    lassign $second u0 v0 u1 v1 other
    if {$u0 >= $x1 && $v0 < $y1 && $v1 > $y0} {
      set gap [expr {$u0 - $x1}]
      set axis x
    } elseif {$v0 >= $y1 && $u0 < $x1 && $u1 > $x0} {
      set gap [expr {$v0 - $y1}]
      set axis y
    } else {
      continue
    }
    set nearest 1
    foreach third $shards {
      lassign $third t0 w0 t1 w1
      if {($axis eq "x" && $t0 >= $x1 && $t1 <= $u0 && $w0 < $y1 && $w1 > $y0)
          || ($axis eq "y" && $w0 >= $y1 && $w1 <= $v0 && $t0 < $x1 && $t1 > $x0)} {
        set nearest 0
      }
    }
    if {$nearest} {
      figure channel $name $other $gap
    }
  }
}

# VDDA connections
set vdda [$block findNet VDDA]
if {$vdda eq "NULL"} {
  figure vdda none
} else {
  figure vdda [$vdda getSigType] [llength [$vdda getBTerms]] [llength [$vdda getSWires]] \
    [expr {$vdda ne [$block findNet VDD] && $vdda ne [$block findNet VSS]}]
  foreach iterm [$vdda getITerms] {
    figure vdda_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
}

# PLL control pins against the PLL's own checks, func mode
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The extraction is written once and read back for each corner, as in the
  # flow's own stages, so that the fast corner carries it as well.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef $::env(TARGETS_OUT)/top.spef
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  figure parasitics extracted
} else {
  estimate_parasitics -placement
  figure parasitics estimated
}
set clock_tree_built [expr {$top_tree > 0}]
set ::env(SIGNOFF_MODE) func
read_sdc flow/top/brocket_asfs.sdc
foreach corner $corners {
  foreach pin [get_pins {u_pll/div[*] u_pll/bw[*] u_pll/enable u_pll/reset}] {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -to $pin -path_delay $delay -corner $corner]
      if {[llength $ends] == 0} {
        figure pll_pin $corner [get_full_name $pin] $check none
        continue
      }
      set path_end [lindex $ends 0]
      set clock [get_name [$path_end target_clk]]
      set slack [sta::time_sta_ui [$path_end slack]]
      set margin [sta::time_sta_ui [$path_end margin]]
      figure pll_pin $corner [get_full_name $pin] $check $clock $slack $margin
    }
  }
}

# Lock reaches registers through enabled timing arcs. Case analysis of the
# func mode holds test_mode low, so the reset synchronizer's bypass mux is
# not taken.
proc sequential_endpoints {pin registers} {
  set found {}
  set queue [list $pin]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [get_full_name $current]]} {
      continue
    }
    dict set seen [get_full_name $current] 1
    foreach vertex [$current vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge is_disabled_constant] || [$edge role] ni {wire combinational}} {
          continue
        }
        set next [$edge to_pin]
        if {[sta::pin_case_logic_value $next] ni {X ""}} {
          continue
        }
        set inst [get_full_name [$next instance]]
        if {[dict exists $registers $inst]} {
          lappend found [list $inst [get_name [$next port]]]
        } else {
          lappend queue $next
        }
      }
      $edges finish
    }
  }
  return [lsort -unique $found]
}

set registers [dict create]
foreach clock {clk_core clk_ring clk_ref} {
  foreach inst [all_registers -clock $clock -cells] {
    dict set registers [get_full_name $inst] $clock
  }
}
foreach item [sequential_endpoints [get_pins u_pll/lock] $registers] {
  lassign $item inst pin
  figure lock $inst $pin [dict get $registers $inst]

  # registers that the reached register feeds, through buffers and gates
  foreach output [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    foreach follower [sequential_endpoints $output $registers] {
      lassign $follower next next_pin
      figure lock_follower $inst $next $next_pin [dict get $registers $next]
    }
  }
}
figure lock_done
