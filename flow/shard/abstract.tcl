# Shard views for the top: the LEF abstract, or the Liberty timing model of
# one corner. Each corner is written in a session of its own, because with
# several corners loaded the fast model takes the slow clock-to-output.
source flow/shard/load.tcl

set view_dir $shard_dir/views
file mkdir $view_dir
set corner $::env(SHARD_VIEW_CORNER)

if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}

if {$corner eq "lef"} {
  read_db $shard_dir/$::env(SHARD_VIEW_DB).odb
  write_abstract_lef -bloat_occupied_layers $view_dir/asfs_shard.lef
  exit
}

set libs [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib $::env($libs) {
  read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $shard_dir/$::env(SHARD_VIEW_DB).odb

# Parasitics go ahead of the SDC, which measures the clock arrivals that the
# port budgets count from once the tree is built. A routed database is
# extracted.
regexp {^(\d+)_} $::env(SHARD_VIEW_DB) -> stage
if {$stage >= 6} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/views_$corner.spef
  read_spef $::env(RESULTS_DIR)/views_$corner.spef
} else {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {$stage >= 5} {
  set ::clock_tree_built 1
}

set ::env(SHARD_MODE) func
set ::env(SHARD_VIEWS) 1
read_sdc $flow_dir/asfs_shard.sdc
if {$stage >= 5} {
  set_propagated_clock [all_clocks]
}

# input edges
# Every arc of the model is scalar and taken at the edge set here, so that
# edge is also the bound the top is held to, and view_checks.py writes it into
# the view as each pin's max_transition. Data pins take 80 ps. At the slow
# corner a BUFx6f driving 130 um of M6 (23 fF) gives about 61 ps from the
# library table and a BUFx4 about 91 ps, so a repeated route meets the bound
# with BUFx6f or larger, and the top's repair, with its 20% slew margin, aims
# at 64 ps. Clock pins take the 20 ps that the top's tree delivers (17 to
# 23 ps in top-6) and are bounded at 30 ps.
set data_slew 80
set clock_slew 20
set clock_limit 30
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set limits {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} {
    set_input_transition $clock_slew $port
    dict set limits [get_full_name $port] $clock_limit
  } else {
    set_input_transition $data_slew $port
    dict set limits [get_full_name $port] $data_slew
  }
}

# The fast view is the one that the top's hold checks read, and there the
# fastest edge is the worst one: a 5 ps edge at a data pin gives the least
# delay to the first register and so the latest hold requirement. At 80 ps,
# as in the other views, the ring reset's hold arc came out 13 ps short of
# flat timing. Setup at the fast corner reads the same arcs, with hundreds of
# picoseconds to spare, and the limit stays at 80 ps.
set hold_view [expr {$corner eq "fast"}]
if {$hold_view} {
  set hold_slew 5
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      set_input_transition $hold_slew $port
    }
  }
}

# A file of "port rise fall" lines takes the edges of a given top instead,
# for correlation against flat timing of that top.
if {[info exists ::env(SHARD_VIEW_SLEWS)] && $::env(SHARD_VIEW_SLEWS) ne ""} {
  set slews [open $::env(SHARD_VIEW_SLEWS)]
  while {[gets $slews line] >= 0} {
    lassign $line name rise fall
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "abstract.tcl: $name in $::env(SHARD_VIEW_SLEWS) is no port"
    }
    set_input_transition -rise $rise $port
    set_input_transition -fall $fall $port
    dict set limits $name [expr {max($rise, $fall)}]
  }
  close $slews
}

set model $::env(RESULTS_DIR)/views_$corner.lib
write_timing_model -library_name asfs_shard_$corner $model

# derated arcs
# write_timing_model sets the SDC's derates aside, with its port delays and
# loads, so the model's checks and clock-to-output arcs lack the 5% derates.
# Each arc is measured again as the model writer takes it, once with the
# derates and once without, and view_checks.py matches the plain values to
# the model's before it writes the derated ones over them. The port budgets
# stay as they are, because an input delay with a reference pin can't be
# unset. A check arc is taken from the port's own arrival instead, with no
# uncertainty and no pessimism removal, as the model writer has them.
set related {}
set model_file [open $model]
while {[gets $model_file line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {related_pin : "([^"]+)"} $line -> clock_port]} {
    dict set related $pin $clock_port 1
  }
}
close $model_file

set_load 0 [all_outputs]
set_clock_uncertainty 0 [all_clocks]
set sta_crpr_enabled 0

proc port_arrival {path port} {
  set first [lindex [get_property $path points] 0]
  if {[get_full_name [get_property $first pin]] ne $port} {
    error "abstract.tcl: a path from $port starts at [get_full_name [get_property $first pin]]"
  }
  return [get_property $first arrival]
}

proc measure_arcs {label out} {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      if {![dict exists $::related $name $clock_port]} continue
      foreach edge {rise fall} {
        if {[get_property $port direction] eq "input"} {
          # A path is freed by the next search, so each one is read at once.
          set path [lindex [find_timing_paths -path_delay max -${edge}_from $port -to $clock] 0]
          if {$path ne ""} {
            if {[get_name [get_property $path startpoint_clock]] ne $clock_name} {
              error "abstract.tcl: $name is not launched by $clock_name"
            }
            set arc [expr {$period - [get_property $path slack] - [port_arrival $path $name]}]
            puts $out [format "setup %s %s %s %s %.5f" $name $clock_port $edge $label $arc]
          }
          set path [lindex [find_timing_paths -path_delay min -${edge}_from $port -to $clock] 0]
          if {$path ne ""} {
            set arc [expr {[port_arrival $path $name] - [get_property $path slack]}]
            puts $out [format "hold %s %s %s %s %.5f" $name $clock_port $edge $label $arc]
          }
        } else {
          set path [lindex [find_timing_paths -path_delay max -from $clock -${edge}_to $port] 0]
          if {$path ne ""} {
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            puts $out [format "output %s %s %s %s %.5f" $name $clock_port $edge $label $arrival]
          }
          # The model holds the latest clock-to-output only, which the top
          # would also take for hold, 29 ps late on a grant bit at the fast
          # corner. The hold view gets the earliest path instead.
          if {$::hold_view && $label eq "derated"} {
            set path [lindex [find_timing_paths -path_delay min -from $clock -${edge}_to $port] 0]
            if {$path ne ""} {
              set arrival [get_property [lindex [get_property $path points] end] arrival]
              puts $out [format "output %s %s %s early %.5f" $name $clock_port $edge $arrival]
            }
          }
        }
      }
    }
  }
}

set arcs [open $::env(RESULTS_DIR)/views_$corner.arcs w]
dict for {name limit} $limits {
  puts $arcs [format "limit %s %.1f" $name $limit]
}
measure_arcs derated $arcs
unset_timing_derate
measure_arcs plain $arcs
close $arcs
