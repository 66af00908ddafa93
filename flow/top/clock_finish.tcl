set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[namespace which ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}

source [file join [file dirname [info script]] clock_level.tcl]
clock_tap_list

# Some leaf nets reach registers far from their buffer, where the builder
# grouped feed-pipeline flops of two partitions or legalization moved the
# buffer, and their clock-pin slews reached 145 ps at typical. Each distant
# group of registers on such a net gets a buffer of its own at its centre.
proc db_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set leaf_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 1 && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    dict set leaf_nets [get_full_name $net] $driver
  }
}
set reach $::env(TOP_LEAF_REACH)
set split 0
dict for {net_name driver} $leaf_nets {
  set origin [db_location $driver]
  set remaining {}
  foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    set location [db_location $load]
    lappend remaining [list $load $location [distance $location $origin]]
  }
  set remaining [lsort -real -decreasing -index 2 $remaining]
  while {[llength $remaining] && [lindex $remaining 0 2] > $reach} {
    set seed [lindex $remaining 0 1]
    set group {}
    set rest {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $remaining {
      if {[distance [lindex $entry 1] $seed] <= 0.5 * $reach} {
        lappend group [lindex $entry 0]
        set sum_x [expr {$sum_x + [lindex $entry 1 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1 1]}]
      } else {
        lappend rest $entry
      }
    }
    set count [llength $group]
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $group \
      -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      -buffer_name clock_leaf -net_name clock_leaf_net
    incr split
    set remaining $rest
  }
}
puts "clock_finish: $split register groups beyond $reach um from their leaf buffer given a buffer"
estimate_parasitics -placement

# Every tap and every partition's clock pin, with the partition's
# insertion delay, is levelled to the mean arrival of the partitions'
# registers at SS and at FF. A root that comes later than that stays late
# and is named.
#
# The arrivals are judged on global-route parasitics. On the placement
# estimate, with every clock wire at the M6 and M7 figures, the leaf trees
# and the lines across the channels read fast: the east staging flops came
# 63 to 125 ps later at FF once routed, and the partitions' outputs into them
# missed hold by up to 52 ps at global route (top-grt-5, tries 16 and 17).
# So the tree is routed globally here once, each root's lead of the global
# route over the estimate is noted at each corner, and the chains are then
# built on the estimate with those leads added. A chain's buffers sit at its
# driver, where the two models agree.
set corners {slow fast}
set roots [clock_roots $corners]
set estimated [root_arrivals $roots]

# the global route stage's own settings: the floorplan's, and the clock layers
source [file join [file dirname [info script]] clock_layers.tcl]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set routed [root_arrivals $roots]
set targets [partition_mean $routed]
report_roots "before levelling, global route" $routed $targets
set leads [dict map {net_name times} $routed {
  dict map {corner time} $times {expr {$time - [dict get $estimated $net_name $corner]}}
}]
set levelled_roots [add_offsets $roots $leads]
estimate_parasitics -placement

global_route -start_incremental
lassign [level_roots $levelled_roots $targets 3 {apply {nets {estimate_parasitics -placement}}}] chained
detailed_placement
global_route -end_incremental

# the result on both models
estimate_parasitics -placement
report_roots "levelled, estimate and leads" [root_arrivals $levelled_roots] $targets
estimate_parasitics -global_routing
report_roots "levelled, global route" [root_arrivals $roots] $targets 1
puts [format "clock_finish: %d delay buffers" $chained]

# Port budgets count from the built tree's mean arrival, so the SDC is read
# again now. The scan stage freed scan_en, and the same release follows.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Timing repair at both corners. The west data pins have a minimum input
# delay of 0, so their hold buffers alone run to about 3,000, past the
# default allowance.
estimate_parasitics -placement
repair_timing_helper -setup -max_buffer_percent $::env(TOP_REPAIR_BUFFER_PERCENT)

# The platform bars every *xp* cell, the kit's hold buffers (HBnxp67) among
# them. Hold repair may take the RVT ones: at the fast corner and a light
# load HB4xp67 gives about 40 ps against 17 ps for a BUFx2, so the west pins
# need fewer cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing_helper -hold -max_buffer_percent $::env(TOP_REPAIR_BUFFER_PERCENT)

# The west pins' hold cells, once legalized, cost up to 34 ps of setup at
# the slow corner. Sizing up alone wins it back without undoing any hold
# repair.
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup -sequence "sizeup,swap"
detailed_placement
check_placement -verbose
global_connect

# The levelling is read again on a fresh global route after the repair. Its
# hold buffers, thousands on the west data pins, change the congestion that
# the clock nets are routed through, and the global route stage routes
# again.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set routed [root_arrivals $roots]
report_roots "repaired, global route" $routed [partition_mean $routed] 1
estimate_parasitics -placement
report_roots "repaired, estimate and leads" [root_arrivals $levelled_roots] $targets
report_worst_slack -max
report_worst_slack -min
report_tns
