# asfs_shard constraints for the modes func and shift, in ps and fF.
# The mode comes from SIGNOFF_MODE, or from SHARD_MODE in the flow. The flow
# mode "place" has the func clocks and leaves scan_en free, so that the
# implementation also repairs the shift paths.

if {[info exists ::SIGNOFF_MODE]} {
  set shard_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set shard_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SHARD_MODE)]} {
  set shard_mode $::env(SHARD_MODE)
} else {
  set shard_mode func
}
if {$shard_mode ni {func shift place}} {
  error "asfs_shard.sdc: unknown mode $shard_mode"
}

# clocks
if {$shard_mode eq "shift"} {
  set core_clock clk_test
  create_clock -name clk_test -period 10000 [get_ports clk]
} else {
  set core_clock clk_core
  create_clock -name clk_core -period 1111 [get_ports clk]
}
create_clock -name clk_ring -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, which we read at both corners, so they
# carry the wider derate.
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# test pins
# Functional mode holds scan shift off and the test bypasses inactive.
if {$shard_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Scan shift holds every scan flop on its SI input and the test bypasses on.
if {$shard_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}
# The flow holds the reset bypasses off as in func. With test_mode free, each
# reset tree would be timed from its pin within one core period, while in
# shift these paths run at 100 MHz with a 4 ns budget.
if {$shard_mode eq "place"} {
  set_case_analysis 0 [get_ports test_mode]
}

# boundary electrical
# The timing views are written without the driving cell, because
# write_timing_model would count it into every arc of the shard.
if {![info exists ::env(SHARD_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
#
# Every shard port is registered on both sides, so a budget is the part of one
# period (1111 ps, 1076 ps after the setup uncertainty) that the top level
# spends between its own flop and the shard pin. The shard keeps the rest for
# its pin-to-flop or flop-to-pin path, which needs about 120 ps at SS with a
# port buffer and 50 um of wire. The top's share covers its flop, the wire in
# the floorplan's worst case at 40 ps per 100 um of repeated M6/M7 wire, and
# 50 ps of skew between the two levels.
#
#   interface         top end                      worst wire  top needs  budget  shard keeps
#   req_*             dispatch flop, north strip   170 um       180 ps    400 ps     676 ps
#   time_now, upd_*   fan-out flops, east strip    550 um       350 ps    850 ps     226 ps
#   rst_n             reset pipe, west strip       510 um       315 ps    600 ps     476 ps
#   ring_rst_n        ring reset pipe, west strip  510 um       315 ps    600 ps     476 ps
#   gnt_*             return flop, east strip      470 um       270 ps    600 ps     476 ps
#   cfg_hold          hold copy, middle of north   350 um       220 ps    500 ps     576 ps
#   init_done         top control, west strip      450 um       260 ps    600 ps     476 ps
#
# The top needs clock-to-output (60 ps) for inputs and setup (30 ps) for
# outputs. The update and time-base inputs go straight into flops at the
# pins, because their fan-out flops drive all eight shards across the whole
# central channel, so the top takes 850 ps of them. The shard's 226 ps
# include hold buffers for port flops clocked late in the tree. Ring ports
# run at 100 MHz and take 4 ns, as at the top's west edge,
# and so does every port but the resets in scan shift. Test and scan ports on the core clock
# take 600 ps in the other modes, because the top threads the chains through
# its own flops in the west strip.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival $core_clock]
set ring_edge [at_mean_arrival clk_ring]

# The reset pins keep their budget in scan shift, because they cross into
# the other clock's reset synchronizers there too, under the one-period bound.
set reset_budget 600
if {$shard_mode eq "shift"} {
  set req_budget 4000
  set update_budget 4000
  set grant_budget 4000
  set cfg_budget 4000
  set done_budget 4000
  set test_budget 4000
} else {
  set req_budget 400
  set update_budget 850
  set grant_budget 600
  set cfg_budget 500
  set done_budget 600
  set test_budget 600
}
set ring_budget 4000

# request and reset, core clock
set_input_delay {*}$core_edge -max $req_budget [get_ports {req_valid req_stream* req_channel*}]
set_input_delay {*}$core_edge -min 0 [get_ports {req_valid req_stream* req_channel*}]
set_input_delay {*}$core_edge -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]

# updates and time base, core clock
set_input_delay {*}$core_edge -max $update_budget [get_ports {upd_* time_now*}]
set_input_delay {*}$core_edge -min 0 [get_ports {upd_* time_now*}]

# grants and status, core clock
set_output_delay {*}$core_edge -max $grant_budget [get_ports gnt_*]
set_output_delay {*}$core_edge -min 0 [get_ports gnt_*]
set_output_delay {*}$core_edge -max $cfg_budget [get_ports cfg_hold]
set_output_delay {*}$core_edge -min 0 [get_ports cfg_hold]
set_output_delay {*}$core_edge -max $done_budget [get_ports init_done]
set_output_delay {*}$core_edge -min 0 [get_ports init_done]

# register ring, ring clock
# ring_rst_n also enters core-domain synchronizers under the one-period
# crossing bound below, so it keeps the core ports' reset budget.
set_input_delay {*}$ring_edge -max $ring_budget [get_ports {ring_node* ring_in_valid ring_in_data* ring_out_ready}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_node* ring_in_valid ring_in_data* ring_out_ready}]
set_input_delay {*}$ring_edge -max $reset_budget [get_ports ring_rst_n]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_rst_n]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data*}]

# test and scan
# Chains 0 and 1 shift on clk and chain 2 on ring_clk. scan_en and test_mode
# are constant in func and shift. In the flow they count from the core clock
# alone, so that their trees are sized for it.
set_input_delay {*}$core_edge -max $test_budget [get_ports {scan_en test_mode scan_in[0] scan_in[1]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode scan_in[0] scan_in[1]}]
set_input_delay {*}$ring_edge -max $ring_budget [get_ports {scan_in[2]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$core_edge -max $test_budget [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports {scan_out[2]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[2]}]

# clock domain crossings
# Ring to core: the handshake request, the ring reset and the held request
# word. The request enters a two-flop synchronizer, the ring reset clears
# the reset synchronizers of the handshake and of the shard registers
# asynchronously, and the word is captured only after the synchronized
# request, at least one core period after it was launched. One core period
# bounds every such path and the release of those synchronizers, so the word
# is stable before it is used. A hold or removal check between unrelated
# clocks has no meaning.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks $core_clock]

# Core to ring: the acknowledge, the core reset into the handshake's reset
# synchronizer and the returned word, by the same handshake in the other
# direction, so the same bound applies.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks clk_ring]

# In scan shift the bypass of u_core_reset joins the rst_n pin to the ring
# side's reset synchronizer, under the one-period bound from the pin. The
# flow holds test_mode at 0, so it keeps that branch short from the
# synchronizer's output instead: the pin's 600 ps budget and its input
# buffers leave it about 200 ps. At the end of the core reset tree it took
# 750 ps and missed the bound in shift by 428 ps.
if {$shard_mode eq "place"} {
  set_max_delay 200 -ignore_clock_latency -from [get_cells u_core_reset.stage2*] \
    -to [get_pins u_access_handshake.u_dst_reset_sync.stage*/RESETN]
}
