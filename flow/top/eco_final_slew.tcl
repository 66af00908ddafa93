source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SLEW_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. scripts eco_common.tcl]

read_mode $::env(TOP_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The final ECO's router also moves wires of nets that it was not asked to
# route again. On top-eco-6 the net into u_mbist/_1301_/B went from 25.3 fF
# and 236 ps to 33.6 fF and 336 ps, and a faster-threshold driver left it at
# 0.330 ns at sign-off against 0.32 ns. So every signal load over the slew
# target on this extraction, after the threshold swaps, gets repeaters.
# A clock pin over the target gets a clock repeater, and the taps are
# levelled again in the next pass (below). An output port is left.
set target $::env(FINAL_ECO_SLEW_TARGET)
set_max_transition $target [current_design]
set loads {}
set clock_loads {}
dict for {name slew} [slew_violators] {
  set pin [sta::find_pin $name]
  set iterm [expr {$pin in {NULL {}} ? "NULL" : [sta::sta_to_db_pin $pin]}]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_loads $name $slew
  } else {
    dict set loads $name $slew
  }
}
set_max_transition 320 [current_design]

snapshot
global_route -start_incremental
placer_grid

# A repeater in the taps' cell midway along the line from the driver of a
# clock pin to the pin. Its nets are clock nets, so that the router keeps
# them on the clock's layers and the legalizer holds their drivers.
proc repeat_clock_load {pin slew} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [[$net getFirstOutput] getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $pin \
    -location [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]] \
    -buffer_name clock_repeat -net_name clock_repeat_net
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  foreach buffer_net [nets_of [list $buffer]] {
    $buffer_net setSigType CLOCK
  }
  estimate_nets [nets_of [list $buffer]]
  puts [format "eco_final_slew: clock repeater %s before %s (%.0f ps)" [$buffer getName] [get_full_name $pin] $slew]
}

# Clock pins. In run clean-3 the placer put slice 5's west control flops
# beside slice 3, 256 um north of slice 5's row, so the spine's net
# clock_slice_5_net reached the tap clock_west_control_5 over that length on
# M7, and its input saw 358 ps at SS after the final ECO against the kit's
# 320 ps. A clock repeater splits such a line, which moves the arrival of
# the tap below it and of the other taps on the net that it leaves. The
# placement estimate cannot say by how much: on that extraction it put the
# tap's input at 16 ps and the tap 165 ps early. So the pass that adds a
# repeater records every root's arrival on its extraction, and the next
# pass, on the extraction of the routed repeater, gives each root that came
# early delay buffers in its chain toward that arrival, as the routed ECO
# levels them. A later pass reports the roots against the record. A root
# that came late cannot be levelled, since chains only grow: it is named.
# A wire's delay is the same at SS and FF and a buffer's is not, so a root
# is levelled to the smaller of its misses at the two corners.
set record $::env(RESULTS_DIR)/[file rootname $::env(ECO_SLEW_INPUT)]_clock_record.tcl
set clock_state none
if {[file exists $record]} {
  source $record
}
if {$clock_state ne "none" || [dict size $clock_loads]} {
  source [file join [file dirname [info script]] clock_level.tcl]
  clock_tap_list
  set roots [clock_roots {slow fast}]
  set arrivals [root_arrivals $roots]
}
proc report_against_record {arrivals targets label} {
  dict for {net_name times} $arrivals {
    set offsets [dict map {corner time} $times {expr {$time - [dict get $targets $net_name $corner]}}]
    if {[tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]] >= 0.05e-12} {
      puts [format "eco_final_slew: root %-28s %s: SS %+6.1f ps, FF %+6.1f ps from the record" $net_name $label \
        [expr {[dict get $offsets slow] * 1e12}] [expr {[dict get $offsets fast] * 1e12}]]
    }
  }
}
set levelled 0
if {$clock_state eq "repeated"} {
  report_against_record $arrivals $clock_targets "after the repeaters"
  set steps {}
  foreach corner {slow fast} {
    dict set steps $corner [chain_step $corner]
  }
  set late {}
  dict for {net_name times} $arrivals {
    set leads [dict map {corner time} $times {expr {[dict get $clock_targets $net_name $corner] - $time}}]
    if {[tcl::mathfunc::min {*}[dict values $leads]] < -2e-12} {
      lappend late $net_name
    }
    lassign [best_count $leads $steps] count miss
    if {$count > 0} {
      puts [format "eco_final_slew: root %-28s +%d to a chain of %d, %.1f ps off" $net_name $count \
        [llength [delay_chain $net_name]] [expr {$miss * 1e12}]]
      add_delay $net_name $count
      incr levelled $count
    }
  }
  if {[llength $late]} {
    puts "eco_final_slew: later than the record, which no chain can mend: [join $late {, }]"
  }
  set file [open $record w]
  puts $file [list set clock_state levelled]
  puts $file [list set clock_targets $clock_targets]
  close $file
  puts "eco_final_slew: $levelled delay buffers added"
} elseif {$clock_state eq "levelled"} {
  report_against_record $arrivals $clock_targets "levelled"
}
if {$levelled == 0 && [dict size $clock_loads]} {
  set file [open $record w]
  puts $file [list set clock_state repeated]
  puts $file [list set clock_targets $arrivals]
  close $file
  dict for {name slew} $clock_loads {
    repeat_clock_load [sta::find_pin $name] $slew
  }
} elseif {[dict size $clock_loads]} {
  puts "eco_final_slew: clock pins over the target are left to the next pass: [join [dict keys $clock_loads] {, }]"
  set clock_loads {}
}

if {![dict size $loads] && ![dict size $clock_loads] && !$levelled} {
  puts "eco_final_slew: no load over $target ps, the database is left as it is"
  exit
}

# signal loads
dict for {name slew} $loads {
  repeat_load [sta::find_pin $name] $slew $target
}
puts "eco_final_slew: [dict size $loads] signal loads and [dict size $clock_loads] clock pins repeated"

legalize_new
check_placement -verbose
route_changes eco_final_slew 5_5_eco_final_slew_drc.rpt $::env(ECO_SLEW_INPUT)
