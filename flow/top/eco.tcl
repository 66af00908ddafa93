source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted parasitics, read again after the SDC, whose loads come later
set spef $::env(ECO_SPEF)
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
}
read_parasitics

# the committed functional constraints, with scan_en freed as in the flow
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
read_parasitics

proc report_state {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco, %s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  }
  report_check_types -max_slew -max_capacitance -violators
}
report_state before

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters $inst [$inst getMaster]
  }
}

remove_fillers
global_route -start_incremental

# Repair is timed on global-route parasitics, which the incremental router
# keeps up to date for the nets that repair creates. The first round timed
# its new nets by wire-load models and came out 160 ps optimistic against
# extraction. Global route in turn read the worst setup path 65 ps better
# than extraction on the same database, so setup is repaired with a margin.
estimate_parasitics -global_routing
report_state global_route

# Slew and load first with a margin, then setup, then hold in the kit's hold
# cells.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Hold in the shift mode last, since its scan_en reaches the reg_clk flops
# that the functional constraints leave untimed from it. The shift SDC is read
# over the functional one, whose exceptions stay, and the figures below are
# the shift mode's.
read_sdc $::env(TOP_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Only new and resized cells are legalized.
set locked {}
dict for {inst master} $masters {
  if {[$inst getMaster] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_state "repaired, shift mode"

# Every signal wire is routed again from the guides, since the partition's
# ECO met DRT-1231 when only the changed nets were.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

set violations [llength [lsearch -all [split [read [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]] \n] "violation type*"]]
if {$violations} {
  error "eco: the router left $violations violations"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill runs on a copy read back from DEF, as in the partition's ECO.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
write_def $::env(RESULTS_DIR)/5_4_eco_route.def
