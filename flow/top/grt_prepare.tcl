# Before the top's global route: clock layers, and a bound on the repair
# that follows it.
source [file join [file dirname [info script]] clock_layers.tcl]

# Hold repair at global route left one endpoint at -19.5 ps that no buffer
# reached (the partitions' outputs into the east staging of slice 3, with
# 722 ps of setup to spare), then added a buffer an iteration without any
# change to the total (top-grt-5, tries 17 and 18), and -max_iterations does
# not bound it. Here setup is repaired in full, and hold until its buffers
# reach TOP_GRT_HOLD_BUFFER_PERCENT of the instances; the routed ECO repairs
# hold again and buffers what repair leaves.
rename ::repair_timing_helper ::repair_timing_helper_unbounded
proc ::repair_timing_helper {args} {
  ::repair_timing_helper_unbounded {*}$args -setup
  ::bounded_hold_repair {::repair_timing_helper_unbounded {*}$args -hold -max_buffer_percent $::env(TOP_GRT_HOLD_BUFFER_PERCENT)}
}

# Reaching the buffer bound is an error of the resizer (RSZ-0060); here it
# ends the repair and nothing else. Any other error stands.
proc ::bounded_hold_repair {command} {
  if {[catch {uplevel 1 $command} message options]} {
    if {![string match *RSZ-0060* $message]} {
      return -options $options $message
    }
    puts "hold repair reached its buffer bound: $message"
  }
}
