# brocket_asfs constraints for the modes func and shift (ps, fF)
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "brocket_asfs.sdc: unknown mode $mode"
}

set core_period 1111
set slow_period 10000

# core clock: the PLL output in func, the test clock in shift
if {$mode eq "func"} {
  create_clock -name clk_core -period $core_period [get_pins u_pll/clk_out]
  set core_clock clk_core
  set core_source [get_pins u_pll/clk_out]
  set test_level 0
} else {
  create_clock -name clk_test -period $slow_period [get_ports test_clk]
  set core_clock clk_test
  set core_source [get_ports test_clk]
  set test_level 1
}

# The test clock mux selects by test_mode, so each mode holds test_mode and
# scan_en at its own level and only one clock reaches the core.
set_case_analysis $test_level [get_ports test_mode]
set_case_analysis $test_level [get_ports scan_en]

# With 384 or 512 aggregates a shard ties the top bit of its 10-bit local
# aggregate output low, so its timing view has no arc on that pin. We hold the
# pin at that value to keep the grant-return flops behind it out of the
# unconstrained list.
set_case_analysis 0 [get_pins {u_shard*/gnt_aggregate[9]}]

# ring and PLL reference clocks
create_clock -name clk_ring -period $slow_period [get_ports ring_clk]
create_clock -name clk_ref -period $slow_period [get_ports pll_ref_clk]

# forwarded core clock
create_generated_clock -name clk_north -source $core_source -master_clock $core_clock \
  -divide_by 1 [get_ports clk_north]
create_generated_clock -name clk_east -source $core_source -master_clock $core_clock \
  -divide_by 1 [get_ports clk_east]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port groups
set request_in [get_ports {req*_valid req*_channel[*]}]
set request_out [get_ports {req*_ready}]
set east_in [get_ports {gnt*_ready upd*_valid upd*_data[*]}]
set east_out [get_ports {gnt*_valid gnt*_data[*] upd*_ready upd_resync}]
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set resets [get_ports {core_rst_n ring_rst_n ref_rst_n}]

# Chains 0 and 1 of a shard shift on the core clock, chain 2 on the ring
# clock, and chain 24 is the top's own chain in the reference domain.
set scan_core_in {}
set scan_core_out {}
set scan_ring_in {}
set scan_ring_out {}
for {set shard 0} {$shard < 8} {incr shard} {
  foreach offset {0 1} {
    lappend scan_core_in [get_ports "scan_in[[expr {3 * $shard + $offset}]]"]
    lappend scan_core_out [get_ports "scan_out[[expr {3 * $shard + $offset}]]"]
  }
  lappend scan_ring_in [get_ports "scan_in[[expr {3 * $shard + 2}]]"]
  lappend scan_ring_out [get_ports "scan_out[[expr {3 * $shard + 2}]]"]
}
set scan_ref_in [get_ports {scan_in[24]}]
set scan_ref_out [get_ports {scan_out[24]}]

# Port budgets count from the mean clock arrival at the registers.
# Flat timing of the whole block would also count the shards' registers,
# which the top reads as timing views, so it names the reference registers
# that the top's own session chose (FLAT_REFERENCE_PINS, clock and pin).
proc port_reference {clock} {
  if {[info exists ::env(FLAT_REFERENCE_PINS)] && [dict exists $::env(FLAT_REFERENCE_PINS) $clock]} {
    # at_mean_arrival propagates the clocks once the tree is built, so the
    # named registers must do it too.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      foreach other [all_clocks] {
        if {![$other is_virtual]} {
          set_propagated_clock $other
        }
      }
    }
    set name [dict get $::env(FLAT_REFERENCE_PINS) $clock]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "brocket_asfs.sdc: reference pin $name of $clock not found"
    }
    return [list -clock $clock -reference_pin $pin]
  }
  return [at_mean_arrival $clock]
}
set core_arrival [port_reference $core_clock]
set ring_arrival [port_reference clk_ring]
set ref_arrival [port_reference clk_ref]

if {$mode eq "func"} {
  # requests, north edge
  set_input_delay {*}$core_arrival -max 500 $request_in
  set_input_delay {*}$core_arrival -min 0 $request_in
  set_output_delay {*}$core_arrival -max 500 $request_out
  set_output_delay {*}$core_arrival -min 0 $request_out

  # grants, updates and resynchronization, east edge
  set_input_delay {*}$core_arrival -max 420 $east_in
  set_input_delay {*}$core_arrival -min 0 $east_in
  set_output_delay {*}$core_arrival -max 420 $east_out
  set_output_delay {*}$core_arrival -min 0 $east_out
} else {
  # every core port shifts with the test clock
  set core_in [concat $request_in $east_in]
  set core_out [concat $request_out $east_out]
  set_input_delay {*}$core_arrival -max 4000 $core_in
  set_input_delay {*}$core_arrival -min 0 $core_in
  set_output_delay {*}$core_arrival -max 4000 $core_out
  set_output_delay {*}$core_arrival -min 0 $core_out
}

# ring, west edge
set_input_delay {*}$ring_arrival -max 4000 $ring_in
set_input_delay {*}$ring_arrival -min 0 $ring_in
set_output_delay {*}$ring_arrival -max 4000 $ring_out
set_output_delay {*}$ring_arrival -min 0 $ring_out

# scan chains, west edge
if {$mode eq "shift"} {
  set_input_delay {*}$core_arrival -max 4000 $scan_core_in
  set_input_delay {*}$core_arrival -min 0 $scan_core_in
  set_output_delay {*}$core_arrival -max 4000 $scan_core_out
  set_output_delay {*}$core_arrival -min 0 $scan_core_out
  set_input_delay {*}$ring_arrival -max 4000 $scan_ring_in
  set_input_delay {*}$ring_arrival -min 0 $scan_ring_in
  set_output_delay {*}$ring_arrival -max 4000 $scan_ring_out
  set_output_delay {*}$ring_arrival -min 0 $scan_ring_out
  set_input_delay {*}$ref_arrival -max 4000 $scan_ref_in
  set_input_delay {*}$ref_arrival -min 0 $scan_ref_in
  set_output_delay {*}$ref_arrival -max 4000 $scan_ref_out
  set_output_delay {*}$ref_arrival -min 0 $scan_ref_out
} else {
  # In func scan_en holds every scan input away from its register and the
  # tester reads the scan outputs only in shift, so the chains get one core
  # period as a plain bound in place of the shift budgets.
  set scan_in_all [concat $scan_core_in $scan_ring_in $scan_ref_in]
  set scan_out_all [concat $scan_core_out $scan_ring_out $scan_ref_out]
  set_max_delay $core_period -ignore_clock_latency -from $scan_in_all
  set_false_path -hold -from $scan_in_all
  set_max_delay $core_period -ignore_clock_latency -to $scan_out_all
  set_false_path -hold -to $scan_out_all
}

# Reset ports are asynchronous and pass through their domain's synchronizer,
# so they get one core period as a bound and no hold check.
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# PLL lock changes at any time and is synchronized into the core and ring
# domains, so it gets the same bound as a reset port.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_pll/lock]
set_false_path -hold -from [get_pins u_pll/lock]

# Ring registers reach the core domain, and the PLL controls in the
# reference domain, through four-phase handshakes with two-flop
# synchronizers and held data. Each handshake also takes the reset of its
# far side into a reset synchronizer that this reset clears asynchronously.
# One core period bounds the skew between request and data and the release
# of those synchronizers, and hold or removal has no meaning across the
# crossing.
foreach {from to} [list $core_clock clk_ring clk_ring $core_clock clk_ring clk_ref clk_ref clk_ring] {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
