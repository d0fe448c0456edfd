# brocket_asfs neighbours on the forwarded clocks (ps), from the block's port budgets and the offsets of release 1.1

# A neighbour reads this file in its own session. Its ports carry the names
# of the block ports they connect to, and its clock input the name of the
# forwarded clock, so the ports of the other edge are reported as not found
# and left out.
#
# The block counts its budgets from the mean clock arrival at its port
# registers (E). The forwarded clock leaves the block at F = E + offset, and
# we constrain the neighbour from F. Each offset is applied only where it
# takes time from the neighbour, because it moves with the block's route:
#
#   clock      slow (setup)  fast (hold)
#   clk_north  -1.5 ps       -11.9 ps
#   clk_east   +22.5 ps      +6.6 ps
#
# The block has already spent its own uncertainty on its side, so the
# delays below are written for the same uncertainty at the neighbour and
# must change with it.

# forwarded core clocks
create_clock -name clk_north -period 1111 [get_ports clk_north]
create_clock -name clk_east -period 1111 [get_ports clk_east]
set_clock_uncertainty -setup 35 [get_clocks {clk_north clk_east}]
set_clock_uncertainty -hold 8 [get_clocks {clk_north clk_east}]

# request source, north edge, 500 ps outside the block
# The early north clock gives the requests no credit at SS, and at FF they
# may change only 11.9 ps after the forwarded edge (8 - 11.9 = -3.9 ps).
set_output_delay -clock clk_north -max 576 [get_ports {req*_valid req*_channel*}]
set_output_delay -clock clk_north -min -3.9 [get_ports {req*_valid req*_channel*}]

# 1,111 - 35 - 500 + 1.5 = 577.5 ps, the early clock at SS
set_input_delay -clock clk_north -max 577.5 [get_ports {req*_ready}]
set_input_delay -clock clk_north -min 8 [get_ports {req*_ready}]

# buffer manager, east edge, 420 ps outside the block
# 1,111 - 35 - (420 - 22.5) = 678.5 ps, the late clock at SS
set_output_delay -clock clk_east -max 678.5 [get_ports {gnt*_ready upd*_valid upd*_data*}]
set_output_delay -clock clk_east -min 8 [get_ports {gnt*_ready upd*_valid upd*_data*}]

# 8 - 6.6 = 1.4 ps, the late clock at FF
set_input_delay -clock clk_east -max 656 [get_ports {gnt*_valid gnt*_data* upd*_ready upd_resync}]
set_input_delay -clock clk_east -min 1.4 [get_ports {gnt*_valid gnt*_data* upd*_ready upd_resync}]
