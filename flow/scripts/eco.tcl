source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_common.tcl]

# Extracted parasitics, as the final report reads them: one rule set, read
# into both corners, and again after the SDC, whose loads come later.
set spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# constraints as the tree step left them
read_constraints $::env(FLOW_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_state eco before

set block [ord::get_db_block]
remove_fillers
snapshot
global_route -start_incremental

# port registers to the mean
# The builder balances the ungated registers against the gated ones with a
# chain of delay buffers, and reaches their far leaves through one heavily
# loaded net. Routed, the ungated port registers came up to 40 ps after the
# mean at SS (out_valid, bist_fail). The chain first loses the buffers
# that bring those registers nearest the mean at SS and FF together, judged
# by the buffers' own delays. Then the parent of each leaf whose port
# registers still lie more than PORT_CLOCK_AIM ps after the mean is sized
# up, kept only where the worst port register comes nearer the mean. A
# size change keeps every pin, so it is timed on the extraction itself.
# Every net is routed again below, the clock's too.
source [file join [file dirname [info script]] port_registers.tcl]

proc behind_gate {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# {leaf net {corner offset ...}} of every leaf with port registers, in ps
proc port_leaves {} {
  lassign [::clock_arrival::measure clk] name latencies means
  set ports [port_register_pins]
  set leaves {}
  dict for {pin times} $latencies {
    if {[dict exists $ports [get_full_name $pin]]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach corner {slow fast} {
        dict lappend leaves [$net getName] $corner \
          [expr {([dict get $times $corner] - [dict get $means $corner]) * 1e12}]
      }
    }
  }
  return $leaves
}

proc worst_offset {offsets {shifts {slow 0.0 fast 0.0}}} {
  set worst 0.0
  foreach {corner offset} $offsets {
    set worst [expr {max($worst, abs($offset + [dict get $shifts $corner]))}]
  }
  return $worst
}

proc all_worst {leaves} {
  return [worst_offset [concat {*}[dict values $leaves]]]
}

proc cell_delay {inst corner} {
  set times {}
  foreach pin {A Y} {
    set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
    lappend times [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]
  }
  return [expr {([lindex $times 1] - [lindex $times 0]) * 1e12}]
}

proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set leaves [port_leaves]
puts [format "eco: port registers %.1f ps from the mean at worst" [all_worst $leaves]]

# the ungated chain, walked up from an ungated leaf
set ungated {}
set chain {}
dict for {net_name offsets} $leaves {
  set net [$block findNet $net_name]
  if {[behind_gate $net]} {
    continue
  }
  lappend ungated {*}$offsets
  if {[llength $chain]} {
    continue
  }
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match delaybuf* [$inst getName]]} {
      lappend chain $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}
set shifts {slow 0.0 fast 0.0}
set worst [worst_offset $ungated]
set removed {}
foreach inst $chain {
  set trial $shifts
  foreach corner {slow fast} {
    dict set trial $corner [expr {[dict get $trial $corner] - [cell_delay $inst $corner]}]
  }
  set now [worst_offset $ungated $trial]
  puts [format "eco: ungated port registers %.1f ps from the mean at worst, %.1f ps without %s" \
    $worst $now [$inst getName]]
  if {$now > $worst - 1.0} {
    break
  }
  lappend removed $inst
  set shifts $trial
  set worst $now
}
foreach inst $removed {
  remove_delay_buffer $inst
}
puts "eco: [llength $removed] of [llength $chain] delay buffers above the ungated registers taken out"

# parents of late leaves sized up, where the worst comes nearer
set leaves [port_leaves]
set worst [all_worst $leaves]
set sized {}
dict for {net_name offsets} $leaves {
  if {[worst_offset $offsets] <= $::env(PORT_CLOCK_AIM)} {
    continue
  }
  set sum 0.0
  foreach {corner offset} $offsets {
    set sum [expr {$sum + $offset}]
  }
  set leaf [[$block findNet $net_name] getFirstOutput]
  if {$sum <= 0 || $leaf eq "NULL"} {
    continue
  }
  set parent_driver [[[[$leaf getInst] findITerm A] getNet] getFirstOutput]
  if {$parent_driver eq "NULL"} {
    continue
  }
  set parent [$parent_driver getInst]
  if {![string match BUF* [[$parent getMaster] getName]] || [dict exists $sized [$parent getName]]} {
    continue
  }
  set original [$parent getMaster]
  foreach master_name {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
    $parent swapMaster [[ord::get_db] findMaster $master_name]
    set now [all_worst [port_leaves]]
    if {$now < $worst - 1.0} {
      puts [format "eco: %s above %s to %s, port registers %.1f ps at worst" \
        [$parent getName] $net_name $master_name $now]
      set worst $now
      set original [$parent getMaster]
    }
  }
  $parent swapMaster $original
  dict set sized [$parent getName] 1
}
foreach corner {slow fast} {
  lassign [::clock_arrival::measure clk] name latencies means
  set offsets [port_offsets [port_register_pins] $latencies $means $corner]
  puts [format "eco: port registers at %s %+.1f to %+.1f ps from the mean after levelling" \
    $corner [lindex $offsets 0 0] [lindex $offsets end 0]]
}

# hold
# The margin covers the new routes and the 4 to 6 ps by which hold inside a
# block reads worse in flat timing than alone.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin 20 -verbose

# Only new and resized cells are legalized, and without the site of padding
# that the top's ECOs give them (legalize_new): the partition's routes
# needed none, and its signed-off database (limb-eco-2) was legalized so.
# With the padding, the same 145 hold buffers were placed and routed
# differently.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters $name] \
      && [[$inst getMaster] getName] eq [dict get $::masters $name]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal wire is routed again from the guides. Routing only the nets
# that changed stopped with DRT-1231 on untouched pins beside the new cells,
# twice, even with the nets on those cells routed again too.
set reroute [signal_nets]
puts "eco: [dict size $reroute] nets to route again"
route_again $reroute $::env(REPORTS_DIR)/5_4_eco_drc.rpt eco
# After remove_fillers and the new cells, this session's instance name table
# left filler_placement in an endless lookup, even after the database was
# written and read again. Fill runs on a copy read back from DEF.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
write_def $::env(RESULTS_DIR)/5_4_eco_route.def
