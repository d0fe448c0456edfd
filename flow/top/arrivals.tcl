# Clock arrivals of the core clock at registers, shared by the clock and ECO stages.
# They read the session's timing, so the constraints and parasitics come first.

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# midway clock arrival at a pin by corner, in ps
proc midway_arrivals {pin clocks} {
  get_property $pin arrival_max_rise
  set times [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock] && $clock in $clocks} {
        dict lappend times $corner [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }]
}

# Earliest and latest clock arrival at a pin by corner, in ps, with the
# constraints' derates of 0.95 and 1.05 taken off. The skew target counts
# the latest sink's late arrival against the earliest sink's early one, so
# the spread of a sink's own early and late paths counts as well.
proc arrival_window {pin clocks} {
  get_property $pin arrival_max_rise
  set times [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} scale {0.95 1.05} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock] && $clock in $clocks} {
        dict lappend times $corner,$side [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) / $scale}]
      }
    }
    $paths finish
  }
  set window [dict create]
  foreach corner {slow fast} {
    if {![dict exists $times $corner,min] || ![dict exists $times $corner,max]} continue
    dict set window $corner [list [sta::time_sta_ui [tcl::mathfunc::min {*}[dict get $times $corner,min]]] \
      [sta::time_sta_ui [tcl::mathfunc::max {*}[dict get $times $corner,max]]]]
  }
  return $window
}

# port registers of an edge, as the forwarded-clock check finds them
proc edge_registers {ports} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
  set queue {}
  foreach port [get_ports $ports] {
    lappend queue [list [sta::get_port_pin $port] [expr {[get_property $port direction] eq "input" ? "out" : "in"}]]
  }
  set seen [dict create]
  set found [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current direction
    if {[dict exists $seen "$direction [get_full_name $current]"]} continue
    dict set seen "$direction [get_full_name $current]" 1
    foreach vertex [$current vertices] {
      if {$direction eq "out"} {
        set edges [$vertex out_edge_iterator]
      } else {
        set edges [$vertex in_edge_iterator]
      }
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge is_disabled_constant] || [$edge role] ni {wire combinational}} continue
        set next [expr {$direction eq "out" ? [$edge to_pin] : [$edge from_pin]}]
        if {[sta::pin_case_logic_value $next] ni {X ""}} continue
        set inst [get_full_name [$next instance]]
        if {[dict exists $clock_pins $inst]} {
          dict set found $inst [dict get $clock_pins $inst]
        } else {
          lappend queue [list $next $direction]
        }
      }
      $edges finish
    }
  }
  return [dict values $found]
}

# mean midway arrival by corner
proc mean_arrivals {pins} {
  set times [dict create]
  foreach pin $pins {
    dict for {corner time} [midway_arrivals $pin clk_core] { dict lappend times $corner $time }
  }
  return [dict map {corner values} $times {mean $values}]
}

# Earliest or latest clock latency behind a shard pin, from its view, in ps
proc view_latency {file pin type} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set stop [string first "pin(" $text [expr {$start + 1}]]
  set pattern [format {%s;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $type]
  if {![regexp $pattern [string range $text $start $stop] match value]} {
    error "no $type on pin $pin in $file"
  }
  return $value
}
