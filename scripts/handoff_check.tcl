source [file join [file dirname [info script]] handoff_slack.tcl]
suppress_msg 1212
suppress_msg 1140

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corners {slow fast typical}
set limit_ps 1.0

proc fail {message} {
  puts "handoff-check: FAIL $::level $::mode: $message"
  exit 1
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "no $path"
  }
}

# Every file that the SDC opens or sources must lie in the hand-off folder.
# A read outside it is refused before it happens, so nothing from the
# sign-off installation is ever loaded here.
set outside_reads {}
proc refuse_outside {command_line operation} {
  set command [lindex $command_line 0]
  switch -- $command {
    open {
      set path [lindex $command_line 1]
    }
    source {
      set path [lindex $command_line end]
    }
    default {
      lappend ::outside_reads "$command [lrange $command_line 1 end]"
      error "the SDC runs $command"
    }
  }
  set path [file normalize $path]
  if {[string first "$::root/" $path] != 0} {
    lappend ::outside_reads $path
    error "the SDC reads $path"
  }
}

if {[catch {

  # inputs
  set root [file normalize $::env(HANDOFF_ROOT)]
  set netlist $::env(HANDOFF_NETLIST)
  set spef $::env(HANDOFF_SPEF)
  set sdc $::env(HANDOFF_SDC)
  set reference_path $::env(HANDOFF_REFERENCE)
  set report_path $::env(HANDOFF_REPORT)
  file delete $report_path
  foreach path [list $netlist $spef $sdc $reference_path] {
    require_file $path
  }

  # libraries and netlist
  define_corners {*}$corners
  foreach corner $corners {
    set libraries $::env(HANDOFF_[string toupper $corner]_LIBS)
    if {![llength $libraries]} {
      fail "no Liberty files for the $corner corner"
    }
    foreach library $libraries {
      require_file $library
      read_liberty -corner $corner $library
    }
  }
  read_verilog $netlist
  link_design $level

  # hand-off SDC, watched
  foreach command {open source load exec} {
    trace add execution $command enter refuse_outside
  }
  sta::redirect_string_begin
  set code [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  foreach command {open source load exec} {
    trace remove execution $command enter refuse_outside
  }
  puts -nonewline $text
  if {[llength $outside_reads]} {
    fail "[file tail $sdc] reads outside $root: [join $outside_reads {, }]"
  }
  if {$code} {
    fail "[file tail $sdc] stops: $message"
  }
  set sdc_warnings [regexp -all -line {^Warning} $text]
  if {$sdc_warnings} {
    fail "[file tail $sdc] gives $sdc_warnings warnings"
  }
  if {[namespace exists ::clock_arrival] || [llength [info commands at_mean_arrival]]} {
    fail "the clock-arrival procedures are loaded in this session"
  }

  # parasitics after the loads
  sta::redirect_string_begin
  set code [catch {read_spef $spef} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    fail "[file tail $spef] stops: $message"
  }
  set spef_warnings [regexp -all -line {^Warning} $text]
  if {$spef_warnings} {
    fail "[file tail $spef] gives $spef_warnings warnings"
  }

  # slacks against the project's SDC on the final database
  set slacks [endpoint_slacks $corners]
  set reference [read_slacks $reference_path]
  set misses {}
  set rows {}
  foreach corner $corners {
    foreach side {max min} check {setup hold} {
      set worst [worst_of $slacks $corner $side]
      set expected [worst_of $reference $corner $side]
      if {$worst eq "" || $expected eq ""} {
        lappend misses "no $check paths at $corner"
        continue
      }
      set endpoints 0
      set largest 0.0
      set largest_at ""
      set unmatched 0
      dict for {key slack} $slacks {
        if {[lrange $key 0 1] ne [list $corner $side]} {
          continue
        }
        incr endpoints
        if {![dict exists $reference $key]} {
          incr unmatched
          continue
        }
        set difference [expr {abs($slack - [dict get $reference $key])}]
        if {$difference > $largest} {
          set largest $difference
          set largest_at [lindex $key 2]
        }
      }
      dict for {key slack} $reference {
        if {[lrange $key 0 1] eq [list $corner $side] && ![dict exists $slacks $key]} {
          incr unmatched
        }
      }
      set worst_difference [expr {abs($worst - $expected)}]
      lappend rows [list $check $corner $worst $expected $worst_difference $endpoints $unmatched $largest $largest_at]
      if {$worst_difference > $limit_ps} {
        lappend misses [format "%s WNS at %s %.3f ps against %.3f ps" $check $corner $worst $expected]
      }
      if {$unmatched} {
        lappend misses "$unmatched $check endpoints at $corner timed in only one session"
      }
      if {$largest > $limit_ps} {
        lappend misses [format "%s slack at %s differs by %.3f ps at %s" $check $corner $largest $largest_at]
      }
    }
  }

  # report
  set report [open $report_path w]
  puts $report "Hand-off SDC of $level, $mode mode, against the project's SDC on the final database"
  puts $report ""
  puts $report "netlist    $netlist"
  puts $report "SPEF       $spef"
  puts $report "SDC        $sdc"
  puts $report "reference  $reference_path"
  foreach corner $corners {
    puts $report [format "%-10s %s" $corner [join $::env(HANDOFF_[string toupper $corner]_LIBS) "\n           "]]
  }
  puts $report ""
  puts $report [format "%-6s %-8s %12s %12s %10s %10s %10s %12s  %s" check corner "WNS (ps)" "project" "difference" endpoints unmatched "largest" "at"]
  foreach row $rows {
    puts $report [format "%-6s %-8s %12.3f %12.3f %10.3f %10d %10d %12.3f  %s" {*}$row]
  }
  puts $report ""
  close $report

  # summary
  set figures {}
  set largest 0.0
  set endpoints 0
  foreach row $rows {
    lassign $row check corner worst expected difference count unmatched endpoint_difference
    lappend figures [format "%s %s %.1f" $check $corner $worst]
    set largest [expr {max($largest, $difference, $endpoint_difference)}]
    incr endpoints $count
  }
  set summary [format "%s ps; %d endpoint slacks, largest difference from the project's SDC %.3f ps" \
    [join $figures {, }] $endpoints $largest]
  if {[llength $misses]} {
    fail "$summary; missed: [join $misses {; }]"
  }
  puts "handoff-check: PASS $level $mode: $summary"

} message]} {
  fail $message
}
exit 0
