# Constraints of one level, mode and corner as sign-off reads them on the final database, written back as plain SDC

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# the tree built, and the mode and corner in Tcl and environment variables
set clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(HANDOFF_MODE) SIGNOFF_CORNER $::env(HANDOFF_CORNER) \
                        SIGNOFF_ROLE $::env(HANDOFF_ROLE)] {
  set ::$name $value
  set ::env($name) $value
}
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

foreach key [lsort [array names ::clock_arrival::chosen]] {
  set comma [string first , $key]
  set clock [string range $key 0 [expr {$comma - 1}]]
  puts "REFERENCE $clock [string range $key [expr {$comma + 1}] end]"
  puts "MEAN $clock [format %.2f [mean_clock_arrival $clock]]"
}

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
puts "written $::env(HANDOFF_OUT)"
