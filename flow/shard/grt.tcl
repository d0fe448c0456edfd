# asfs_shard global route, repair on route parasitics, antennas

source flow/shard/load.tcl
source flow/shard/measure.tcl
source flow/shard/skew.tcl
set ::clock_tree_built 1
shard_load $shard_dir/5_cts.odb
set_propagated_clock [all_clocks]
set reports $shard_dir/reports

# layers
# M6 and up are the top's. The clock nets stay on M4 and M5, where their RC
# was estimated. With the deficit round robin state at 67% utilization, a
# derate of 25% left 190 edges over capacity (GRT-0116), so 20% is kept back.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.20

# Without -allow_congestion an overflow stops the stage here, ahead of the
# detailed route.
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
slack_report $reports/grt_before_repair.txt "global route estimate, before repair"
puts [exec cat $reports/grt_before_repair.txt]

# electrical repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

# timing repair
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 50 -verbose

# useful skew
# Shard-8's worst paths after this repair ended at the deficit write flops
# beside the west column, whose clock came 21 ps before the launch clock.
# Capture flops that still fail and have room on their output paths are
# clocked later, inside the tree's arrival window, and the repair runs again.
# The skew buffers are judged on the global-route parasitics. Placement
# estimates switched in here left the resizer's parasitics in a state that
# stopped the next repair_timing with EST-0104.
global_route -start_incremental
set skewed [useful_skew $reports/grt_skew.txt 0]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "grt: $skewed flops clocked later"
slack_report $reports/grt_after_skew.txt "global route estimate, after useful skew"
puts [exec cat $reports/grt_after_skew.txt]
repair_timing -setup -setup_margin 0 -repair_tns 50 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
check_placement -verbose

# antennas
set antenna_nets [check_antennas -report_file $reports/grt_antenna.txt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 3
  check_antennas -report_file $reports/grt_antenna_repaired.txt
}

# reports
estimate_parasitics -global_routing
clock_report $reports/grt_tree.txt
slack_report $reports/grt.txt "global route estimate"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/grt_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $reports/grt_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
puts [exec cat $reports/grt_tree.txt $reports/grt.txt]

shard_save 5_grt
