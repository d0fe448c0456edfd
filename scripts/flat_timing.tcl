# Flat timing of brocket_asfs at one corner in one mode, every shard instance read from its own netlist and SPEF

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
report_parasitic_annotation -report_unannotated

# With the trees built, the SDC propagates the clocks itself and counts the
# port budgets from the mean register arrival.
set clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc flow/top/brocket_asfs.sdc
if {$::env(FLAT_PROPAGATED)} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
      error "flat_timing.tcl: clock [get_name $clock] is not propagated"
    }
  }
}

puts "FLAT setup"
report_worst_slack -max -digits 1
puts "FLAT hold"
report_worst_slack -min -digits 1
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
