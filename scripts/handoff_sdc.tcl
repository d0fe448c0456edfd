# Constraints of one level and mode as read on its final database at every corner, written back as plain SDC

define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# The SDC is read as sign-off reads it, with the tree built and the mode in
# a Tcl and an environment variable. With every corner loaded,
# at_mean_arrival takes the register nearest the mean at all of them, so
# one file serves the session of each corner.
set clock_tree_built 1
set SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

foreach key [lsort [array names ::clock_arrival::chosen]] {
  set comma [string first , $key]
  set clock [string range $key 0 [expr {$comma - 1}]]
  set pin [string range $key [expr {$comma + 1}] end]
  puts "REFERENCE $clock $pin"
}
foreach corner $::env(HANDOFF_CORNERS) {
  foreach clock [lsort [array names ::clock_arrival::chosen]] {
    set name [lindex [split $clock ,] 0]
    puts "MEAN $name $corner [format %.2f [mean_clock_arrival $name $corner]]"
  }
}

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
puts "written $::env(HANDOFF_OUT)"
