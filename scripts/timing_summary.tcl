proc fail {message} {
  puts "timing-summary: FAIL, $message"
  exit 1
}

if {[llength $argv] < 2} {
  fail "usage: timing_summary.tcl OUT.txt REPORT..."
}
set output [lindex $argv 0]
set rows {}

foreach path [lrange $argv 1 end] {
  if {[catch {open $path} stream]} {
    fail "cannot read $path"
  }
  set lines [split [read $stream] \n]
  close $stream

  # title
  if {![regexp {^(Flat timing|Timing) of (\S+), (\S+) mode, (\S+) corner$} [lindex $lines 0] -> kind level mode corner]} {
    fail "$path has no title line"
  }
  if {$kind eq "Flat timing"} {
    set level "flat"
  }
  set corner [string map {slow SS typical TT fast FF} $corner]

  # summary table, up to the blank line after its heading
  set start [lsearch -regexp $lines {^check +clock +WNS \(ps\)}]
  if {$start < 0} {
    fail "$path has no summary table"
  }
  set figures [dict create]
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {$line eq ""} {
      break
    }
    if {![regexp {^(setup|hold) +(\S+) +(-?\d+\.\d) +(-?\d+\.\d) +(\d+)( +\S+)?$} $line -> check clock wns tns endpoints]} {
      fail "cannot read the line '$line' of $path"
    }
    dict set figures $clock $check [list $wns $tns $endpoints]
  }
  if {![dict exists $figures all setup] || ![dict exists $figures all hold]} {
    fail "$path has no setup or no hold total"
  }

  # worst paths
  foreach check {setup hold} {
    set heading [lsearch -exact $lines "Five worst $check paths"]
    if {$heading < 0} {
      fail "$path has no worst $check paths"
    }
    set next [lsearch -start [expr {$heading + 1}] -regexp $lines {^Five worst }]
    set section [lrange $lines $heading [expr {$next < 0 ? "end" : $next - 1}]]
    set paths [llength [lsearch -all -regexp $section {^ +-?\d+\.\d +slack \((MET|VIOLATED)\)$}]]
    if {$paths < 1 || $paths > 5} {
      fail "$path lists $paths worst $check paths"
    }
  }

  dict for {clock checks} $figures {
    set row [list $level $mode $corner $clock]
    foreach check {setup hold} {
      if {[dict exists $checks $check]} {
        lappend row {*}[dict get $checks $check]
      } else {
        lappend row - - -
      }
    }
    lappend rows $row
  }
}

set stream [open $output w]
set format "%-9s %-6s %-7s %-9s %10s %12s %8s %10s %12s %8s"
puts $stream [format $format level mode corner clock "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach row $rows {
  puts $stream [format $format {*}$row]
}
puts $stream ""
puts $stream "Slack in ps. Failing counts the endpoints with negative slack."
close $stream
puts "timing-summary: [expr {[llength $argv] - 1}] reports read, [llength $rows] rows"
