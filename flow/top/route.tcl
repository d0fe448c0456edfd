# brocket_asfs global route and timing repair on its parasitics
source flow/top/corners.tcl
read_db $top_build/5_cts.odb
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}]
set_wire_rc -clock -layer M6

# The constraints are read once, on the placement estimate and ahead of the
# global route, which needs the clocks. The port budgets count from the
# register nearest the mean arrival of that estimate, and follow its
# arrival on the route.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/top/brocket_asfs.sdc
set_propagated_clock [all_clocks]
source flow/top/repair_margins.tcl

# M1 carries the cell pins and rails, and the detailed router reaches it from
# M2. Clock nets that drive no register stay on M6 and M7. Nothing is routed
# above M7.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The tree builder gives its root nets double spacing. Held to M6 and M7,
# those nets kept the global router iterating for over twenty minutes without
# converging, so no clock net keeps a rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# global route
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $top_build/6_route_congestion.rpt

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# Earliest and latest clock latency inside the shard, from its slow view
proc view_latency {type} {
  set channel [open $::shard_abstract/asfs_shard_slow.lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set stop [string first "pin(" $text [expr {$start + 1}]]
  set pattern [format {%s;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $type]
  if {![regexp $pattern [string range $text $start $stop] match value]} {
    error "route: no $type on the clock pin of the shard's slow view"
  }
  return $value
}
set shard_early [view_latency min_clock_tree_path]
set shard_late [view_latency max_clock_tree_path]

proc report_core_tree {label} {
  set flops {}
  foreach pin [all_registers -clock_pins -clock clk_core] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "asfs_shard"} {
      lappend flops [get_property $pin arrival_max_rise]
    }
  }
  set shards [lmap pin [get_pins u_shard*/clk] {get_property $pin arrival_max_rise}]
  set registers [concat [lmap value $shards {expr {$value + $::shard_early}}] \
    [lmap value $shards {expr {$value + $::shard_late}}]]
  set all [concat $flops $registers]
  puts [format "route: %s: shard clock pins %.1f to %.1f ps, shard registers %.1f to %.1f ps, top flops %.1f to %.1f ps (mean %.1f), skew over both levels %.1f ps" \
    $label [tcl::mathfunc::min {*}$shards] [tcl::mathfunc::max {*}$shards] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [mean $flops] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# timing on the global route
estimate_parasitics -global_routing
report_core_tree "global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the global route's parasitics, with the scan enable and the tied
# shard outputs freed as in the earlier stages. Each round routes only the
# nets that the repair changed. A whole new route in each round, as long as
# the trunk carried a rule (incremental routing then stopped with GRT-0228),
# moved the tree's upper nets and spread the shard clock pins from 35 to
# 50 ps. Slew and capacitance get a 20% margin, since the extracted top-6 had
# 27 signal pins up to 115 ps over the 320 ps limit that its global route
# met.
# On global-route parasitics each repair command routes the nets it changes
# itself, in an incremental route of its own, so the repairs run outside
# the stage's own incremental route, which takes only the nets that the
# legalization moves. Opened around the repairs, it was opened twice, and
# the second round of trial top-w1t stopped in it with an edge usage of
# 65535 (GRT-0229), a count taken below zero.
set constant_pins [get_pins {u_shard*/gnt_aggregate[9]}]
for {set round 1} {$round <= 2} {incr round} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis $constant_pins
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $constant_pins
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 10 -allow_setup_violations
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $top_build/6_route_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_core_tree "global route after repair round $round"
  report_worst_slack -max
  report_worst_slack -min
}

# ASAP7's technology LEF has no antenna rules, so the repair finds nothing
# and the check after detailed routing stays as a record.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
write_db $top_build/6_global_route.odb

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {cap slew fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators

# The run stops here if setup misses by more than a tenth of the period.
set setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "route: worst setup slack at global route %.1f ps" $setup_ps]
if {$setup_ps < -111.1} {
  file delete $top_build/6_global_route.odb
  error [format "route: setup misses by %.1f ps at global route; not routed further" [expr {-$setup_ps}]]
}
