# Port registers and their clock arrival against the level's mean, shared by
# the clock stage and the port-clock reports.

# clock pins of the registers that the inputs reach and that drive the
# outputs, each with its side
proc port_register_pins {} {
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] [get_full_name $pin]
  }
  set ports {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set inst [get_full_name [[get_property $path endpoint] instance]]
    if {[dict exists $clock_pins $inst]} {
      dict set ports [dict get $clock_pins $inst] input
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]]} {
      dict set ports [get_full_name $pin] output
    }
  }
  return $ports
}

# {offset arrival pin side} of each port register at a corner, in ps, from
# the latencies and means of ::clock_arrival::measure, earliest first
proc port_offsets {ports latencies means corner} {
  set mean [dict get $means $corner]
  set offsets {}
  dict for {pin corners} $latencies {
    set name [get_full_name $pin]
    if {[dict exists $ports $name]} {
      set latency [expr {[dict get $corners $corner] * 1e12}]
      lappend offsets [list [expr {$latency - $mean * 1e12}] $latency $name [dict get $ports $name]]
    }
  }
  return [lsort -real -index 0 $offsets]
}
