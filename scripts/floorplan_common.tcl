set failures 0

proc check {item body} {
  global failures
  if {[catch {uplevel 1 $body} result]} {
    set passed 0
    set detail "cannot read: $result"
  } else {
    lassign $result passed detail
  }
  puts [format "%s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

proc finish {script} {
  global failures
  if {$failures} {
    puts "$script: $failures items failed"
    exit 1
  }
  puts "$script: all items passed"
}

# the die edge that a pin shape lies on
proc die_edge {die box} {
  return [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
}

# pairs of instances whose outlines overlap
proc overlapping {insts} {
  set pairs {}
  for {set i 0} {$i < [llength $insts]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $insts]} {incr j} {
      set one [[lindex $insts $i] getBBox]
      set other [[lindex $insts $j] getBBox]
      if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
          [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
        lappend pairs [list [lindex $insts $i] [lindex $insts $j]]
      }
    }
  }
  return $pairs
}
