source [file join [file dirname [info script]] timing_common.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session "$mode $corner"
set top aut_top
set partition aut_limb
set setup_limit_ps 0.0
set hold_limit_ps 0.0
set skew_limit_ps 100.0

proc fail {message} {
  puts "flat-timing: FAIL $::session: $message"
  exit 1
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "no $path"
  }
}

# A figure the session cannot read as a finite number stops it.
proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fail "cannot read $what ('$value')"
  }
  return $value
}

proc ps {seconds what} {
  return [number [expr {[number $seconds $what] * 1e12}] $what]
}

# partition copy that holds a pin, or else the top
proc scope_of {name} {
  foreach copy $::copies {
    if {[string first "$copy/" $name] == 0} {
      return $copy
    }
  }
  return $::top
}

# drivers that carry a load but got no parasitics, and the partly annotated
# ones, as report_parasitic_annotation lists them
proc annotation_gaps {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set gaps {}
  set partial {}
  set section ""
  foreach line [split [string trimright $text] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      set expected_unannotated $count
      set listed_unannotated 0
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      set expected_partial $count
      set listed_partial 0
    } elseif {$section eq "partial" && $listed_partial && [regexp {^  (\S+)$} $line -> name]} {
      lset partial end [concat [lindex $partial end] $name]
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        fail "report_parasitic_annotation names $name, which is no pin"
      }
      if {$section eq "partial"} {
        incr listed_partial
        lappend partial [list $name]
        continue
      }
      incr listed_unannotated
      set vertex [lindex [$pin vertices] 0]
      set edges [$vertex out_edge_iterator]
      set loads 0
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
      if {$loads} {
        lappend gaps $name
      }
    } else {
      fail "cannot read report_parasitic_annotation line '$line'"
    }
  }
  if {![info exists expected_unannotated] || ![info exists expected_partial]
      || $listed_unannotated != $expected_unannotated || $listed_partial != $expected_partial} {
    fail "report_parasitic_annotation gave counts that do not match its lists"
  }
  return [list $gaps $partial]
}

# warnings of a command, kept in the log and counted
proc warnings_of {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    fail $message
  }
  return [regexp -all -line {^Warning} $text]
}

if {[catch {

  # inputs
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set top_spef $::env(FLAT_TOP_SPEF)
  set partition_netlist $::env(FLAT_LIMB_NETLIST)
  set partition_spef $::env(FLAT_LIMB_SPEF)
  set sdc $::env(FLAT_SDC)
  set libraries $::env(FLAT_LIBS)
  set report_path $::env(FLAT_REPORT)
  if {![llength $libraries]} {
    fail "no Liberty files"
  }
  file delete $report_path
  foreach path [concat $libraries $top_netlist $top_spef $partition_netlist $partition_spef $sdc] {
    require_file $path
  }

  # libraries and netlists
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $top_netlist
  read_verilog $partition_netlist
  link_design $top

  # black boxes
  # Tap cells have no Liberty and no pins in the netlist, so they are counted
  # apart. A black box with any pin would leave a timing hole.
  set instances 0
  set black_boxes {}
  set physical [dict create]
  foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} {
      continue
    }
    incr instances
    set cell [$inst cell]
    if {[$cell liberty_cell] ne "NULL"} {
      continue
    }
    set pins [$inst pin_iterator]
    set connected [$pins has_next]
    $pins finish
    if {$connected} {
      lappend black_boxes "[get_full_name $inst] ([get_name $cell])"
    } else {
      dict incr physical [get_name $cell]
    }
  }
  if {[llength $black_boxes]} {
    fail "[llength $black_boxes] black boxes after the link, first [lindex $black_boxes 0]"
  }
  set copies {}
  foreach inst [get_cells -filter "ref_name == $partition" *] {
    lappend copies [get_full_name $inst]
  }
  set copies [lsort $copies]
  if {![llength $copies]} {
    fail "$top holds no copy of $partition"
  }
  foreach copy $copies {
    if {[get_property [get_cells $copy] is_hierarchical] != 1} {
      fail "$copy is not linked to the netlist of $partition"
    }
  }

  # parasitics, the partition's once for each copy
  # Coupling is kept as coupling: folded to ground under -path, a capacitor
  # on a partition port node is dropped, since that node lies on a top net.
  set spef_warnings [warnings_of {read_spef -keep_capacitive_coupling $top_spef}]
  foreach copy $copies {
    incr spef_warnings [warnings_of {read_spef -keep_capacitive_coupling -path $copy $partition_spef}]
  }
  lassign [annotation_gaps] gaps partial
  set gap_count [dict create $top 0]
  foreach copy $copies {
    dict set gap_count $copy 0
  }
  foreach name $gaps {
    dict incr gap_count [scope_of $name]
  }

  # constraints, as after the clock tree
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # figures per capture clock, from every endpoint's worst path
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set worst [dict create]
  set worst_endpoint [dict create]
  set total [dict create]
  set count [dict create]
  set overall [dict create]
  foreach side {max min} {
    foreach clock $clocks {
      foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
        set slack [number [get_property $path slack] "a $side slack"]
        if {![dict exists $worst $side $clock] || $slack < [dict get $worst $side $clock]} {
          dict set worst $side $clock $slack
          dict set worst_endpoint $side $clock [get_full_name [get_property $path endpoint]]
        }
      }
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
    if {![dict exists $worst $side]} {
      fail "no constrained $side paths"
    }
    dict for {key slack} $violations {
      lassign $key clock endpoint
      if {![dict exists $worst $side $clock] || $slack < [dict get $worst $side $clock]} {
        dict set worst $side $clock $slack
        dict set worst_endpoint $side $clock $endpoint
      }
    }
    dict for {clock slack} [dict get $worst $side] {
      dict set total $side $clock 0.0
      dict set count $side $clock 0
    }
    dict for {key slack} $violations {
      set clock [lindex $key 0]
      dict set total $side $clock [expr {[dict get $total $side $clock] + $slack}]
      dict set count $side $clock [expr {[dict get $count $side $clock] + 1}]
    }
    dict set overall $side wns [ps [sta::worst_slack_cmd $side] "the $side WNS"]
    dict set overall $side tns [ps [sta::total_negative_slack_cmd $side] "the $side TNS"]
    dict set overall $side endpoints [number [sta::endpoint_violation_count $side] "the $side violation count"]
  }

  # clock arrival at every register
  # SRAM clock pins are listed apart and held to no limit. The target covers
  # registers, and the macros' own setup and hold checks cover their clock.
  set memories [dict create]
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_memory]} {
      dict set memories [get_name $cell] 1
    }
  }
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict size $corners] != 1} {
        fail "[get_full_name $pin] has arrivals at [dict size $corners] corners"
      }
      set name [get_full_name $pin]
      set arrival [ps [lindex [dict values $corners] 0] "the arrival at $name"]
      if {[dict exists $memories [get_name [[$pin instance] cell]]]} {
        dict lappend arrivals [list $clock macros] [list $arrival $name]
        continue
      }
      set scope [scope_of $name]
      dict lappend arrivals [list $clock $scope] [list $arrival $name]
      if {$scope ne $top} {
        dict lappend arrivals [list $clock partitions] [list $arrival $name]
      }
      dict lappend arrivals [list $clock all] [list $arrival $name]
    }
  }
  foreach clock $clocks {
    if {![dict exists $arrivals [list $clock all]]} {
      fail "$clock reaches no register"
    }
  }

  # limits
  set misses {}
  set setup_wns [dict get $overall max wns]
  set hold_wns [dict get $overall min wns]
  if {$setup_wns < $setup_limit_ps} {
    lappend misses "setup"
  }
  if {$hold_wns < $hold_limit_ps} {
    lappend misses "hold"
  }
  set skews {}
  foreach clock $clocks {
    set over {}
    foreach scope [concat all $top $copies] {
      if {![dict exists $arrivals [list $clock $scope]]} {
        continue
      }
      set sorted [lsort -real -index 0 [dict get $arrivals [list $clock $scope]]]
      set spread [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
      if {$scope eq "all"} {
        lappend skews [format "%s %.1f ps" $clock $spread]
      }
      if {$spread > $skew_limit_ps} {
        lappend over $scope
      }
    }
    if {[llength $over]} {
      lappend misses "skew of $clock ([join $over {, }])"
    }
  }
  if {[llength $gaps] || [llength $partial]} {
    lappend misses "parasitics"
  }
  if {$spef_warnings} {
    lappend misses "SPEF warnings"
  }

  # report
  set report [open $report_path w]
  puts $report "Flat timing of $top, $mode mode, $corner corner"
  puts $report ""
  puts $report "top netlist        $top_netlist"
  puts $report "top SPEF           $top_spef"
  puts $report "partition netlist  $partition_netlist"
  puts $report "partition SPEF     $partition_spef, read for [join $copies {, }]"
  puts $report "SDC                $sdc"
  puts $report "Liberty            [join $libraries "\n                   "]"
  puts $report ""
  puts $report "$instances leaf instances, no black box"
  dict for {cell cells} $physical {
    puts $report "$cells instances of $cell without Liberty or pins (physical only)"
  }
  puts $report "$spef_warnings warnings while reading the SPEF files"
  dict for {scope gap} $gap_count {
    puts $report [format "%-8s %6d drivers with loads but no parasitics" $scope $gap]
  }
  puts $report "[llength $partial] partly annotated drivers"
  foreach name [lrange $gaps 0 9] {
    puts $report "  no parasitics: $name"
  }
  foreach entry [lrange $partial 0 9] {
    puts $report "  partly annotated: [lindex $entry 0], loads without parasitics [join [lrange $entry 1 end] {, }]"
  }
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock pin
      puts $report "port delays of $clock refer to $pin"
    }
  }
  puts $report ""

  puts $report [format "%-6s %-10s %10s %12s %10s  %s" check clock "WNS (ps)" "TNS (ps)" endpoints "worst endpoint"]
  foreach side {max min} check {setup hold} {
    dict for {clock slack} [dict get $worst $side] {
      puts $report [format "%-6s %-10s %10.1f %12.1f %10d  %s" $check $clock $slack \
        [dict get $total $side $clock] [dict get $count $side $clock] [dict get $worst_endpoint $side $clock]]
    }
    puts $report [format "%-6s %-10s %10.1f %12.1f %10d" $check all [dict get $overall $side wns] \
      [dict get $overall $side tns] [dict get $overall $side endpoints]]
  }
  puts $report ""

  puts $report "Clock arrival at the register clock pins (ps), limit on the spread $skew_limit_ps ps"
  puts $report ""
  puts $report [format "%-8s %-10s %9s %9s %9s %8s  %s" clock scope registers earliest latest spread "earliest pin, latest pin"]
  foreach clock $clocks {
    foreach scope [concat all $top partitions $copies macros] {
      if {![dict exists $arrivals [list $clock $scope]]} {
        continue
      }
      set sorted [lsort -real -index 0 [dict get $arrivals [list $clock $scope]]]
      lassign [lindex $sorted 0] earliest earliest_pin
      lassign [lindex $sorted end] latest latest_pin
      puts $report [format "%-8s %-10s %9d %9.1f %9.1f %8.1f  %s %s" $clock $scope [llength $sorted] \
        $earliest $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
    }
  }
  puts $report ""
  close $report

  # worst paths
  append_worst_paths $report_path

  # Endpoints whose hold slack is under FLAT_ENDPOINT_SLACK (ps), each with
  # its worst slack, for a hold ECO whose targets come from flat timing. An
  # endpoint inside a partition also gets the top-level pin that drives the
  # path into that partition (the last point before it enters), since the
  # top can mend it only on its side of the partition's pin. The list ends
  # on a line 'end', so that a reader can tell a cut list.
  if {[info exists ::env(FLAT_ENDPOINTS)]} {
    set limit [number $::env(FLAT_ENDPOINT_SLACK) "FLAT_ENDPOINT_SLACK"]
    set list [open $::env(FLAT_ENDPOINTS) w]
    puts $list "# flat hold endpoints under $limit ps, $session"
    foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
        -slack_max $limit] {
      set slack [number [get_property $path slack] "a hold slack"]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![regexp {^(u_limb[0-9]+)/} $endpoint -> partition]} {
        puts $list [format "%s\t%.2f" $endpoint $slack]
        continue
      }
      set entry {}
      set previous {}
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[string match $partition/* $name] && $previous ne {} \
            && ![string match $partition/* $previous]} {
          set entry $previous
        }
        set previous $name
      }
      if {$entry eq {}} {
        # launched inside the partition: the top has no pin to mend it on
        set entry -
      }
      puts $list [format "%s\t%.2f\t%s" $endpoint $slack $entry]
    }
    puts $list end
    close $list
  }

  # summary
  set figures [format "setup WNS %.1f ps, TNS %.1f ps (%d), hold WNS %.1f ps, TNS %.1f ps (%d), skew %s" \
    $setup_wns [dict get $overall max tns] [dict get $overall max endpoints] \
    $hold_wns [dict get $overall min tns] [dict get $overall min endpoints] [join $skews {, }]]
  if {[llength $misses]} {
    puts "flat-timing: FAIL $session: $figures; missed: [join $misses {, }]"
    exit 1
  }
  puts "flat-timing: PASS $session: $figures"

} message]} {
  fail $message
}
exit 0
