source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] clock_level.tcl]

# One corner a session, on the wire estimate that the tree was built with.
set corner $::env(CORNERS)
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# On request, a fresh global route with the global route stage's layers,
# and the figures on its parasitics.
set parasitics placement
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_routing"} {
  source [file join [file dirname [info script]] clock_layers.tcl]
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set parasitics global_routing
}

set path $::env(CLOCK_REPORT)
set report [open $path w]
set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
puts $report "clock tree at $corner on $parasitics parasitics: setup WNS $setup ps ($setup_count endpoints), hold WNS $hold ps ($hold_count endpoints)"

# the top's registers on clk, against their mean
lassign [::clock_arrival::measure clk] name latencies means
set mean [dict get $means $corner]
set arrivals {}
set first {}
dict for {pin corners} $latencies {
  set arrival [dict get $corners $corner]
  lappend arrivals $arrival
  set full_name [get_full_name $pin]
  if {[regexp {^g_slice\[(\d)\]\.u_(west|east)/} $full_name -> index side]} {
    dict lappend groups "$side $index" $arrival
    if {![dict exists $first "$side $index"] || $arrival < [lindex [dict get $first "$side $index"] 0]} {
      dict set first "$side $index" [list $arrival $full_name]
    }
    if {![info exists farthest] || abs($arrival - $mean) > abs([lindex $farthest 0] - $mean)} {
      set farthest [list $arrival $full_name]
    }
  }
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts $report [format "clk: %d registers, mean %.1f ps, from %.1f to %.1f ps, spread %.1f ps" [llength $arrivals] \
  [expr {$mean * 1e12}] [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {($latest - $earliest) * 1e12}]]

# staging groups, each as mean, earliest and latest against the level's mean
puts $report "staging group   count    mean   earliest   latest  (ps against the mean)  earliest pin"
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-14s %6d %+7.1f %+9.1f %+9.1f  %s" $key [llength $values] [expr {($group_mean - $mean) * 1e12}] \
    [expr {([tcl::mathfunc::min {*}$values] - $mean) * 1e12}] [expr {([tcl::mathfunc::max {*}$values] - $mean) * 1e12}] \
    [lindex [dict get $first $key] 1]]
}
puts $report [format "staging registers: worst %+.1f ps against the mean, at %s" \
  [expr {([lindex $farthest 0] - $mean) * 1e12}] [lindex $farthest 1]]

set pin_arrivals {}
foreach index {0 1 2 3 4 5} {
  set vertex [lindex [[get_pins u_limb$index/clk] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  lappend pin_arrivals [dict get $times clk $corner]
  puts $report [format "u_limb%d/clk at %.1f ps, %.1f ps before the mean" $index \
    [expr {[dict get $times clk $corner] * 1e12}] [expr {($mean - [dict get $times clk $corner]) * 1e12}]]
}
puts $report [format "partition pins: spread %.1f ps" \
  [expr {([tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]) * 1e12}]]

# the levelled roots against the partitions' registers
clock_tap_list
set root_arrivals [root_arrivals [clock_roots [list $corner]]]
report_roots roots $root_arrivals [partition_mean $root_arrivals] 1 $report

# clock pin slew of every register
set slew 0.0
set slew_pin ""
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set pin_slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  if {$pin_slew > $slew} {
    set slew $pin_slew
    set slew_pin [get_full_name $pin]
  }
}
puts $report [format "clock pin slew: worst %.1f ps at %s" $slew $slew_pin]
puts $report ""
close $report

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $path
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $path

set summary [open $::env(CLOCK_REPORT)]
puts [gets $summary]
puts [gets $summary]
close $summary
