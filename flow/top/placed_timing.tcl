source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set out [open $report w]

# cells whose full name matches a regular expression
set all_cells [get_cells -hierarchical *]
proc cells {pattern} {
  global all_cells
  set found {}
  foreach cell $all_cells {
    if {[regexp $pattern [string map {\\ {}} [get_full_name $cell]]]} {
      lappend found $cell
    }
  }
  return $found
}

# worst path of a group at the slow corner, as one line
proc worst {label args} {
  global out
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts $out [format "%-34s no path" $label]
    return
  }
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  puts $out [format "%-34s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set worst_slack [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 1]
set total_slack [sta::format_time [sta::total_negative_slack_cmd max] 1]
set failing [sta::endpoint_violation_count max]
puts $out "placed timing at SS: WNS $worst_slack ps, TNS $total_slack ps, $failing failing endpoints\n"

# west pins to the staging flops and clock gates of each partition
foreach slice {0 1 2 3 4 5} {
  set stage [cells "^g_slice\\\[$slice\\\]\\.u_west/"]
  worst "west_valid/first -> stage $slice" -from [get_ports {west_valid west_first}] -to $stage
  worst "west_data -> stage $slice" -from [get_ports west_data*] -to $stage
}
worst "west_valid/first -> sequencer" -from [get_ports {west_valid west_first}] -to [cells {^u_sequencer/}]

# partition boundary
worst "stage -> partition inputs" -to [get_pins {u_limb*/in_*}]
worst "partition outputs -> stage" -from [get_pins {u_limb*/out_*}]
worst "stage -> east pins" -to [get_ports east_*]

# k^-1, BIST and reset pipelines, and the fail bits on their way back
set feeds [cells {^g_slice\[\d\]\.u_feed/}]
worst "north -> feed" -to $feeds
worst "feed -> partition" -to [get_pins {u_limb*/galois_kinv* u_limb*/bist_* u_limb*/rst_n}]
set returns [cells {^g_slice\[\d\]\.u_return/}]
worst "fail bits: catch -> return" -from $feeds -to $returns
worst "fail bits: return -> return" -from $returns -to $returns
worst "fail bits: return -> north" -from $returns -to [cells {^u_mbist/}]
worst "feed -> west control" -from $feeds -to [cells {^g_slice\[\d\]\.u_west/u_control/}]

# north strip
set north [cells {^(u_galois|u_sequencer|u_reg_file|u_mbist|u_reg_port)/}]
worst "north internal" -from $north -to $north
worst "register port inputs" -from [get_ports reg_*]
worst "register port outputs" -to [get_ports reg_*]
worst "resets" -from [get_ports {rst_n reg_rst_n}]
worst "scan pins" -through [get_ports scan_*]
puts $out ""
close $out

# full paths: the worst, and the longest runs from the west pins and to the
# farthest partition
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -scenes slow -from [get_ports {west_valid west_first}] \
  -to [cells {^g_slice\[[05]\]\.u_west/}] -group_path_count 2 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -scenes slow -to [get_pins u_limb5/galois_kinv*] \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "placed timing at SS: WNS $worst_slack ps, TNS $total_slack ps, $failing failing endpoints"
puts "paths in $report"
