source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. scripts eco_common.tcl]

# Repair is timed on the extracted parasitics of the routed database, and
# each net that the ECO changes or adds is timed on its global route, which
# the incremental router keeps up to date. Global route alone read the
# routed top too well: by 114 ps on the far feeds' first stage and by 43 to
# 152 ps on the clock taps, unevenly (top-route-2). Only the nets that the
# ECO touches are routed again, so the extraction stays true for the rest.
start_eco $::env(TOP_SDC_FILE)
report_state eco global_route -max_slew -max_capacitance
read_extraction $::env(TOP_SDC_FILE)
report_state eco extracted -max_slew -max_capacitance

# The placer's grid must exist before insert_buffer places a cell.
placer_grid

# The clock: the taps and the partitions' clock pins are levelled again on
# the extraction, by delay buffers added to or taken from their chains.
source [file join [file dirname [info script]] clock_level.tcl]
source [file join [file dirname [info script]] eco_level.tcl]
set block [ord::get_db_block]
clock_tap_list
lassign [level_on_extraction] clock_targets clock_steps clock_nets
set clock_changed [nets_of [new_instances]]
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend clock_changed $net
  }
}
estimate_nets $clock_changed

# The port budgets count from the register nearest the mean arrival, so the
# constraints are read again after any change to the clock.
read_constraints $::env(TOP_SDC_FILE)
report_state eco "clock levelled" -max_slew -max_capacitance

# Slew and load first with a margin, then setup, then hold in the kit's hold
# cells. Setup repair keeps every buffer, since on the extraction of
# top-route-2 it took out 514, and each joined net loses its extracted wire.
# Slew and load are repaired again after it.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Hold cells that earlier stages put on a shared stem delay every branch.
# On top-route-3 an HB4 at u_mbist's bist_addr[0] cost 110 ps at SS on the
# far feeds, whose hold had 455 ps to spare at FF, and setup missed there
# by 48 ps. A hold cell goes where its output is within the setup margin
# and its output's worst hold slack is more than a hold cell's delay at SS
# (130 ps) over the hold margin, so that no path through it can fail hold
# for its loss. Hold is then mended endpoint by endpoint below.
proc unshare_hold_cells {} {
  set names {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set out [get_pins -quiet $name/Y]
    if {![llength $out]} {
      continue
    }
    set setup [get_property $out slack_max]
    set hold [get_property $out slack_min]
    if {$setup < $::env(TOP_ECO_SETUP_MARGIN) && $hold > $::env(HOLD_SLACK_MARGIN) + 130} {
      lappend names $name
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets [$net getName]
        }
      }
    }
  }
  puts "eco: [llength $names] hold cells on setup-critical stems taken out"
  foreach name [lrange $names 0 19] {
    puts "eco: taken out $name"
  }
  # remove_buffers with no names would take out every buffer
  # Of each cell's two nets, the one that remains joins both and is
  # estimated on its global route.
  if {[llength $names]} {
    remove_buffers {*}$names
    set joined {}
    foreach name $nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL"} {
        lappend joined $net
      }
    }
    estimate_nets $joined
  }
}
unshare_hold_cells
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_design -slew_margin 10 -cap_margin 10 -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

# Hold is mended endpoint by endpoint rather than by the resizer's repair.
# That circled at global route, adding a buffer an iteration with no change
# (top-grt-5, try 18), and on the extraction of top-route-3 it ran past
# 2,700 iterations with the worst endpoint 5.1 ps inside the margin and its
# buffer bound unreached. Each endpoint within the margin gets a hold cell
# before it, for up to three rounds: HB4 (up to about 100 ps at SS) where
# setup has 150 ps to spare, HB1 where it has 60 ps.
proc mend_hold {label {other_setup {}}} {
  legalize_new
  for {set round 1} {$round <= 3} {incr round} {
    # The endpoints are read off the paths before any setup query, which
    # can update the timing and free the paths (an abort in getProperty on
    # top-route-3).
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(HOLD_SLACK_MARGIN)] {
      lappend endpoints [get_property $path endpoint]
    }
    set pins {}
    set skipped {}
    foreach pin $endpoints {
      set name [get_full_name $pin]
      if {[llength [get_ports -quiet $name]]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {[dict exists $other_setup $name]} {
        set setup [expr {min($setup, [dict get $other_setup $name])}]
      }
      if {$setup >= 150} {
        dict set pins $name [list $pin HB4xp67_ASAP7_75t_R]
      } elseif {$setup >= 60} {
        dict set pins $name [list $pin HB1xp67_ASAP7_75t_R]
      } else {
        lappend skipped $name
      }
    }
    puts "eco, $label: [dict size $pins] endpoints within the hold margin after repair, round $round, [llength $skipped] left for want of setup slack"
    foreach name [lrange $skipped 0 19] {
      puts "eco, $label: left $name"
    }
    if {![dict size $pins]} {
      return
    }
    insert_at_pins $pins hold_mend "eco, $label"
  }
}
mend_hold functional
report_state eco "repaired, functional mode" -max_slew -max_capacitance

# Hold in the shift mode last, since its scan_en reaches the reg_clk flops
# that the functional constraints leave untimed from it. The shift SDC is read
# over the functional one, whose exceptions stay, and the figures below are
# the shift mode's.
# A hold cell that shift needs also delays the functional path through the
# same pin, so each pin's setup is the lesser of the two modes'. The
# functional slack is read first for every endpoint under 150 ps.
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
report_state eco "repaired, shift mode" -max_slew -max_capacitance

# What the ECO changed, for the log: new, moved and resized cells (a swap
# of threshold voltage keeps the cell's outline and pins, so it is not
# counted) and every net whose pins changed.
set touched [llength [changed_instances]]
set changed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] \
      || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    incr changed_nets
  }
}

# Every signal wire is routed again from the guides. Routing only the nets
# that changed stopped in its first iteration on top-route-3 with DRT-1231,
# a flop's D pin beside a new hold cell left without an access point, and a
# second detailed route in the same session then made no progress at all
# (15,618 violations for 64 iterations). So the repair is judged on wires
# that are then routed again along the same guides.
set reroute [signal_nets]
puts "eco: $touched new, moved or resized cells, $changed_nets nets whose pins changed, [dict size $reroute] nets to route again"
route_again $reroute $::env(REPORTS_DIR)/5_4_eco_drc.rpt eco

# Fill runs on a copy read back from DEF, as in the partition's ECO.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
write_def $::env(RESULTS_DIR)/5_4_eco_route.def
