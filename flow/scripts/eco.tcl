source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_common.tcl]

# Extracted parasitics, as the final report reads them: one rule set, read
# into both corners, and again after the SDC, whose loads come later.
set spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# constraints as the tree step left them, with scan_en freed
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco, %s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  }
}
report_slack before

set block [ord::get_db_block]
remove_fillers
snapshot
global_route -start_incremental

# hold
# The margin covers the new routes and the 4 to 6 ps by which hold inside a
# block reads worse in flat timing than alone.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin 20 -verbose

# Only new and resized cells are legalized, and without the site of padding
# that the top's ECOs give them (legalize_new): the partition's routes
# needed none, and its signed-off database (limb-eco-2) was legalized so.
# With the padding, the same 145 hold buffers were placed and routed
# differently.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters $name] \
      && [[$inst getMaster] getName] eq [dict get $::masters $name]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal wire is routed again from the guides. Routing only the nets
# that changed stopped with DRT-1231 on untouched pins beside the new cells,
# twice, even with the nets on those cells routed again too.
set reroute [signal_nets]
puts "eco: [dict size $reroute] nets to route again"
route_again $reroute $::env(REPORTS_DIR)/5_4_eco_drc.rpt eco
# After remove_fillers and the new cells, this session's instance name table
# left filler_placement in an endless lookup, even after the database was
# written and read again. Fill runs on a copy read back from DEF.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
write_def $::env(RESULTS_DIR)/5_4_eco_route.def
