proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# The scan enable is freed as in the flow, so that shift paths through SI
# are timed for hold.
proc read_constraints {sdc} {
  read_mode $sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# worst slack by corner, then any check types given
proc report_state {stage label args} {
  foreach corner $::env(CORNERS) {
    puts [format "%s, %s, %s: setup %.1f ps, hold %.1f ps" $stage $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  }
  if {[llength $args]} {
    report_check_types {*}$args -violators
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cells named in the file ECO_ACCESS_CELLS, if it is set, are freed and
# padded in every legalization, and their nets are routed again. A name
# that matches no cell is an error.
proc read_access_cells {} {
  set ::access_cells {}
  if {![info exists ::env(ECO_ACCESS_CELLS)]} {
    return
  }
  set file [open $::env(ECO_ACCESS_CELLS)]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq {} || [string index $line 0] eq "#"} {
      continue
    }
    set inst [[ord::get_db_block] findInst $line]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} $line]]
    }
    if {$inst eq "NULL"} {
      close $file
      error "read_access_cells: no cell $line"
    }
    dict set ::access_cells [$inst getName] $inst
  }
  close $file
  puts "read_access_cells: [dict size $::access_cells] cells freed for pin access"
}

# Every cell's master and place, by name, and each signal net's pins, as
# they are before the edits. The procedures below compare with this record.
proc snapshot {} {
  read_access_cells
  set ::masters {}
  set ::places {}
  set ::pins_before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::masters [$inst getName] [[$inst getMaster] getName]
    dict set ::places [$inst getName] [$inst getLocation]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set ::pins_before [$net getName] [net_pins $net]
    }
  }
}

# The estimator is set to global routing before any extraction is read:
# estimating a net without that crashed (signal 11 in
# computeAverageCutResistance).
proc start_eco {sdc} {
  remove_fillers
  snapshot
  read_constraints $sdc
  global_route -start_incremental
  estimate_parasitics -global_routing
}

proc read_extraction {sdc} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  read_constraints $sdc
}

proc nets_of {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc estimate_nets {nets} {
  foreach net $nets {
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net]} {
      est::estimate_parasitic_net $sta_net
    }
  }
}

proc new_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::masters [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc added_since {before} {
  set added {}
  foreach inst [new_instances] {
    if {[lsearch -exact $before $inst] < 0} {
      lappend added $inst
    }
  }
  return $added
}

# Each cell is placed at its pin. At the instance's origin, a partition's
# input got its cell at the partition's corner, 143 um away (0.97 ns of slew
# on top-route-3).
proc insert_at_pins {pins buffer_name context} {
  set before [new_instances]
  dict for {name entry} $pins {
    lassign $entry pin cell
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "$context: no location for $name"
    }
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
  }
  estimate_nets [nets_of [added_since $before]]
}

# cells that drive the clock, held in every legalization
proc clock_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

# A threshold-voltage swap keeps the cell's outline and pins.
proc footprint {master_name} {
  regsub {_(R|L|SL)$} $master_name {} name
  return $name
}

# cells that are new, moved or of another outline than before
proc changed_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name] || [$inst getLocation] ne [dict get $::places $name] \
        || [footprint [[$inst getMaster] getName]] ne [footprint [dict get $::masters $name]]} {
      lappend found $inst
    }
  }
  return $found
}

# detailed placement with the placed cells among insts held
proc place_holding {insts} {
  set held {}
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# New and resized cells are legalized with the rest held. On the rebuilt top
# that reported no failure yet left hold cells overlapping held cells and off
# the rows (top-route-2), so the placement is then checked and, where it
# fails, legalized again with only the clock's drivers held. The nets of
# every cell that moves are estimated again, unless estimate is 0.
proc legalize_new {{estimate 1}} {
  set held {}
  set moving {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters $name] \
        && [[$inst getMaster] getName] eq [dict get $::masters $name] \
        && ![dict exists $::access_cells $name]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend moving $name
    }
  }
  # A site of padding on each side keeps a new or resized cell, or a cell
  # named in access_cells, from abutting its neighbours: on top-eco-7's
  # first final ECO the router stopped in its third pass on a scan flop's SI
  # pin without an access point (DRT-1231).
  if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement} message]} {
    puts "legalize_new: $message, legalized again with only the clock's drivers held"
    place_holding [clock_drivers]
  }
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::places $name] && [$inst getLocation] ne [dict get $::places $name]} {
      lappend moved $inst
    }
  }
  if {$estimate} {
    estimate_nets [nets_of $moved]
  }
}

# pins over their slew limit on the extraction, with their worst slew
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
      if {![dict exists $found $name] || $slew > [dict get $found $name]} {
        dict set found $name $slew
      }
    }
  }
  return $found
}

# The placer's grid must exist before insert_buffer places a cell, or it
# stops in pointOffMacro (SIGFPE). Every cell is held while it is built.
proc placer_grid {} {
  place_holding [[ord::get_db_block] getInsts]
}

# BUFx12f repeaters evenly along the line from the driver of a load pin to
# the pin, as many as bring its slew within 80% of the target if the slew
# grows with the square of the length, at most four
proc repeat_load {pin slew target} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [[$net getFirstOutput] getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set count [expr {min(4, max(1, int(ceil(sqrt($slew / (0.8 * $target)))) - 1))}]
  set load $pin
  for {set step $count} {$step >= 1} {incr step -1} {
    set x [expr {$x0 + ($x1 - $x0) * $step / ($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / ($count + 1)}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $load \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slew_final -net_name slew_final_net
    set buffer [[[[sta::sta_to_db_pin $load] getNet] getFirstOutput] getInst]
    estimate_nets [nets_of [list $buffer]]
    set load [sta::find_pin [$buffer getName]/A]
  }
  puts [format "eco_final: %d repeaters before %s (%.0f ps)" $count [get_full_name $pin] $slew]
}

# Only the nets that the ECO changed are routed again: those of new, moved
# or resized cells, those whose pins changed, and the signal nets of the
# cells beside a changed cell (within 2 um), whose pins a new cell can leave
# without an access point (DRT-1231 on top-route-3, and with 1 um on
# top-eco-7's first final ECO). The result is the
# changed cells, the cells beside them and the nets to route again.
proc reroute_set {} {
  set block [ord::get_db_block]
  set changed [changed_instances]
  set reroute {}
  foreach net [nets_of [concat $changed [dict values $::access_cells]]] {
    dict set reroute [$net getName] $net
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $::pins_before [$net getName]] \
        || [dict get $::pins_before [$net getName]] ne [net_pins $net])} {
      dict set reroute [$net getName] $net
    }
  }
  set bucket [ord::microns_to_dbu 10.0]
  set grid {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    for {set gx [expr {[$box xMin] / $bucket}]} {$gx <= [$box xMax] / $bucket} {incr gx} {
      for {set gy [expr {[$box yMin] / $bucket}]} {$gy <= [$box yMax] / $bucket} {incr gy} {
        dict lappend grid "$gx,$gy" $inst
      }
    }
  }
  set halo [ord::microns_to_dbu 2.0]
  set beside {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
      for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
        if {![dict exists $grid "$gx,$gy"]} {
          continue
        }
        foreach other [dict get $grid "$gx,$gy"] {
          set obox [$other getBBox]
          if {[$obox xMin] < $x1 && [$obox xMax] > $x0 \
              && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
            dict set beside [$other getName] $other
          }
        }
      }
    }
  }
  # the clock nets of cells beside a change stay as routed
  foreach net [nets_of [dict values $beside]] {
    if {[$net getSigType] ne "CLOCK"} {
      dict set reroute [$net getName] $net
    }
  }
  return [list $changed $beside $reroute]
}

# every signal net, by name
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# The nets are routed again: their wires go, the incremental global route
# ends, and the detailed router must leave no violation and no open net.
proc route_again {reroute drc_report label} {
  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  set report [open $drc_report]
  set violations [llength [lsearch -all [split [read $report] \n] "violation type*"]]
  close $report
  if {$violations} {
    error "$label: the router left $violations violations"
  }
  if {![design_is_routed]} {
    error "$label: the design has unrouted nets"
  }
}

# reroute_set routed, then the database and the DEF that fill reads back
proc route_changes {stage drc_report odb} {
  lassign [reroute_set] changed beside reroute
  puts "$stage: [llength $changed] new, moved or resized cells, [dict size $beside] cells beside them, [dict size $reroute] nets to route again"
  route_again $reroute $::env(REPORTS_DIR)/$drc_report $stage
  orfs_write_db $::env(RESULTS_DIR)/$odb
  write_def $::env(RESULTS_DIR)/[file rootname $odb].def
}

proc hold_by_endpoint {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
      -slack_max 200] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}

# flat hold list rows: endpoint, slack and, inside a partition, the pin that
# the path enters by
proc read_flat_hold {stage} {
  set list [open $::env(ECO_FLAT_HOLD)]
  set lines [split [string trimright [read $list]] \n]
  close $list
  if {[lindex $lines end] ne "end"} {
    error "$stage: the flat hold list $::env(ECO_FLAT_HOLD) is cut short"
  }
  set rows {}
  foreach line [lrange $lines 1 end-1] {
    set fields [split $line \t]
    if {[llength $fields] ni {2 3} || ![string is double -strict [lindex $fields 1]]} {
      error "$stage: cannot read the flat hold line '$line'"
    }
    lappend rows $fields
  }
  return $rows
}

# flat hold of the top's own endpoints
proc flat_hold_at_top {stage} {
  set found {}
  foreach row [read_flat_hold $stage] {
    lassign $row name slack
    if {![regexp {^u_limb[0-9]+/} $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

# A cell fits if every endpoint that it feeds keeps the hold margin on the
# top's own timing and in flat timing, where flat hold is the list's figure
# corrected by the change since hold_at_start. An endpoint missing from the
# list is taken at the omitted slack, and a partition pin never fits.
proc hold_fits {inst flat omitted} {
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
    set flat_then $omitted
    if {[dict exists $flat $name]} {
      set flat_then [dict get $flat $name]
    }
    if {$flat_then + $now - $then < $margin} {
      return 0
    }
  }
  return 1
}

# Each endpoint under the margin has the hold cells of its worst setup path
# stepped down a size at a time, largest first, while the cell still fits.
# The result is the count of those endpoints, the steps, the setup gained
# and the endpoints still under.
proc trade_hold_for_setup {stage margin omitted} {
  set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set flat [flat_hold_at_top $stage]
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set steps {}
  set gained 0
  set short {}
  foreach name $endpoints {
    set pin [sta::find_pin $name]
    set before [get_property $pin slack_max]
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
      if {![hold_fits $inst $flat $omitted]} {
        $inst swapMaster $old
        estimate_nets [nets_of [list $inst]]
        lappend tried $inst
        continue
      }
      lappend steps [list [$inst getName] [$old getName] [[$inst getMaster] getName] $name]
    }
    set after [get_property $pin slack_max]
    set gained [expr {$gained + $after - $before}]
    if {$after < $margin} {
      lappend short [format "%s (%.1f ps)" $name $after]
    }
  }
  return [list [llength $endpoints] $steps $gained $short]
}
