# Setup on the final ECO's routed result, traded from hold cells. After the
# final ECO's route and its threshold swaps, setup on top-eco-8 was still
# -4.3 ps at SS with no cell left to swap, on paths that carry hold cells
# (HB1 to HB4, which the kit has in one threshold only). Here, on that
# database's own extraction, each endpoint under ROUTED_TRADE_MARGIN has the
# hold cells of its worst setup path stepped down a size at a time, largest
# first, while every endpoint that the cell feeds keeps HOLD_SLACK_MARGIN
# both on the top's own timing and in flat timing over both levels at FF.
# Flat hold is read from flat timing of this same database
# (ECO_FLAT_HOLD), corrected by the change in each endpoint's hold on the
# top's own timing during this step; an endpoint that the list omits had
# FINAL_ECO_FLAT_SLACK or more, taken as that. A cell that feeds a
# partition pin is left. A smaller hold cell keeps its origin and has a
# smaller outline, so only the nets of the stepped cells, and those beside
# them, are routed again. With no endpoint under the margin the database is
# left as it is.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_TRADE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. scripts eco_common.tcl]

proc report_state {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco_trade, %s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  }
}

# the functional constraints on the routed extraction; the scan enable is
# freed as in the flow, so that shift paths through SI are timed for hold
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
# Every net is timed on the extraction, and a net that the trade changes on
# its global route, which the incremental router keeps up to date: the
# estimator is set to global routing before the extraction is read, as in
# the final ECO (estimating a net without that crashed, signal 11 in
# computeAverageCutResistance).
set block [ord::get_db_block]
remove_fillers
snapshot
read_constraints
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints
report_state routed

proc hold_by_endpoint {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
      -slack_max 200] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}
set hold_at_start [hold_by_endpoint]

# flat hold of the top's own endpoints, from the list
proc flat_hold_at_top {} {
  set list [open $::env(ECO_FLAT_HOLD)]
  set lines [split [string trimright [read $list]] \n]
  close $list
  if {[lindex $lines end] ne "end"} {
    error "eco_trade: the flat hold list $::env(ECO_FLAT_HOLD) is cut short"
  }
  set found {}
  foreach line [lrange $lines 1 end-1] {
    set fields [split $line \t]
    if {[llength $fields] ni {2 3}} {
      error "eco_trade: cannot read the flat hold line '$line'"
    }
    lassign $fields name slack
    if {![string is double -strict $slack]} {
      error "eco_trade: cannot read the flat hold line '$line'"
    }
    if {![regexp {^u_limb[0-9]+/} $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

proc hold_fits {inst flat} {
  set margin $::env(HOLD_SLACK_MARGIN)
  foreach path [find_timing_paths -through [sta::find_pin "[$inst getName]/Y"] -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 200] {
    set name [get_full_name [get_property $path endpoint]]
    if {[regexp {^u_limb[0-9]+/} $name]} {
      return 0
    }
    set now [get_property $path slack]
    if {$now < $margin} {
      return 0
    }
    set then 200
    if {[dict exists $::hold_at_start $name]} {
      set then [dict get $::hold_at_start $name]
    }
    set flat_then $::env(FINAL_ECO_FLAT_SLACK)
    if {[dict exists $flat $name]} {
      set flat_then [dict get $flat $name]
    }
    if {$flat_then + $now - $then < $margin} {
      return 0
    }
  }
  return 1
}

proc trade_hold_for_setup {margin} {
  set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set flat [flat_hold_at_top]
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set stepped 0
  set short {}
  foreach name $endpoints {
    set pin [sta::find_pin $name]
    set tried {}
    while {[get_property $pin slack_max] < $margin} {
      set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 \
        -endpoint_path_count 1] 0]
      set cells {}
      foreach point [get_property $path points] {
        set db_pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$db_pin in {NULL {}} || [[$db_pin getMTerm] getIoType] ne "OUTPUT"} {
          continue
        }
        set inst [$db_pin getInst]
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$index > 0 && [lsearch -exact $tried $inst] < 0} {
          lappend cells [list $index $inst]
        }
      }
      if {![llength $cells]} {
        break
      }
      set inst [lindex [lsort -integer -decreasing -index 0 $cells] 0 1]
      set old [$inst getMaster]
      set index [lsearch -exact $sizes [$old getName]]
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index - 1}]]]
      estimate_nets [nets_of [list $inst]]
      if {![hold_fits $inst $flat]} {
        $inst swapMaster $old
        estimate_nets [nets_of [list $inst]]
        lappend tried $inst
        continue
      }
      incr stepped
      puts [format "eco_trade: %s %s to %s for %s" [$inst getName] [$old getName] \
        [[$inst getMaster] getName] $name]
    }
    set setup [get_property $pin slack_max]
    if {$setup < $margin} {
      lappend short [format "%s (%.1f ps)" $name $setup]
    }
  }
  puts "eco_trade: [llength $endpoints] endpoints under $margin ps of setup, $stepped hold cells stepped down, [llength $short] endpoints still under"
  foreach entry [lrange $short 0 19] {
    puts "eco_trade: still under $entry"
  }
  return $stepped
}

set margin $::env(ROUTED_TRADE_MARGIN)
set under [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin]]
if {!$under} {
  puts "eco_trade: no endpoint under $margin ps of setup, the database is left as it is"
  exit
}

placer_grid
set stepped [trade_hold_for_setup $margin]
report_state traded
if {!$stepped} {
  puts "eco_trade: no hold cell could be stepped down, the database is left as it is"
  exit
}
legalize_new
check_placement -verbose

lassign [reroute_set] changed beside reroute
puts "eco_trade: [llength $changed] new, moved or resized cells, [dict size $beside] cells beside them, [dict size $reroute] nets to route again"
route_again $reroute $::env(REPORTS_DIR)/5_6_eco_trade_drc.rpt eco_trade
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TRADE_INPUT)
write_def $::env(RESULTS_DIR)/[file rootname $::env(ECO_TRADE_INPUT)].def
