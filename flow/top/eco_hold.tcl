source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_HOLD_INPUT)

source [file join [file dirname [info script]] .. scripts eco_common.tcl]

# The last hold step, on the extraction of the database that goes to the
# GDS. The final ECO mends hold to the margin, but the slew step after it
# can move clock roots (in run clean-3 its clock repeater left
# clock_west_control_5 25 ps early at FF after levelling), and the trade
# stage only takes hold cells out where hold allows. On that database two
# scan links ended under the margin at FF: 2.2 ps into
# g_slice[3].u_west/u_control/first (SI), launched from slice 5's west
# control, and 4.9 ps into g_slice[5].u_feed/bist_fail_out[15] (SI). Each
# cell that drives a path under the margin goes one threshold slower where
# the setup slack at its output is 10 ps over the threshold step's margin,
# which keeps every outline and pin, so nothing is routed again. With the
# two launching flops swapped from L to R by hand on that extraction, the
# worst hold at FF read 9.7 ps.
proc slower_threshold {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base vt]} {
    return {}
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {L R SL L} $vt]]
  return [expr {$master eq "NULL" ? {} : $master}]
}

proc hold_under_margin {margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach point [get_property $path points] {
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin eq "NULL" || $db_pin eq "" || [[$db_pin getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$db_pin getInst]
      dict set cells [$inst getName] [list $inst $db_pin]
    }
  }
  return $cells
}

read_mode $::env(TOP_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_mode $::env(TOP_SDC_FILE)
report_state eco_hold routed

set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin [expr {$::env(FINAL_ECO_VT_MARGIN) + 10}]
set slowed 0
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  dict for {name entry} [hold_under_margin $hold_margin] {
    lassign $entry inst db_pin
    set net [$db_pin getNet]
    if {[string match ICG* [[$inst getMaster] getName]] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set master [slower_threshold [[$inst getMaster] getName]]
    set out "$name/[[$db_pin getMTerm] getName]"
    if {$master eq {} || [get_property [sta::find_pin $out] slack_max] < $setup_margin} {
      continue
    }
    puts "eco_hold: $name from [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
    incr count
  }
  if {!$count} {
    break
  }
  incr slowed $count
  puts "eco_hold: round $round, $count cells swapped to a slower threshold"
}
report_state eco_hold "slowed for hold"
set left [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max $hold_margin]]
puts "eco_hold: $slowed cells swapped to a slower threshold, $left endpoints still under the $hold_margin ps hold margin"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_HOLD_OUTPUT)
