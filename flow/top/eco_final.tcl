source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_FINAL_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. scripts eco_common.tcl]

# The routed ECO routes every signal net again after its repair, so its last
# timing is not the routed database's. Here every net is timed on that
# database's own extraction, and a net that the ECO changes on its global
# route, which the incremental router keeps up to date. The database is the
# routed ECO's own, from before fill and DEF: on the copy read back from DEF
# the incremental router broke on a net whose pins all share one routing
# cell (RSZ-0074).
start_eco $::env(TOP_SDC_FILE)
read_extraction $::env(TOP_SDC_FILE)
report_state eco_final extracted -max_slew -max_capacitance

# hold on the top's own timing by endpoint, before the edits
set hold_at_start [hold_by_endpoint]

# The placer's grid must exist before insert_buffer places a cell.
placer_grid

# Hold cells on a shared stem delay every branch. One goes where the worst
# setup path through it misses, that path's endpoint has more hold slack
# than a hold cell's delay at SS (130 ps) over the margin, and every other
# endpoint that could then miss hold has the 150 ps of setup that a mend
# with HB4 needs. They go one at a time, and the next is judged after.
# The resizer refuses some (RSZ-0097), and those stay.
proc unshare_hold_cells {} {
  set margin [expr {$::env(HOLD_SLACK_MARGIN) + 130}]
  set removed 0
  set refused 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set out [sta::find_pin $name/Y]
    if {$out in {NULL {}} || [get_property $out slack_max] >= 0} {
      continue
    }
    set path [lindex [find_timing_paths -through $out -path_delay max -group_path_count 1 \
      -endpoint_path_count 1] 0]
    if {[get_property [get_property $path endpoint] slack_min] <= $margin} {
      continue
    }
    # endpoints first: a slack query can update the timing and free the paths
    set endpoints {}
    foreach path [find_timing_paths -through $out -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      lappend endpoints [get_property $path endpoint]
    }
    set fit 1
    foreach endpoint $endpoints {
      if {[get_property $endpoint slack_max] < 150} {
        set fit 0
        break
      }
    }
    if {!$fit} {
      continue
    }
    remove_buffers $name
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      puts "eco_final: $name was refused by the resizer and stays"
      incr refused
      continue
    }
    puts "eco_final: taken out $name"
    incr removed
  }
  puts "eco_final: $removed hold cells on setup-critical stems taken out, $refused refused"
}

# Repeaters on the long wires that the extraction puts over the slew target.
# The resizer's slew repair stopped here on nets whose global route did not
# reach every pin (RSZ-0074), and it had judged these wires by estimates
# that the extraction exceeds 1.2 to 2.8 times (top-route-2). Each load
# over the target gets BUFx12f repeaters evenly along the line from its
# driver, as many as bring the slew within 80% of the target if it grows
# with the square of the length. The target lies under the limit because
# sign-off's extraction read slews up to 3.4% above this one's (top-eco-4:
# output6289/Y at 331 ps, under 320 ps here). A buffer that drives an
# output port over the target is made a BUFx12f instead.

proc repeat_long_loads {} {
  set limit 320.0
  set target $::env(FINAL_ECO_SLEW_TARGET)
  set_max_transition $target [current_design]
  set violators [slew_violators]
  set_max_transition $limit [current_design]
  set repeated 0
  set resized 0
  dict for {name slew} $violators {
    set pin [sta::find_pin $name]
    if {$pin in {NULL {}}} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" \
        && [llength [[$iterm getNet] getBTerms]]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx[0-9a-z]+_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![string match BUFx12f* $master]} {
        $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
        estimate_nets [nets_of [list $inst]]
        puts [format "eco_final: %s made a BUFx12f for %s (%.0f ps)" [$inst getName] $name $slew]
        incr resized
      }
      continue
    }
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    repeat_load $pin $slew $target
    incr repeated
  }
  puts "eco_final: $repeated loads repeated for slew, $resized port drivers made larger"
}

# Hold is mended endpoint by endpoint, each hold cell placed at its pin:
# HB4 where setup has 150 ps to spare, HB1 where it has 60 ps, for up to
# three rounds. other_setup holds the other mode's setup slack by endpoint,
# less the SS delay of each cell put in (HB4 77 ps, HB1 27 ps).
proc mend_hold {label {other_setup {}}} {
  legalize_new
  for {set round 1} {$round <= 3} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(HOLD_SLACK_MARGIN)] {
      lappend endpoints [get_property $path endpoint]
    }
    set pins {}
    set skipped {}
    foreach pin $endpoints {
      set name [get_full_name $pin]
      if {[string first / $name] < 0} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {[dict exists $other_setup $name]} {
        set setup [expr {min($setup, [dict get $other_setup $name])}]
      }
      if {$setup >= 150} {
        dict set pins $name [list $pin HB4xp67_ASAP7_75t_R]
        set cost 77
      } elseif {$setup >= 60} {
        dict set pins $name [list $pin HB1xp67_ASAP7_75t_R]
        set cost 27
      } else {
        lappend skipped $name
        continue
      }
      if {[dict size $other_setup]} {
        set other 150
        if {[dict exists $other_setup $name]} {
          set other [dict get $other_setup $name]
        }
        dict set other_setup $name [expr {$other - $cost}]
      }
    }
    puts "eco_final, $label: [dict size $pins] endpoints within the hold margin, round $round, [llength $skipped] left for want of setup slack"
    foreach name [lrange $skipped 0 19] {
      puts "eco_final, $label: left $name"
    }
    if {![dict size $pins]} {
      return
    }
    insert_at_pins $pins hold_final "eco_final, $label"
  }
}

# Hold from flat timing over both levels. The top's timing on the
# partition's views read hold on u_limb2's outputs into slice 2's east
# staging at +11.4 ps at FF on top-route-3, where flat timing read -25.9
# ps, so flat timing of this database sets the targets. Each endpoint that
# it puts under the hold margin gets hold cells for the difference, by their
# delay at FF with the early derate and no load (HB1 11 ps, HB2 17, HB3 24,
# HB4 32), where setup at SS allows their delay there (27, 42, 59 and 77 ps)
# over the setup margin. An endpoint at the top is mended at its own pin.
# One inside a partition is mended at the partition's input pin that its
# path enters by, which the list gives as the top-level pin driving it; the
# setup judged there is the view's, which covers every path through that
# pin. The worst need of all endpoints behind one pin counts. Endpoints
# launched inside their own partition, and ports, are left and counted. The
# list comes from before the edits, so each need is corrected by the change
# in the pin's hold slack on the top's own timing since then.
proc partition_pins_driven {entry partition} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $entry]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set pin [sta::find_pin $entry]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco_final: flat timing names $entry, which the database lacks"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  set pins {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq $partition && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend pins "$partition/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc mend_flat_hold {} {
  set fast {HB1xp67_ASAP7_75t_R 11 HB2xp67_ASAP7_75t_R 17 HB3xp67_ASAP7_75t_R 24 HB4xp67_ASAP7_75t_R 32}
  set slow {HB1xp67_ASAP7_75t_R 27 HB2xp67_ASAP7_75t_R 42 HB3xp67_ASAP7_75t_R 59 HB4xp67_ASAP7_75t_R 77}
  set hold_now [hold_by_endpoint]
  set launched_inside 0
  set ports 0
  set unmapped 0
  set mended 0
  set at_partition 0
  set left {}
  set mends {}
  set before [new_instances]
  # pin to mend -> worst flat slack behind it
  set targets {}
  foreach fields [read_flat_hold eco_final] {
    lassign $fields name slack entry
    if {[regexp {^(u_limb[0-9]+)/} $name -> partition]} {
      if {[llength $fields] != 3} {
        error "eco_final: the flat hold line '[join $fields \t]' gives no entry pin"
      }
      if {$entry eq "-"} {
        incr launched_inside
        continue
      }
      set pins [partition_pins_driven $entry $partition]
      if {[llength $pins] != 1} {
        # the entry drives none or several of the partition's pins
        incr unmapped
        puts "eco_final, flat: $name enters $partition from $entry, which drives [llength $pins] of its pins"
        continue
      }
      set name [lindex $pins 0]
    } elseif {[string first / $name] < 0} {
      incr ports
      continue
    }
    if {![dict exists $targets $name] || $slack < [dict get $targets $name]} {
      dict set targets $name $slack
    }
  }
  dict for {name slack} $targets {
    set need [expr {$::env(HOLD_SLACK_MARGIN) - $slack}]
    # What the edits since the list changed, read on the top's own timing.
    # A pin missing from a reading had 200 ps or more then, which is taken
    # as 200 ps.
    set then 200
    if {[dict exists $::hold_at_start $name]} {
      set then [dict get $::hold_at_start $name]
    }
    set now 200
    if {[dict exists $hold_now $name]} {
      set now [dict get $hold_now $name]
    }
    set need [expr {$need - ($now - $then)}]
    if {$need <= 0} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco_final: flat timing names $name, which the database lacks"
    }
    # the smallest cell, or HB4 and then the smallest, that covers the need
    set cells {}
    set gain 0
    while {$gain < $need && [llength $cells] < 3} {
      set pick HB4xp67_ASAP7_75t_R
      dict for {cell delay} $fast {
        if {$gain + $delay >= $need} {
          set pick $cell
          break
        }
      }
      lappend cells $pick
      set gain [expr {$gain + [dict get $fast $pick]}]
    }
    set cost 0
    foreach cell $cells {
      set cost [expr {$cost + [dict get $slow $cell]}]
    }
    set setup [get_property $pin slack_max]
    if {$gain < $need || $setup < $cost + $::env(TOP_ECO_SETUP_MARGIN)} {
      lappend left [format "%s (flat hold %.1f ps, setup %.1f ps)" $name $slack $setup]
      continue
    }
    # At a partition's pin the cells go before the buffer that drives that
    # pin alone, so that the buffer still drives the pin's load: an HB1 put
    # at u_limb0/scan_in[6] (20 fF in the view) drove it at 0.47 ns of slew
    # on top-eco-4. Where no such buffer drives the pin, a BUFx6f after the
    # cells drives it.
    set load $pin
    set drive 0
    if {[regexp {^u_limb[0-9]+/} $name]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]] \
          && [regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
        set load [sta::find_pin "[[$driver getInst] getName]/A"]
      } else {
        set drive 1
      }
    }
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    if {!$found} {
      error "eco_final: no location for $name"
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$drive} {
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $pin -location $location \
        -buffer_name hold_flat_drive -net_name hold_flat_drive_net
      set load [sta::find_pin "[[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst] getName]/A"]
    }
    foreach cell $cells {
      insert_buffer -buffer_cell $cell -load_pins $load -location $location \
        -buffer_name hold_flat -net_name hold_flat_net
    }
    # the cells put in, the one nearest the load first
    set inserted {}
    set iterm [sta::sta_to_db_pin $load]
    foreach cell $cells {
      set inst [[[$iterm getNet] getFirstOutput] getInst]
      lappend inserted [$inst getName]
      set iterm [$inst findITerm A]
    }
    if {[dict exists $hold_now $name]} {
      dict set mends $name [list $need [dict get $hold_now $name] $inserted]
    }
    incr mended
    if {[regexp {^u_limb[0-9]+/} $name]} {
      incr at_partition
    }
  }
  puts "eco_final, flat: $mended pins mended ($at_partition of them partition pins), [llength $left] left for want of setup slack, $launched_inside endpoints launched inside their own partition, $unmapped not traced to one partition pin, $ports ports"
  foreach entry [lrange $left 0 19] {
    puts "eco_final, flat: left $entry"
  }
  estimate_nets [nets_of [added_since $before]]
  trim_flat_hold $mends
}

# The cells above are chosen by their delays without load, which their
# loaded delays exceed: on top-eco-4 an HB3 took 38 ps at FF and 106 ps at
# SS against 24 and 59, so a mend could take setup under the margin
# (+13.1 ps on global route, -3.8 ps at sign-off after the route). Where a
# mended pin's setup is now under the margin, the cell nearest the load is
# stepped down a size at a time while the hold gained on the top's own
# timing still covers the need.
proc trim_flat_hold {mends} {
  set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set margin $::env(TOP_ECO_SETUP_MARGIN)
  set block [ord::get_db_block]
  set stepped 0
  set short {}
  dict for {name entry} $mends {
    lassign $entry need hold_before cells
    set pin [sta::find_pin $name]
    if {[get_property $pin slack_max] >= $margin} {
      continue
    }
    set inst [$block findInst [lindex $cells 0]]
    while {[get_property $pin slack_max] < $margin} {
      set old [$inst getMaster]
      set index [lsearch -exact $sizes [$old getName]]
      if {$index <= 0} {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index - 1}]]]
      estimate_nets [nets_of [list $inst]]
      if {[get_property $pin slack_min] - $hold_before < $need} {
        $inst swapMaster $old
        estimate_nets [nets_of [list $inst]]
        break
      }
      incr stepped
    }
    set setup [get_property $pin slack_max]
    if {$setup < $margin} {
      lappend short [format "%s (setup %.1f ps, hold gained %.1f ps for %.1f ps)" $name $setup \
        [expr {[get_property $pin slack_min] - $hold_before}] $need]
    }
  }
  puts "eco_final, flat: $stepped hold cells stepped down a size for setup, [llength $short] mended pins still under the setup margin"
  foreach entry [lrange $short 0 19] {
    puts "eco_final, flat: under the setup margin $entry"
  }
}

# Slew first, then setup, then hold in the kit's hold cells in both modes.
# No buffer is taken out by setup repair, since each joined net would lose
# its extracted wire. The partition's views give its
# pins no transition limit, and on top-route-3 u_limb5/in_first saw 1.36 ns,
# which its view's setup table did not cover (-26.9 ps on the views, -256.2
# ps in flat timing); so every pin is held to the kit's default_max_transition
# of 320 ps, as the cells' own pins are.
unshare_hold_cells
set_dont_use $::env(DONT_USE_CELLS)
set_max_transition 320 [current_design]
repeat_long_loads
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]]} {
    lappend held $inst
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
puts "eco_final: [llength $held] hold cells held during setup repair"

# Hold cells that earlier stages put on a path can cost it more setup at SS
# than its hold at FF needs. On top-eco-7 the setup repair resized the hold
# cells on west_data[1901] into fast buffers, which took 81 ps of its hold,
# the flat hold mend put 75 ps back, and setup missed by 18.1 ps after the
# route. With the hold cells held, the repair left such paths up to 33.8 ps
# short, so they are held there and stepped down here instead. An endpoint
# that the flat hold list omits had 30 ps or more, taken as 30.
lassign [trade_hold_for_setup eco_final $::env(FINAL_ECO_TRADE_MARGIN) 30] count steps gained short
puts [format "eco_final, trade: %d endpoints under the setup margin, %d hold cells stepped down, %.1f ps of setup gained, %d endpoints still under the margin" \
  $count [llength $steps] $gained [llength $short]]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
legalize_new
mend_flat_hold
mend_hold functional
report_state eco_final "repaired, functional mode" -max_slew -max_capacitance

# A hold cell that shift needs also delays the functional path through the
# same pin, so each pin's setup is the lesser of the two modes'.
set functional_setup {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 150] {
  dict set functional_setup [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
read_sdc $::env(TOP_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
mend_hold shift $functional_setup
legalize_new
check_placement -verbose
report_state eco_final "repaired, shift mode" -max_slew -max_capacitance

# only the nets that the ECO changed
route_changes eco_final 5_5_eco_final_drc.rpt 5_5_eco_final_route.odb
