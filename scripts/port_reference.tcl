# Reference registers of the top's port budgets, from the top with its shard views, one corner, one mode

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design brocket_asfs
read_spef $::env(FLAT_TOP_SPEF)

set clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc flow/top/brocket_asfs.sdc

foreach key [lsort [array names ::clock_arrival::chosen]] {
  set comma [string first , $key]
  puts "REFERENCE [string range $key 0 [expr {$comma - 1}]] [string range $key [expr {$comma + 1}] end]"
}
