source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_VT_INPUT)

source [file join [file dirname [info script]] .. scripts eco_common.tcl]

# the master of the same cell one threshold faster or slower, or nothing
proc other_threshold {master_name direction} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base vt]} {
    return {}
  }
  set next [dict get {faster {R L L SL SL {}} slower {R {} L R SL L}} $direction $vt]
  if {$next eq {}} {
    return {}
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$master eq "NULL"} {
    return {}
  }
  return $master
}

# Cells that may be swapped: standard cells off the clock network, neither
# hold cells (HB*, which are slow on purpose) nor clock gates.
proc swappable {inst} {
  set master [$inst getMaster]
  if {![$master isCore]} {
    return 0
  }
  set name [$master getName]
  if {[string match HB* $name] || [string match ICG* $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return 0
    }
  }
  return 1
}

# The cell goes one threshold faster where it may, and the swap is kept in
# swapped to be taken back. Returns the new master, or nothing.
proc swap_faster {swapped_name inst} {
  upvar $swapped_name swapped
  if {![swappable $inst] || [dict exists $swapped [$inst getName]]} {
    return {}
  }
  set master [other_threshold [[$inst getMaster] getName] faster]
  if {$master eq {}} {
    return {}
  }
  dict set swapped [$inst getName] [list $inst [$inst getMaster]]
  $inst swapMaster $master
  return $master
}

proc endpoints_under {delay margin} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend found [get_full_name [get_property $path endpoint]]
  }
  return $found
}

# the instances on the worst setup path to each endpoint under the margin,
# all read before any slack query, which can free the paths
proc setup_path_instances {margin} {
  set insts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq ""} {
        continue
      }
      set inst [$db_pin getInst]
      dict set insts [$inst getName] $inst
    }
  }
  return [dict values $insts]
}

# Swaps on the path of each hold miss that is new since hold_before are
# taken back. Returns the swaps kept and the count taken back.
proc take_back_for_hold {swapped hold_before} {
  set back 0
  foreach endpoint [endpoints_under min 0] {
    if {$endpoint in $hold_before} {
      continue
    }
    set path [lindex [find_timing_paths -to [sta::find_pin $endpoint] -path_delay min \
      -group_path_count 1 -endpoint_path_count 1] 0]
    set names {}
    foreach point [get_property $path points] {
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin ne "NULL" && $db_pin ne ""} {
        lappend names [[$db_pin getInst] getName]
      }
    }
    foreach name $names {
      if {[dict exists $swapped $name]} {
        lassign [dict get $swapped $name] inst old
        $inst swapMaster $old
        dict unset swapped $name
        incr back
      }
    }
  }
  return [list $swapped $back]
}

# Swaps for setup in the mode loaded, round by round, each round taken back
# in part where it brings new hold misses. Returns the count kept.
proc swap_for_setup {label} {
  set margin $::env(FINAL_ECO_VT_MARGIN)
  set hold_margin 0
  set kept 0
  for {set round 1} {$round <= 6} {incr round} {
    set hold_before [endpoints_under min $hold_margin]
    set swapped {}
    foreach inst [setup_path_instances $margin] {
      swap_faster swapped $inst
    }
    if {![dict size $swapped]} {
      puts "eco_final_vt, $label: round $round, no cell left to swap"
      break
    }
    lassign [take_back_for_hold $swapped $hold_before] swapped back
    incr kept [dict size $swapped]
    puts "eco_final_vt, $label: round $round, [dict size $swapped] cells swapped to a faster threshold, $back taken back for hold"
    if {![dict size $swapped]} {
      break
    }
  }
  return $kept
}

# Hold misses that are left: the cells that drive each missing path go to a
# slower threshold where the setup slack at their output is 10 ps over the
# margin. This also serves the scan links, whose only cell is the launching
# flop.
proc slow_for_hold {} {
  set margin [expr {$::env(FINAL_ECO_VT_MARGIN) + 10}]
  set slowed 0
  for {set round 1} {$round <= 4} {incr round} {
    set cells {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max 0] {
      foreach point [get_property $path points] {
        set db_pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$db_pin eq "NULL" || $db_pin eq "" || [[$db_pin getMTerm] getIoType] ne "OUTPUT"} {
          continue
        }
        set inst [$db_pin getInst]
        dict set cells [$inst getName] [list $inst "[$inst getName]/[[$db_pin getMTerm] getName]"]
      }
    }
    set count 0
    dict for {name entry} $cells {
      lassign $entry inst out
      set net [[$inst findITerm [lindex [split $out /] end]] getNet]
      if {[string match ICG* [[$inst getMaster] getName]] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set master [other_threshold [[$inst getMaster] getName] slower]
      if {$master eq {} || [get_property [sta::find_pin $out] slack_max] < $margin} {
        continue
      }
      $inst swapMaster $master
      puts "eco_final_vt, hold: $name to [$master getName]"
      incr count
    }
    if {!$count} {
      break
    }
    incr slowed $count
    puts "eco_final_vt, hold: round $round, $count cells swapped to a slower threshold"
  }
  return $slowed
}

# A pin over the slew target on the routed wires (u_mbist/_1301_/B at 323
# ps on top-eco-5, whose net the final ECO had routed again) gets a driver
# of a faster threshold, which drives harder: 317 ps there with SL. Swaps
# on the path of a new hold miss are taken back.
proc swap_for_slew {} {
  set kept 0
  for {set round 1} {$round <= 2} {incr round} {
    set hold_before [endpoints_under min 0]
    set_max_transition $::env(FINAL_ECO_SLEW_TARGET) [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition 320 [current_design]
    set swapped {}
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew]} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin in {NULL {}}} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
        continue
      }
      set inst [[[$iterm getNet] getFirstOutput] getInst]
      set master [swap_faster swapped $inst]
      if {$master eq {}} {
        continue
      }
      puts [format "eco_final_vt, slew: %s (%s ps) driven by %s, now %s" $name $slew [$inst getName] [$master getName]]
    }
    if {![dict size $swapped]} {
      break
    }
    lassign [take_back_for_hold $swapped $hold_before] swapped back
    incr kept [dict size $swapped]
    puts "eco_final_vt, slew: round $round, [dict size $swapped] drivers swapped to a faster threshold, $back taken back for hold"
  }
  return $kept
}

# The final ECO times the nets that it changes on their global route, which
# on top-eco-2 read the far feeds 39 ps better than sign-off did after the
# route. So setup is mended here on the routed extraction by threshold swaps
# alone, which keep every outline and pin, and nothing is routed again.
# Only the functional mode is loaded, since a second SDC read in one session
# keeps the first mode's exceptions. Its hold checks cover the scan links
# (SI), and the shift mode's setup has the 10 ns period.
read_mode $::env(TOP_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_mode $::env(TOP_SDC_FILE)
report_state eco_final_vt routed
set kept [swap_for_setup functional]
report_state eco_final_vt swapped
set slowed [slow_for_hold]
report_state eco_final_vt "slowed for hold"
set driving [swap_for_slew]
report_state eco_final_vt "swapped for slew"
report_check_types -max_slew -violators
puts "eco_final_vt: [expr {$kept + $driving}] cells swapped to a faster threshold, $slowed to a slower one"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_VT_INPUT)
write_def $::env(RESULTS_DIR)/[file rootname $::env(ECO_VT_INPUT)].def
