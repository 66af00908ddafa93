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
# extraction. Global route in turn read the worst setup path better than
# extraction on the same database, by 65 ps on top-eco-1 and by 114 ps on the
# rebuilt top, where the far feeds' first stage runs about 450 um through
# five repeaters (top-route-2), so setup is repaired with a margin.
estimate_parasitics -global_routing
report_state global_route

# Hold repair stops once its buffers reach TOP_ECO_HOLD_BUFFER_PERCENT of the
# instances: at global route it went on adding a buffer an iteration with no
# change (top-grt-5, try 18), and -max_iterations does not bound it. Reaching
# the bound is an error of the resizer (RSZ-0060) that ends the repair and
# nothing else; any other error stands.
proc bounded_hold_repair {command} {
  if {[catch {uplevel 1 $command} message options]} {
    if {![string match *RSZ-0060* $message]} {
      return -options $options $message
    }
    puts "eco: hold repair reached its buffer bound: $message"
  }
}

# Slew and load first with a margin, then setup, then hold in the kit's hold
# cells.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
bounded_hold_repair {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(TOP_ECO_HOLD_BUFFER_PERCENT) -verbose}

# New and resized cells are legalized first with the rest held. On the
# rebuilt top that left 224 of the 647 hold cells overlapping held cells and
# 21 off the rows, with no failure reported (top-route-2), so the placement
# is then checked and, where it fails, legalized again with every cell free.
# Every signal net is routed again below, so small moves of old cells cost
# nothing more.
proc legalize_new {} {
  set locked {}
  dict for {inst master} $::masters {
    if {[$inst getMaster] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement} message]} {
    puts "eco: $message, legalized again with every cell free"
    detailed_placement
  }
}

# Repair left an endpoint of the partitions' outputs into the east staging
# at -19.5 ps and then circled at global route, though one hold cell before
# the flop gave it +14.8 ps (top-grt-5, try 18). Each endpoint that repair
# leaves within the margin gets a hold cell before it, for up to three
# rounds. The placer's grid must exist before insert_buffer legalizes a cell,
# or it stops in pointOffMacro.
proc mend_hold {label} {
  legalize_new
  for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    set skipped 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(HOLD_SLACK_MARGIN)] {
      set pin [get_property $path endpoint]
      if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        continue
      }
      # a hold cell costs up to about 100 ps at SS
      if {[get_property $pin slack_max] < 150} {
        incr skipped
        continue
      }
      dict set pins [get_full_name $pin] $pin
    }
    puts "eco, $label: [dict size $pins] endpoints within the hold margin after repair, round $round, $skipped left for want of setup slack"
    if {![dict size $pins]} {
      return
    }
    dict for {name pin} $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name hold_mend -net_name hold_mend_net
    }
    estimate_parasitics -global_routing
  }
}
mend_hold functional

# Hold in the shift mode last, since its scan_en reaches the reg_clk flops
# that the functional constraints leave untimed from it. The shift SDC is read
# over the functional one, whose exceptions stay, and the figures below are
# the shift mode's.
read_sdc $::env(TOP_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
bounded_hold_repair {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(TOP_ECO_HOLD_BUFFER_PERCENT) -verbose}
mend_hold shift
legalize_new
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
