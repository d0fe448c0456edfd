# Core clock insertion from the PLL pin and skew over both levels, flat, at one corner
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_SHARD_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design brocket_asfs

read_spef $::env(FLAT_TOP_SPEF)
foreach {instance spef} $::env(FLAT_SPEF_MAP) {
  read_spef -path $instance $spef
}

set clock_tree_built 1
read_sdc flow/top/brocket_asfs.sdc
puts "insertion, derated"
report_clock_latency -clock clk_core -include_internal_latency -digits 1

# Skew counts each sink midway between its early and late arrival, as the
# port budgets do. With derates of 0.95 and 1.05 that is the arrival
# without derates, so they are taken off for the second report.
unset_timing_derate
puts "skew, midway arrivals"
report_clock_latency -clock clk_core -include_internal_latency -digits 1
