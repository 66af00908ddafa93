# Levelling of the routed top's clock on its extraction, for the ECO, with
# the procedures of clock_level.tcl. Chains only grow, so the target at a
# corner is the mean of the partitions' registers, or the latest root where
# that comes later. Returns the targets, the steps and the names of the nets
# whose driver changed.
proc level_on_extraction {} {
  set roots [clock_roots {slow fast}]
  set arrivals [root_arrivals $roots]
  set targets [partition_mean $arrivals]
  dict for {net_name times} $arrivals {
    dict for {corner time} $times {
      dict set targets $corner [expr {max([dict get $targets $corner], $time)}]
    }
  }
  report_roots extracted $arrivals $targets 1
  lassign [level_roots $roots $targets 1 {}] added steps changed
  puts "clock_level: $added delay buffers added"
  return [list $targets $steps $changed]
}
