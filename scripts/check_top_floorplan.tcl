source [file join [file dirname [info script]] floorplan_common.tcl]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# a setting of the top's flow, as config.mk exports it
proc flow_setting {name} {
  set file [open $::flow_config]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)\\s*\$" $text -> value]} {
    error "$::flow_config sets no $name"
  }
  return $value
}

# groups of values, split where neighbours lie more than gap apart
proc clusters {values gap} {
  set groups {}
  set group {}
  foreach value [lsort -real -unique $values] {
    if {[llength $group] && $value - [lindex $group end] > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $value
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# index of the center within reach of a value, or -1
proc site {centers value reach} {
  for {set index 0} {$index < [llength $centers]} {incr index} {
    if {abs([lindex $centers $index] - $value) <= $reach} {
      return $index
    }
  }
  return -1
}

# partition outline in um
proc limb_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_config [file join $root flow aut_top config.mk]
set placed_only [expr {[info exists ::env(PLACED)] && $::env(PLACED) eq "1"}]
set bumps_file [file join $root signoff aut_top.bumps.toml]
if {[info exists ::env(BUMPS)] && $::env(BUMPS) ne ""} {
  set bumps_file $::env(BUMPS)
}

if {[catch {
  if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
    error "ODB names no database"
  }
  if {![file readable $::env(ODB)]} {
    error "cannot read $::env(ODB)"
  }
  read_db $::env(ODB)
  set block [ord::get_db_block]
  if {[$block getName] ne "aut_top"} {
    error "$::env(ODB) holds [$block getName], not aut_top"
  }
} message]} {
  puts "FAIL inputs               $message"
  exit 2
}

set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

set limbs {}
for {set index 0} {$index < 6} {incr index} {
  set inst [$block findInst u_limb$index]
  if {$inst ne "NULL"} {
    dict set limbs $index $inst
  }
}

# outline

check "die outline" {
  set problems {}
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    lappend problems "origin at ([microns [$die xMin]], [microns [$die yMin]]) um"
  }
  if {abs($die_width - 267.84) > 0.001 || abs($die_height - 937.44) > 0.001} {
    lappend problems "not the frozen 267.840 x 937.440 um"
  }
  if {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
    lappend problems "core outside the die"
  }
  list [expr {![llength $problems]}] [format "die %.3f x %.3f um, core %.3f x %.3f um%s" \
    $die_width $die_height [microns [$core dx]] [microns [$core dy]] \
    [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]]
}

check "aspect ratio" {
  set ratio [expr {$die_height / $die_width}]
  list [expr {$ratio >= 3.3 && $ratio <= 3.7}] [format "%.3f:1 height to width (3.3 to 3.7)" $ratio]
}

check "die area" {
  set area [expr {$die_width * $die_height}]
  list [expr {abs($area - 251084) <= 0.5}] [format "%.1f um2 (frozen at 251,084 um2)" $area]
}

# partitions

check "partition stack" {
  set problems {}
  if {[dict size $limbs] != 6} {
    lappend problems "[dict size $limbs] of u_limb0 to u_limb5 found"
  }
  set orients {}
  set columns {}
  set previous ""
  dict for {index inst} $limbs {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "aut_limb"} {
      lappend problems "$name is a [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    dict incr orients [$inst getOrient]
    dict incr columns [[$inst getBBox] xMin]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name outside the core"
    }
    if {$previous ne "" && [$box yMin] >= [[$previous getBBox] yMin]} {
      lappend problems "$name is not south of [$previous getName]"
    }
    set previous $inst
  }
  if {[dict size $orients] > 1} {
    lappend problems "orientations [dict keys $orients]"
  }
  if {[dict size $columns] > 1} {
    lappend problems "west edges at [lmap x [dict keys $columns] {format %.3f [microns $x]}] um"
  }
  if {![llength $problems]} {
    set west [microns [lindex [dict keys $columns] 0]]
    list 1 [format "6 aut_limb in one column at x %.3f um, all %s, u_limb0 north to u_limb5 south" $west [dict keys $orients]]
  } else {
    list 0 [join $problems "; "]
  }
}

check "partition overlap" {
  set problems {}
  foreach pair [overlapping [dict values $limbs]] {
    lassign $pair first second
    set one [$first getBBox]
    set other [$second getBBox]
    set depth [expr {min([$one yMax], [$other yMax]) - max([$one yMin], [$other yMin])}]
    lappend problems [format "%s and %s by %.3f um" [$first getName] [$second getName] [microns $depth]]
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "overlap: [join $problems {; }]" : "none overlap"}]
}

check "channels" {
  set heights {}
  set problems {}
  for {set index 0} {$index < 5} {incr index} {
    lassign [limb_box [dict get $limbs $index]] - upper_bottom
    lassign [limb_box [dict get $limbs [expr {$index + 1}]]] - - - lower_top
    set height [expr {$upper_bottom - $lower_top}]
    lappend heights [format %.3f $height]
    if {$height > 10 || $height < 0} {
      lappend problems [format "u_limb%d to u_limb%d %.3f um" $index [expr {$index + 1}] $height]
    }
  }
  list [expr {![llength $problems]}] [format "%s um (at most 10 um)%s" [join $heights ", "] \
    [expr {[llength $problems] ? ", out of range: [join $problems {, }]" : ""}]]
}

check "strips" {
  set west Inf
  set east Inf
  set north Inf
  set south Inf
  dict for {index inst} $limbs {
    lassign [limb_box $inst] x_min y_min x_max y_max
    set west [expr {min($west, $x_min - [microns [$core xMin]])}]
    set east [expr {min($east, [microns [$core xMax]] - $x_max)}]
    set north [expr {min($north, [microns [$core yMax]] - $y_max)}]
    set south [expr {min($south, $y_min - [microns [$core yMin]])}]
  }
  list [expr {min($west, $east, $north, $south) >= 0}] \
    [format "from the core edges: west %.3f um, east %.3f um, north %.3f um, south %.3f um" $west $east $north $south]
}

check "utilization" {
  set free [expr {double([$core dx]) * [$core dy]}]
  dict for {index inst} $limbs {
    set box [$inst getBBox]
    set free [expr {$free - double([$box getDX]) * [$box getDY]}]
  }
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    incr count
  }
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  list [expr {$free > 0 && $count > 0}] \
    [format "%.1f%%, %d cells of %.0f um2 on %.0f um2 of core outside the partitions" \
      [expr {100 * $area / $free}] $count [expr {$area / $scale}] [expr {$free / $scale}]]
}

# Each slice's catch registers stand in the channel over their partition,
# within the 35 um band centred on its fail pins. The placed database names
# them g_slice[N].u_feed/bist_fail_out[K], the final one
# g_slice[N].u_feed.bist_fail_out[K]; both forms are matched.
check "catch registers" {
  set problems {}
  set held 0
  dict for {index inst} $limbs {
    set limb_box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[string match {bist_fail\[*} [[$iterm getMTerm] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend pins $x
      }
    }
    if {[llength $pins] != 32} {
      lappend problems "u_limb$index has [llength $pins] fail pins"
      continue
    }
    set middle [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2.0}]
    set ceiling [expr {$index == 0 ? [$core yMax] : [[[dict get $limbs [expr {$index - 1}]] getBBox] yMin]}]
    set count 0
    foreach register [$block getInsts] {
      if {![regexp [format {^g_slice\[%d\]\.u_feed[./]bist_fail_out\[\d+\]} $index] [string map {\\ {}} [$register getName]]]} {
        continue
      }
      incr count
      set box [$register getBBox]
      set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {[$box yMin] < [$limb_box yMax] || [$box yMax] > $ceiling || abs($center - $middle) > [$block getDbUnitsPerMicron] * 17.5} {
        lappend problems [format "%s at (%.2f, %.2f) um, off the band over u_limb%d's fail pins" [$register getName] \
          [microns [$box xMin]] [microns [$box yMin]] $index]
      }
    }
    if {$count != 32} {
      lappend problems "$count catch registers of slice $index"
    }
    incr held $count
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ?
    "[llength $problems] problems: [join [lrange $problems 0 2] {; }]" :
    "$held catch registers, each slice's within 17.5 um of the middle of its partition's fail pins, in the channel over it"}]
}

# pins

check "pin sides" {
  set problems {}
  set counts {west 0 east 0 north 0}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match west_* $name]} {
      set want west
    } elseif {[string match east_* $name]} {
      set want east
    } elseif {[regexp {^(clk|rst_n|reg_\w+|scan_\w+)(\[\d+\])?$} $name]} {
      set want north
    } else {
      lappend problems "$name has no side"
      continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend problems "$name unplaced"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set side [die_edge $die $box]
        if {$side ne $want} {
          lappend problems "$name on the $side edge"
        }
      }
    }
    dict incr counts $want
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ?
    "[llength $problems] misplaced: [join [lrange $problems 0 2] {; }]" :
    "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north]"}]
}

check "data pin rows" {
  set problems {}
  set count 0
  set offset 0.0
  foreach {port limb_pin} {west_data in_data east_data out_data} {
    dict for {index inst} $limbs {
      lassign [limb_box $inst] - y_min - y_max
      for {set bit 0} {$bit < 512} {incr bit} {
        set name "$port\[[expr {512 * $index + $bit}]\]"
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
          lappend problems "$name missing or unplaced"
          continue
        }
        set box [$bterm getBBox]
        set y [microns [$box yCenter]]
        if {[microns [$box yMin]] < $y_min || [microns [$box yMax]] > $y_max} {
          lappend problems [format "%s at y %.3f um, outside u_limb%d (%.3f to %.3f um)" $name $y $index $y_min $y_max]
          continue
        }
        set iterm [$inst findITerm "$limb_pin\[$bit\]"]
        if {$iterm ne "NULL"} {
          set offset [expr {max($offset, abs($y - [microns [[$iterm getBBox] yCenter]]))}]
        }
        incr count
      }
    }
  }
  list [expr {![llength $problems] && $count == 6144}] [expr {[llength $problems] ?
    "[llength $problems] off their partition: [join [lrange $problems 0 2] {; }]" :
    [format "%d data pins within their partition's rows, at most %.3f um from the partition pin" $count $offset]}]
}

# layers

check "signal layers" {
  set top_level [[$tech findLayer M7] getRoutingLevel]
  set problems {}
  set setting [flow_setting MAX_ROUTING_LAYER]
  if {$setting ne "M7"} {
    lappend problems "MAX_ROUTING_LAYER is $setting"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set wired 0
  set levels {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set high ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        dict set levels [$layer getRoutingLevel] 1
        if {[$layer getRoutingLevel] > $top_level} {
          set high [$layer getName]
        }
      }
      incr wired
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr wired
      $decoder begin $wire
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_VIA} {
          set layer [[$decoder getVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
          set layer [[$decoder getTechVia] getTopLayer]
        } else {
          set layer [$decoder getLayer]
        }
        if {$layer eq "NULL"} {
          continue
        }
        dict set levels [$layer getRoutingLevel] 1
        if {[$layer getRoutingLevel] > $top_level} {
          set high [$layer getName]
        }
      }
    }
    if {$high ne ""} {
      lappend problems "[$net getName] on $high"
    }
  }
  set highest [tcl::mathfunc::max 0 {*}[dict keys $levels]]
  if {!$wired && !$placed_only} {
    lappend problems "no signal wires, and the database is not given as placed (PLACED=1)"
  }
  if {[llength $problems]} {
    list 0 "faults ([llength $problems]): [join [lrange $problems 0 2] {; }]"
  } elseif {!$wired} {
    list 1 "N/A: not routed (pins and MAX_ROUTING_LAYER within M7)"
  } else {
    list 1 "$wired signal nets wired, the highest on M$highest, pins within M7"
  }
}

check "power layers" {
  set problems {}
  set straps {}
  foreach net [$block getNets] {
    set supply [expr {[$net getName] in {VDD VSS} && [$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} {
          continue
        }
        if {!$supply} {
          lappend problems "[$net getName] on $layer"
          break
        }
        dict incr straps "[$net getName] $layer"
      }
    }
  }
  foreach key {{VDD M8} {VSS M8} {VDD M9} {VSS M9}} {
    if {![dict exists $straps $key]} {
      lappend problems "no [lindex $key 0] straps on [lindex $key 1]"
    }
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ?
    [join [lrange $problems 0 3] "; "] :
    "M8 and M9 carry only VDD and VSS ([join [lmap key [lsort [dict keys $straps]] {string cat $key " " [dict get $straps $key]}] {, }] shapes)"}]
}

# bump array

set points {}
set bumps_error ""
if {[catch {
  set file [open $bumps_file]
  set net ""
  foreach line [split [read $file] "\n"] {
    regexp {^\s*sources\.(\w+)\s*=} $line -> net
    foreach {- layer x y} [regexp -all -inline {\[\s*["']([^"']+)["']\s*,\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]} $line] {
      if {$net eq ""} {
        error "a point outside any sources list"
      }
      lappend points [list $net $layer $x $y]
    }
  }
  close $file
  if {![llength $points]} {
    error "no feed points"
  }
} message]} {
  set bumps_error "$bumps_file: $message"
}

# Points are grouped into bump rows and columns by their spread. A bump's
# points lie within its pad, and bumps stand a pitch apart, so a gap wider
# than the pad separates two bumps.
check "bump array" {
  if {$bumps_error ne ""} {
    error $bumps_error
  }
  set pitch 50.0
  set pad [flow_setting TOP_BUMP_PAD]
  set problems {}
  set columns [clusters [lmap point $points {lindex $point 2}] $pad]
  set rows [clusters [lmap point $points {lindex $point 3}] $pad]

  # A bump's centre lies within half a pad of each of its feed points, and
  # the straps under a pad are not centred on it, so the first bump's centre
  # is narrowed down over all bumps of the axis on the one pitch.
  foreach axis {column row} {
    set low -1e9
    set high 1e9
    set i 0
    foreach group [set ${axis}s] {
      set low [expr {max($low, [lindex $group end] - $pad / 2.0 - $i * $pitch)}]
      set high [expr {min($high, [lindex $group 0] + $pad / 2.0 - $i * $pitch)}]
      if {$low > $high} {
        lappend problems [format "%s %d fits no %.0f um pitch with the ones before" $axis $i $pitch]
        break
      }
      incr i
    }
    set first [expr {($low + $high) / 2.0}]
    set ${axis}_centers {}
    for {set i 0} {$i < [llength [set ${axis}s]]} {incr i} {
      lappend ${axis}_centers [expr {$first + $i * $pitch}]
    }
  }
  set sites {}
  foreach point $points {
    lassign $point net layer x y
    if {$net ni {VDD VSS}} {
      lappend problems "a point of $net"
      continue
    }
    if {$layer ne "M9"} {
      lappend problems "a $net point on $layer"
    }
    set column [site $column_centers $x [expr {$pad / 2.0}]]
    set row [site $row_centers $y [expr {$pad / 2.0}]]
    if {$column < 0 || $row < 0} {
      lappend problems [format "%s point (%.3f, %.3f) under no bump" $net $x $y]
      continue
    }
    dict set sites "$column $row" $net 1
  }
  set counts {VDD 0 VSS 0}
  for {set column 0} {$column < [llength $column_centers]} {incr column} {
    for {set row 0} {$row < [llength $row_centers]} {incr row} {
      if {![dict exists $sites "$column $row"]} {
        lappend problems "no bump at column $column, row $row"
        continue
      }
      set nets [dict keys [dict get $sites "$column $row"]]
      if {[llength $nets] != 1} {
        lappend problems "column $column, row $row feeds [join $nets { and }]"
        continue
      }
      dict incr counts $nets
      foreach {east north} [list [expr {$column + 1}] $row $column [expr {$row + 1}]] {
        if {[dict exists $sites "$east $north" $nets]} {
          lappend problems "column $column, row $row and its neighbour at $east, $north are both $nets"
        }
      }
    }
  }
  set west [lindex $column_centers 0]
  set east [expr {$die_width - [lindex $column_centers end]}]
  set south [lindex $row_centers 0]
  set north [expr {$die_height - [lindex $row_centers end]}]
  foreach margin [list $west $east $south $north] edge {west east south north} {
    if {$margin < 0 || $margin > $pitch} {
      lappend problems [format "%.3f um from the %s edge to the outer bumps" $margin $edge]
    }
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ?
    "faults ([llength $problems]): [join [lrange $problems 0 2] {; }]" :
    [format "%d x %d checkerboard at %.0f um, VDD %d, VSS %d, edge margins west %.2f east %.2f south %.2f north %.2f um" \
      [llength $column_centers] [llength $row_centers] $pitch [dict get $counts VDD] [dict get $counts VSS] \
      $west $east $south $north]}]
}

check "bump straps" {
  if {$bumps_error ne ""} {
    error $bumps_error
  }
  set scale [$block getDbUnitsPerMicron]
  foreach net_name {VDD VSS} {
    set bump_straps($net_name) {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend bump_straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set problems {}
  foreach point $points {
    lassign $point net layer x y
    if {$net ni {VDD VSS}} {
      lappend problems "a point of $net"
      continue
    }
    set x [expr {round($x * $scale)}]
    set y [expr {round($y * $scale)}]
    set found 0
    foreach strap $bump_straps($net) {
      lassign $strap x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend problems [format "%s point (%.3f, %.3f) on no M9 strap of %s" $net [expr {$x / double($scale)}] [expr {$y / double($scale)}] $net]
    }
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ?
    "[llength $problems] of [llength $points] off: [join [lrange $problems 0 2] {; }]" :
    "[llength $points] feed points of [file tail $bumps_file], each on an M9 strap of its net"}]
}

finish check_top_floorplan
