# Before the top's global route: clock layers, and a bound on the repair
# that follows it.
source [file join [file dirname [info script]] clock_layers.tcl]

# Hold repair at global route left one endpoint at -19.5 ps that no buffer
# reached (the partitions' outputs into the east staging of slice 3, with
# 722 ps of setup to spare), then added a buffer an iteration for 150
# iterations without any change to the total (top-grt-5, tries 17 and 18).
# Repair here stops after TOP_GRT_REPAIR_ITERATIONS iterations; the routed
# ECO repairs hold again and buffers what repair leaves.
rename ::repair_timing_helper ::repair_timing_helper_unbounded
proc ::repair_timing_helper {args} {
  ::repair_timing_helper_unbounded {*}$args -max_iterations $::env(TOP_GRT_REPAIR_ITERATIONS)
}
