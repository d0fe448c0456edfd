# asfs_shard detailed route, with the fill placed ahead of it

source flow/shard/load.tcl
set ::clock_tree_built 1
shard_load $shard_dir/5_grt.odb
set reports $shard_dir/reports
if {![grt::have_routes]} {
  error "route: $shard_dir/5_grt.odb holds no global route"
}

# fill
# Filler and decap cells go in before the detailed route, because decaps
# added after it can break the spacing to wires already routed.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# detailed route
# This OpenROAD takes the router's layers from set_routing_layers only.
set_routing_layers -signal M2-M5 -clock M4-M5
set route_args [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# antennas
# A repair moves wires, so each round routes again.
set antenna_nets [check_antennas -report_file $reports/route_antenna.txt]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
  set antenna_nets [check_antennas -report_file $reports/route_antenna.txt]
}

shard_save 6_route

# extracted parasitics for the ECO
# They are written after the database, because extract_parasitics drops
# the router's patches from the session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $shard_dir/6_route.spef
