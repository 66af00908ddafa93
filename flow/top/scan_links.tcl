if {![info exists ::env(SCAN_ODB)] || ![file isfile $::env(SCAN_ODB)]} {
  puts "scan-links: FAIL, SCAN_ODB names no database"
  exit 1
}
read_db $::env(SCAN_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [box_center [[$iterm getInst] getBBox]]
  }
  return [list $x $y]
}

proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}]
}

# A buffer on a port's own net came with the port, not from repair.
proc port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  puts "scan-links: FAIL, no scan_out port"
  exit 1
}

# Each chain is walked back from scan_out to scan_in. A link runs from scan_in
# or a QN pin to the next SI pin or scan_out, and its length is the Manhattan
# distance between those two pins.
set failures 0
set flop_links {}
set total_flops 0
set total_links 0.0
set total_pins 0.0
set total_repeaters 0
set link_total_repeaters 0
set partition_chains {}
puts "chain  flops  longest link  flop links  scan_in  scan_out  repeaters  extent (um)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set load_point [box_center [$port getBBox]]
  set net [$port getNet]
  set links {}
  set repeaters 0
  set start ""
  set partition ""
  set visited [dict create]
  set xs {}
  set ys {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
          set start [$term getName]
          lappend links [list [distance [box_center [$term getBBox]] $load_point] $repeaters $start]
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      if {[dict exists $visited [$inst getName]]} {
        puts "scan-links: chain $chain passes [$inst getName] twice"
        break
      }
      dict set visited [$inst getName] 1
      lappend links [list [distance [pin_point $driver] $load_point] $repeaters [$inst getName] [pin_point $driver] $load_point]
      set repeaters 0
      set load_point [pin_point [$inst findITerm SI]]
      lassign [pin_point $driver] x y
      lappend xs $x
      lappend ys $y
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {![port_buffer $inst]} {
        incr repeaters
      }
      set net [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
      set partition [$inst getName]
      break
    } else {
      puts "scan-links: chain $chain reaches $master [$inst getName]/$pin"
      break
    }
  }
  if {$partition ne ""} {
    lappend partition_chains $chain
    continue
  }
  if {$start ne "scan_in\[$chain\]" || [llength $links] < 2} {
    puts "scan-links: FAIL, chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    incr failures
    continue
  }

  # links in shift order
  set links [lreverse $links]
  set input_link [lindex $links 0]
  set output_link [lindex $links end]
  set longest 0.0
  set sum 0.0
  set chain_repeaters [expr {[lindex $input_link 1] + [lindex $output_link 1]}]
  foreach link [lrange $links 1 end-1] {
    lassign $link length link_repeaters
    set sum [expr {$sum + $length}]
    set longest [expr {max($longest, $length)}]
    incr chain_repeaters $link_repeaters
    incr link_total_repeaters $link_repeaters
    lappend flop_links [list $length $link_repeaters $chain {*}[lrange $link 2 4]]
  }
  set flops [expr {[llength $links] - 1}]
  set bottom [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu}]
  set top [expr {double([tcl::mathfunc::max {*}$ys]) / $dbu}]
  set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  puts [format "%5d  %5d  %12.1f  %10.1f  %7.1f  %8.1f  %9d  %.0f x %.0f, y %.0f to %.0f" $chain $flops $longest \
    $sum [lindex $input_link 0] [lindex $output_link 0] $chain_repeaters $width [expr {$top - $bottom}] $bottom $top]
  incr total_flops $flops
  set total_links [expr {$total_links + $sum}]
  set total_pins [expr {$total_pins + [lindex $input_link 0] + [lindex $output_link 0]}]
  incr total_repeaters $chain_repeaters
}
if {[llength $partition_chains]} {
  puts "[llength $partition_chains] chains pass through the partitions and are not measured here"
}
puts [format "total  %5d flops, %.0f um of flop links, %.0f um of pin links, %d repeaters (%d on flop links)" \
  $total_flops $total_links $total_pins $total_repeaters $link_total_repeaters]

# longest flop links
set flop_links [lsort -real -decreasing -index 0 $flop_links]
foreach link [lrange $flop_links 0 9] {
  lassign $link length link_repeaters chain name from to
  puts [format "link %6.1f um, %d repeaters, chain %2d, (%.1f, %.1f) to (%.1f, %.1f), from %s" $length $link_repeaters \
    $chain {*}[lmap value [concat $from $to] {expr {double($value) / $dbu}}] $name]
}
foreach limit {10 20 50 100} {
  set over 0
  foreach link $flop_links {
    if {[lindex $link 0] > $limit} {
      incr over
    }
  }
  puts [format "flop links over %3d um: %d" $limit $over]
}

if {$failures} {
  puts "scan-links: FAIL"
  exit 1
}
puts "scan-links: [expr {$chain_count - [llength $partition_chains]}] chains measured"
