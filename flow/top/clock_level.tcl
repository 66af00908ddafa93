# Clock levelling, shared by the clock stage (on the placement estimate, with
# each root's lead of global route over it) and the routed ECO (on
# extracted parasitics).

# the partition's insertion delay at a corner, midway between the shortest
# and the longest clock tree path of that corner's Liberty
proc view_insertion {corner} {
  set path $::env(LIMB_VIEWS)/aut_limb_$corner.lib
  set view [open $path]
  set text [read $view]
  close $view
  if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> time_unit]} {
    error "clock_level: no time unit in $path"
  }
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text clock_pin]} {
    error "clock_level: no clk pin in $path"
  }
  set next_pin [string first "pin(" $text [lindex $clock_pin 1]]
  set clock_pin_text [string range $text [lindex $clock_pin 0] [expr {$next_pin < 0 ? "end" : $next_pin}]]
  set tree_paths {}
  foreach kind {min max} {
    set values {}
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;([^\x7d]*\x7d[^\x7d]*\x7d)} $kind]
    foreach {match group} [regexp -all -inline $pattern $clock_pin_text] {
      foreach {match value} [regexp -all -inline {values\s*\(\s*"([0-9.eE+-]+)} $group] {
        lappend values $value
      }
    }
    if {![llength $values]} {
      error "clock_level: $path gives no ${kind}_clock_tree_path on clk"
    }
    lappend tree_paths [tcl::mathfunc::$kind {*}$values]
  }
  return [expr {[tcl::mathop::+ {*}$tree_paths] / 2 * ($time_unit eq "ns" ? 1e-9 : 1e-12)}]
}

# arrival at a clock pin at a corner, midway between early and late
proc corner_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $times clk $corner]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc output_net {pin} {
  set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
  return [get_nets -quiet -of_objects $output]
}

# registers under a net, each as {clock pin, behind a gate, leaf net}
proc registers_below {net_name} {
  set found {}
  set pending [list [list [get_nets $net_name] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell_name [[[$pin instance] cell] name]
      if {[regexp {^(ICG|BUF|INV)} $cell_name]} {
        # the builder's dummy loads drive nothing
        set next [output_net $pin]
        if {[llength $next]} {
          lappend pending [list $next [expr {$gated || [string match ICG* $cell_name]}]]
        }
      } elseif {[regexp {^(SDFH|DFF)} $cell_name]} {
        lappend found [list $pin $gated [get_full_name $net]]
      }
    }
  }
  return $found
}

# the taps whose registers are levelled
proc clock_tap_list {} {
  set ::clock_taps {}
  for {set index 0} {$index < 6} {incr index} {
    foreach tap [list clock_west_${index}_net clock_east_${index}_net clock_west_control_${index}_net \
      clock_east_control_${index}_net] {
      if {[llength [get_nets -quiet $tap]]} {
        lappend ::clock_taps $tap
      }
    }
  }
  lappend ::clock_taps clock_north_net clock_copy_net
  foreach net [get_nets -quiet {clock_return_*_net clock_band_*_net}] {
    lappend ::clock_taps [get_full_name $net]
  }
}

proc tap_registers {} {
  sta::worst_slack_cmd max
  set registers {}
  foreach tap $::clock_taps {
    dict set registers $tap [registers_below $tap]
  }
  return $registers
}

# a tap's arrival is the mean over a sample of up to 64 of its registers
proc tap_sample {entries} {
  set step [expr {max(1, [llength $entries] / 64)}]
  set sample {}
  for {set index 0} {$index < [llength $entries]} {incr index $step} {
    lappend sample [lindex $entries $index 0]
  }
  return $sample
}

proc sample_arrival {pins {corner slow}} {
  return [mean [lmap pin $pins {corner_arrival $pin $corner}]]
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# The roots, by the net that each one's chain ends on: every tap with a
# sample of its registers, and every partition's clock pin with that
# partition's insertion at each corner.
proc clock_roots {corners} {
  set registers [tap_registers]
  set roots {}
  set offsets [dict create]
  foreach corner $corners {
    dict set offsets $corner 0.0
  }
  foreach tap $::clock_taps {
    dict set roots $tap [list [tap_sample [dict get $registers $tap]] $offsets]
  }
  foreach corner $corners {
    dict set offsets $corner [view_insertion $corner]
  }
  puts "clock_level: partition insertion [join [lmap corner $corners {format "%.1f ps at %s" \
    [expr {[dict get $offsets $corner] * 1e12}] [corner_label $corner]}] {, }]"
  set ::partition_roots {}
  for {set index 0} {$index < 6} {incr index} {
    set pin [get_pins u_limb$index/clk]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    dict set roots $net_name [list [list $pin] $offsets]
    lappend ::partition_roots $net_name
  }
  return $roots
}

# each root's arrival at each corner on the parasitics in force, its offset
# added
proc root_arrivals {roots} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {net_name entry} $roots {
    lassign $entry pins offsets
    dict for {corner offset} $offsets {
      dict set arrivals $net_name $corner [expr {[sample_arrival $pins $corner] + $offset}]
    }
  }
  return $arrivals
}

# the mean of the partitions' registers at each corner
proc partition_mean {arrivals} {
  set means {}
  foreach corner [dict keys [dict get $arrivals [lindex $::partition_roots 0]]] {
    dict set means $corner [mean [lmap net_name $::partition_roots {dict get $arrivals $net_name $corner}]]
  }
  return $means
}

proc add_offsets {roots extra} {
  dict map {net_name entry} $roots {
    lassign $entry pins offsets
    list $pins [dict map {corner offset} $offsets {
      expr {$offset + [dict get $extra $net_name $corner]}
    }]
  }
}

proc corner_label {corner} {
  return [dict get {slow SS fast FF typical TT} $corner]
}

# Each root against its target at each corner, and the spread of the roots.
# With verbose, a line for every root. A root after its target without a
# chain of its own is always named, since levelling cannot bring it back.
proc report_roots {label arrivals targets {verbose 0} {channel stdout}} {
  set corners [dict keys $targets]
  set worst {0.0 {}}
  set late 0
  foreach corner $corners {
    set offsets($corner) {}
  }
  dict for {net_name times} $arrivals {
    set line [format "clock_level, %s: %-28s" $label $net_name]
    set root_offsets {}
    foreach corner $corners {
      set offset [expr {[dict get $times $corner] - [dict get $targets $corner]}]
      lappend offsets($corner) $offset
      lappend root_offsets $offset
      append line [format " %s %7.1f ps (%+6.1f)," [corner_label $corner] \
        [expr {[dict get $times $corner] * 1e12}] [expr {$offset * 1e12}]]
    }
    set miss [tcl::mathfunc::max {*}[lmap offset $root_offsets {expr {abs($offset)}}]]
    if {$miss > [lindex $worst 0]} {
      set worst [list $miss $net_name]
    }
    set after [expr {[tcl::mathfunc::max {*}$root_offsets] > 0 && ![llength [delay_chain $net_name]]}]
    incr late $after
    if {$verbose || $after} {
      puts $channel [format "%s miss %.1f ps%s" $line [expr {$miss * 1e12}] [expr {$after ? ", after the target without a chain" : ""}]]
    }
  }
  set line "clock_level, $label:"
  foreach corner $corners {
    append line [format " %s target %.1f ps, roots %+.1f to %+.1f ps," [corner_label $corner] \
      [expr {[dict get $targets $corner] * 1e12}] [expr {[tcl::mathfunc::min {*}$offsets($corner)] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$offsets($corner)] * 1e12}]]
  }
  puts $channel [format "%s worst miss %.1f ps at %s, %d of %d roots after the target without a chain" $line \
    [expr {[lindex $worst 0] * 1e12}] [lindex $worst 1] $late [dict size $arrivals]]
}

# The delay buffers of a root's chain, from the one that drives the root's
# net upwards.
proc delay_chain {net_name} {
  set chain {}
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "clock_level: no net $net_name"
  }
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match clock_delay* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# the delay of one chained buffer at a corner, as the median over the inner
# buffers of the chains (those driven by and driving another chained buffer)
proc chain_step {corner} {
  sta::worst_slack_cmd max
  set steps {}
  foreach net_name [concat $::clock_taps $::partition_roots] {
    set chain [delay_chain $net_name]
    for {set index 1} {$index < [llength $chain] - 1} {incr index} {
      set lower [get_pins [[lindex $chain $index] getName]/Y]
      set upper [get_pins [[lindex $chain [expr {$index + 1}]] getName]/Y]
      lappend steps [expr {[corner_arrival $lower $corner] - [corner_arrival $upper $corner]}]
    }
  }
  if {![llength $steps]} {
    return {}
  }
  set steps [lsort -real $steps]
  return [lindex $steps [expr {[llength $steps] / 2}]]
}

# Buffers go in at the root end of a chain, where its links are a few
# microns long, so that the long net to the tap's leaf tree keeps its wire.
# A root without a chain is changed at its own net.
proc root_net {net_name} {
  set chain [delay_chain $net_name]
  if {![llength $chain]} {
    return $net_name
  }
  return [[[[lindex $chain end] findITerm A] getNet] getName]
}

proc add_delay {net_name count} {
  set link [root_net $net_name]
  set driver [get_pins -of_objects [get_nets $link] -filter "direction==output"]
  lassign [pin_location $driver] x y
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $link -location [list $x $y] \
      -buffer_name clock_delay -net_name clock_delay_net
  }
  return $link
}

# the count of chained buffers that leaves the smaller of the larger misses
# over the corners, and that miss
proc best_count {leads steps} {
  set wanted [tcl::mathfunc::max 0 {*}[dict values [dict map {corner lead} $leads {
    expr {$lead / [dict get $steps $corner]}
  }]]]
  set best {}
  for {set count 0} {$count <= int(ceil($wanted))} {incr count} {
    set miss [tcl::mathfunc::max {*}[dict values [dict map {corner lead} $leads {
      expr {abs($lead - $count * [dict get $steps $corner])}
    }]]]
    if {$best eq {} || $miss < [lindex $best 1] - 1e-13} {
      set best [list $count $miss]
    }
  }
  return $best
}

# Delay chains toward each corner's target, for up to the given number of
# rounds. Chains only grow. Between rounds, refresh is called with the nets
# that changed, to time them again; the caller times the last round's.
# Where no chain has an inner buffer to measure a step on, the root with the
# largest lead first gets a chain of three, which is safe because every tap
# of the top leads the partitions' registers by most of their insertion.
# Returns the buffers added, the steps and the changed nets.
proc level_roots {roots targets rounds refresh} {
  set corners [dict keys $targets]
  set added 0
  set changed {}
  if {![llength [chain_step [lindex $corners 0]]]} {
    set arrivals [root_arrivals $roots]
    set earliest {}
    dict for {net_name times} $arrivals {
      set lead [tcl::mathfunc::min {*}[lmap corner $corners {
        expr {[dict get $targets $corner] - [dict get $times $corner]}
      }]]
      if {$earliest eq {} || $lead > [lindex $earliest 1]} {
        set earliest [list $net_name $lead]
      }
    }
    set link [add_delay [lindex $earliest 0] 3]
    incr added 3
    lappend changed $link
    if {[llength $refresh]} {
      {*}$refresh [list $link]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set steps {}
    foreach corner $corners {
      dict set steps $corner [chain_step $corner]
    }
    set arrivals [root_arrivals $roots]
    set links {}
    set count_added 0
    dict for {net_name times} $arrivals {
      set leads [dict map {corner target} $targets {expr {$target - [dict get $times $corner]}}]
      lassign [best_count $leads $steps] count miss
      if {$count > 0} {
        puts [format "clock_level: %-28s +%d to a chain of %d, %.1f ps off" $net_name $count \
          [llength [delay_chain $net_name]] [expr {$miss * 1e12}]]
        lappend links [add_delay $net_name $count]
        incr count_added $count
      }
    }
    puts [format "clock_level: round %d, a chained buffer %s, %d buffers at %d roots" $round \
      [join [lmap corner $corners {format "%.1f ps at %s" [expr {[dict get $steps $corner] * 1e12}] \
        [corner_label $corner]}] " and "] $count_added [llength $links]]
    incr added $count_added
    lappend changed {*}$links
    if {![llength $links] || $round == $rounds - 1} {
      break
    }
    {*}$refresh $links
  }
  return [list $added $steps [lsort -unique $changed]]
}
