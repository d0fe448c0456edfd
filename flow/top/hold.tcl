# brocket_asfs hold repair in the shift mode, after the func session of a stage
source flow/top/corners.tcl
set stage $::env(HOLD_STAGE)
set database [dict get {cts 5_cts.odb route 6_global_route.odb} $stage]
read_db $top_build/$database
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The shift constraints are read once, on the placement estimate and ahead
# of the global route, so that the router keeps the clock nets on their
# layers. The port budgets count from the register nearest the mean arrival
# of that estimate, and follow its arrival on the route.
set ::env(SIGNOFF_MODE) shift
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/top/brocket_asfs.sdc
set_propagated_clock [all_clocks]
source flow/top/repair_margins.tcl
if {$stage eq "route"} {
  # The func session's routes are taken from the database's guides as they
  # stand, so that the tree's upper nets keep their wires.
  global_route -start_incremental
  global_route -end_incremental
  set parasitics -global_routing
} else {
  set parasitics -placement
}
estimate_parasitics $parasitics
report_worst_slack -min

# The func session repairs hold with scan_en held at 0, where the scan
# inputs carry no hold check, so the ring-domain scan inputs and the chains
# of the top are repaired here.
# At the route stage the repair routes the nets it changes itself, and the
# stage's incremental route, opened after it, takes those that the
# legalization moves (route.tcl).
repair_timing -hold -hold_margin 10 -allow_setup_violations
if {$stage eq "route"} {
  global_route -start_incremental
}
detailed_placement
if {$stage eq "route"} {
  global_route -end_incremental -congestion_report_file $top_build/6_route_congestion_shift.rpt
}
check_placement -verbose
global_connect
write_db $top_build/$database

estimate_parasitics $parasitics
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast -fields {cap slew fanout} -digits 1
report_design_area
