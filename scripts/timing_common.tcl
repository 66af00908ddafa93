# The kit's clock gates put the condition ENA or SE on their falling arc
# from CLK to GCLK. Where a mode holds scan_en at 1, the condition disables
# the gate's default arc, no rising edge passes and every gated register
# goes unclocked. Such a Liberty is read from a copy without the condition,
# as sign-off does. Returns 1 when the library needed the copy.
proc read_liberty_without_gate_condition {library copies args} {
  if {[file extension $library] ne ".lib"} {
    read_liberty {*}$args $library
    return 0
  }
  set stream [open $library]
  set text [read $stream]
  close $stream
  set conditions [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$conditions} {
    read_liberty {*}$args $library
    return 0
  }
  file mkdir $copies
  set copy [file join $copies [file tail $library]]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty {*}$args $copy
  file delete $copy
  return 1
}

# the five worst setup and hold paths, appended to a report
proc append_worst_paths {report_path} {
  set options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
  sta::parse_report_path_options append_worst_paths options full 0
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set report [open $report_path a]
    puts $report "Five worst $check paths\n"
    close $report
    sta::redirect_file_append_begin $report_path
    foreach path [lrange $paths 0 4] {
      sta::report_path_end $path
    }
    sta::redirect_file_end
  }
}
