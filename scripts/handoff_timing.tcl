# Timing of one level from the hand-off files alone, one corner, one mode

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

puts "HANDOFF setup"
report_worst_slack -max -digits 3
puts "HANDOFF hold"
report_worst_slack -min -digits 3
report_checks -path_delay max -format end -group_path_count 5 -digits 2
report_checks -path_delay min -format end -group_path_count 5 -digits 2
report_checks -path_delay max -fields {slew capacitance input_pin} -digits 2
report_checks -path_delay min -fields {slew capacitance input_pin} -digits 2
