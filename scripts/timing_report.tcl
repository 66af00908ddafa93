source [file join [file dirname [info script]] timing_common.tcl]

set level $::env(REPORT_LEVEL)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set session "$level $mode $corner"

proc fail {message} {
  puts "timing-report: FAIL $::session: $message"
  exit 1
}

# A figure that is not a finite number stops the session.
proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fail "cannot read $what ('$value')"
  }
  return $value
}

proc ps {seconds what} {
  return [number [sta::time_sta_ui [number $seconds $what]] $what]
}

# drivers without parasitics that still have a load, from the listing of
# report_parasitic_annotation
proc unannotated_loads {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set loaded {}
  set listed 0
  set expected -1
  foreach line [split [string trimright $text] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set expected $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      if {$count != 0} {
        fail "$count drivers are only partly annotated"
      }
    } elseif {$expected >= 0 && [regexp {^ (\S+)$} $line -> name]} {
      incr listed
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        fail "report_parasitic_annotation names $name, which is no pin"
      }
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          lappend loaded $name
          break
        }
      }
      $edges finish
    } else {
      fail "cannot read report_parasitic_annotation line '$line'"
    }
  }
  if {$expected != $listed} {
    fail "report_parasitic_annotation counts $expected drivers and lists $listed"
  }
  return [list $listed $loaded]
}

if {[catch {

  # inputs
  set netlist $::env(REPORT_NETLIST)
  set spef $::env(REPORT_SPEF)
  set sdc $::env(REPORT_SDC)
  set lefs $::env(REPORT_LEFS)
  set libraries {}
  foreach library $::env(REPORT_LIBS) {
    if {$library ni $libraries} {
      lappend libraries $library
    }
  }
  set report_path $::env(REPORT_PATH)
  file delete $report_path
  if {![llength $lefs] || ![llength $libraries]} {
    fail "no LEF or no Liberty files"
  }
  foreach path [concat $lefs $libraries $netlist $spef $sdc] {
    if {![file isfile $path] || [file size $path] == 0} {
      fail "no $path"
    }
  }

  # technology and cell abstracts
  foreach lef $lefs {
    read_lef $lef
  }

  # clock gates without the scan condition on their falling arc
  set copies $::env(REPORT_COPIES)
  set mended {}
  foreach library $libraries {
    if {[read_liberty_without_gate_condition $library $copies]} {
      lappend mended [file tail $library]
    }
  }
  file delete $copies

  # netlist
  read_verilog $netlist
  link_design $level
  if {[sta::time_sta_ui 1e-12] < 0.999 || [sta::time_sta_ui 1e-12] > 1.001} {
    fail "the Liberty time unit is not 1 ps"
  }

  # 5% on-chip variation, which the SDC may refine for single-view cells
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  # parasitics and constraints, as after the clock tree
  # The SPEF is read again after the SDC, because the port loads that the SDC
  # sets are timed wrongly until it is.
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  lassign [unannotated_loads] unannotated loaded
  if {[llength $loaded]} {
    fail "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
  }

  # figures per capture clock, from every endpoint's worst path
  set worst [dict create]
  set worst_endpoint [dict create]
  set total [dict create]
  set count [dict create]
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
      set slack [number [get_property $path slack] "a $side slack"]
      if {![dict exists $worst $side $clock] || $slack < [dict get $worst $side $clock]} {
        dict set worst $side $clock $slack
        dict set worst_endpoint $side $clock [get_full_name [get_property $path endpoint]]
        dict set total $side $clock 0.0
        dict set count $side $clock 0
      }
    }
    if {![dict exists $worst $side]} {
      fail "no constrained $side paths"
    }
    set violations [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
      set slack [number [get_property $path slack] "a $side slack"]
      if {$slack >= 0} {
        continue
      }
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
      set key [list $clock [get_full_name [get_property $path endpoint]]]
      if {![dict exists $violations $key] || $slack < [dict get $violations $key]} {
        dict set violations $key $slack
      }
    }
    dict for {key slack} $violations {
      set clock [lindex $key 0]
      dict set total $side $clock [expr {[dict get $total $side $clock] + $slack}]
      dict set count $side $clock [expr {[dict get $count $side $clock] + 1}]
    }
    dict set worst $side all [ps [sta::worst_slack_cmd $side] "the $side WNS"]
    dict set total $side all [ps [sta::total_negative_slack_cmd $side] "the $side TNS"]
    dict set count $side all [number [sta::endpoint_violation_count $side] "the $side violation count"]
    dict set worst_endpoint $side all ""
  }

  # summary
  set report [open $report_path w]
  puts $report "Timing of $level, $mode mode, $corner corner"
  puts $report ""
  puts $report "netlist  $netlist"
  puts $report "SPEF     $spef"
  puts $report "SDC      $sdc"
  puts $report "Liberty  [join $libraries "\n         "]"
  puts $report ""
  puts $report "Clocks are propagated, with 5% on-chip variation early and late."
  if {[llength $mended]} {
    puts $report "The clock gates' CLK to GCLK fall arc is read without its condition from [join $mended {, }]."
  }
  puts $report "$unannotated drivers have no parasitics, none of them with a load."
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock pin
      puts $report "Port delays of $clock refer to $pin."
    }
  }
  puts $report ""
  puts $report [format "%-6s %-10s %10s %12s %10s  %s" check clock "WNS (ps)" "TNS (ps)" endpoints "worst endpoint"]
  foreach side {max min} check {setup hold} {
    foreach clock [concat [lsort [dict keys [dict remove [dict get $worst $side] all]]] all] {
      set row [format "%-6s %-10s %10.1f %12.1f %10d  %s" $check $clock [dict get $worst $side $clock] \
        [dict get $total $side $clock] [dict get $count $side $clock] [dict get $worst_endpoint $side $clock]]
      puts $report [string trimright $row]
    }
  }
  puts $report ""
  close $report

  # worst paths
  append_worst_paths $report_path

  puts [format "timing-report: %s: setup WNS %.1f ps, TNS %.1f ps (%d), hold WNS %.1f ps, TNS %.1f ps (%d)" \
    $session [dict get $worst max all] [dict get $total max all] [dict get $count max all] \
    [dict get $worst min all] [dict get $total min all] [dict get $count min all]]

} message]} {
  fail $message
}
exit 0
