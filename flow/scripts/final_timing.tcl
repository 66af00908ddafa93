source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source [file join [file dirname [info script]] .. .. scripts timing_common.tcl]

# Liberty by corner, the clock gates without their scan condition, so that
# the shift mode's scan_en at 1 leaves the gated registers clocked
define_corners {*}$::env(CORNERS)
set copies $::env(OBJECTS_DIR)/final_timing_liberty
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty_without_gate_condition $library $copies -corner $corner
  }
}
file delete $copies
read_db $::env(RESULTS_DIR)/6_final.odb

# The stock final report reads the SPEF once, which leaves the fast corner's
# hold a few ps off. ASAP7 has one extraction rule set, so every corner reads
# the same file. It is read again after the SDC, whose loads come later.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set report $::env(FINAL_REPORT)
set mode [lindex [split [file tail $::env(TIMING_SDC)] .] 1]
set stream [open $report w]
puts $stream "mode $mode, parasitics from [file tail $spef]\n"
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene $corner $side]]
    puts $stream [format "%-5s %-5s WNS %7.1f ps  TNS %9.1f ps" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    puts [format "final timing, %s, %s %s: WNS %.1f ps, TNS %.1f ps" \
      $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
  }
}
close $stream

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
