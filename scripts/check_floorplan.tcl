source [file join [file dirname [info script]] floorplan_common.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow setting $name is not set"
  }
  return $::env($name)
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc bus_bit {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

# one input and one output: buffers, inverters and delay cells that repair
# may put into a scan path or a clock net
proc single_stage {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

# the SI pins and scan_out ports that a net reaches through single stages
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        }
      } elseif {[llength [set stage [single_stage $inst]]]} {
        set next [[lindex $stage 1] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

# the port that a clock pin traces back to, through clock gates and single stages
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength [set stage [single_stage $inst]]]} {
      set iterm [lindex $stage 0]
    } else {
      return "[$inst getName]"
    }
  }
  return "none"
}

# The partition flow's 'make run' provides the flow settings. CHECK_ODB names
# the placed database and CHECK_SYNTH the synthesized one.
if {[catch {
  read_db [setting CHECK_ODB]
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db [setting CHECK_SYNTH]
} message]} {
  puts "FAIL inputs               $message"
  exit 2
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# macros, by bank and buffer
set macros {}
set north_edge [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]\.u_sram_([ab])\.} [$inst getName] -> bank buffer]} {
    error "check_floorplan: macro [$inst getName] names no bank and buffer"
  }
  dict set macros $bank $buffer $inst
  if {$bank < 8} {
    set north_edge [expr {min($north_edge, [[$inst getBBox] xMin])}]
  }
}
set band_low [$core yMin]
set band_high [$core yMax]
dict for {bank buffers} $macros {
  dict for {buffer inst} $buffers {
    if {$bank < 8} {
      set band_high [expr {min($band_high, [[$inst getBBox] yMin])}]
    } else {
      set band_low [expr {max($band_low, [[$inst getBBox] yMax])}]
    }
  }
}

# utilization and outline

check "utilization" {
  set target [setting CORE_UTILIZATION]
  set area 0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set start [expr {100.0 * $area / $core_area}]
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
      set placed [expr {$placed + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  list [expr {$target == 46 && abs($start - 46) <= 1.0}] \
    [format "setting %s%%, synthesized cells and macros %.1f%% of the core, placed %.1f%%" \
      $target $start [expr {100.0 * $placed / $core_area}]]
}

check "aspect ratio" {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  list [expr {abs($ratio / 1.5 - 1) <= 0.01}] \
    [format "die %s x %s um, %.3f:1 (3:2 within 1%%)" [microns [$die dx]] [microns [$die dy]] $ratio]
}

# macros

check "macro count" {
  set count 0
  dict for {bank buffers} $macros {
    incr count [dict size $buffers]
  }
  list [expr {$count == 32 && [dict size $macros] == 16}] "$count fakeram7_256x32 in [dict size $macros] banks"
}

check "macro rows" {
  set pitch [[$tech findLayer M4] getPitch]
  set problems {}
  dict for {bank buffers} $macros {
    dict for {buffer inst} $buffers {
      set box [$inst getBBox]
      if {$bank < 8} {
        set gap [expr {[$core yMax] - [$box yMax]}]
      } else {
        set gap [expr {[$box yMin] - [$core yMin]}]
      }
      if {$gap < 0 || $gap >= $pitch || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
        lappend problems "[$inst getName] [microns $gap] um off its core edge"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus]"
      }
    }
  }
  foreach row {0 8} {
    set previous ""
    for {set bank $row} {$bank < $row + 8} {incr bank} {
      set x [[[dict get $macros $bank a] getBBox] xMin]
      if {$previous ne "" && $x <= $previous} {
        lappend problems "bank $bank is not east of bank [expr {$bank - 1}]"
      }
      set previous $x
    }
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "banks 0-7 flush north, 8-15 flush south, west to east"}]
}

check "macro overlap" {
  set insts {}
  dict for {bank buffers} $macros {
    lappend insts {*}[dict values $buffers]
  }
  set problems {}
  foreach pair [overlapping $insts] {
    lassign $pair first second
    lappend problems "[$first getName] and [$second getName]"
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "overlap: [join $problems {; }]" : "none overlap"}]
}

check "macro on track" {
  set m4 [$tech findLayer M4]
  set offset [lindex [[$block findTrackGrid $m4] getGridY] 0]
  set pitch [$m4 getPitch]
  set problems {}
  dict for {bank buffers} $macros {
    dict for {buffer inst} $buffers {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set box [$iterm getBBox]
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($center - $offset) % $pitch} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
          break
        }
      }
    }
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "pins off the M4 tracks: [join $problems {, }]" : "every macro pin on an M4 track"}]
}

check "macro orientation" {
  set problems {}
  dict for {bank buffers} $macros {
    set a [dict get $buffers a]
    set b [dict get $buffers b]
    foreach inst [list $a $b] partner [list $b $a] {
      set box [$inst getBBox]
      set pin [[$inst findITerm {rd_out[0]}] getBBox]
      set toward_partner [expr {[[$partner getBBox] xMin] > [$box xMin] ? "east" : "west"}]
      set pin_side [expr {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
      set read_side [expr {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2 ? "north" : "south"}]
      set band_side [expr {$bank < 8 ? "south" : "north"}]
      if {$pin_side ne $toward_partner || $read_side ne $band_side} {
        lappend problems "[$inst getName] [$inst getOrient]"
      }
    }
    if {[[$a getBBox] xMin] > [[$b getBBox] xMin]} {
      lappend problems "bank $bank has B west of A"
    }
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "pins facing away from the channel or the band: [join $problems {, }]" : "A mirrored, pins face the channel, rd_out faces the band"}]
}

check "pin channels" {
  set problems {}
  set widths {}
  dict for {bank buffers} $macros {
    set a_box [[dict get $buffers a] getBBox]
    set b_box [[dict get $buffers b] getBBox]
    set channel [list [$a_box xMax] [$a_box yMin] [$b_box xMin] [$a_box yMax]]
    set width [expr {[$b_box xMin] - [$a_box xMax]}]
    lappend widths [microns $width]
    if {abs($width - 6.0 * [$block getDbUnitsPerMicron]) > 0.5 * [$block getDbUnitsPerMicron]} {
      lappend problems "bank $bank channel [microns $width] um"
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= [lindex $channel 0] && [$box yMin] <= [lindex $channel 1] &&
          [$box xMax] >= [lindex $channel 2] && [$box yMax] >= [lindex $channel 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems "bank $bank channel has no placement blockage"
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < [lindex $channel 2] && [$box xMax] > [lindex $channel 0] &&
          [$box yMin] < [lindex $channel 3] && [$box yMax] > [lindex $channel 1]} {
        lappend problems "bank $bank channel holds row [$row getName]"
        break
      }
    }
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "16 channels of [lindex [lsort -real $widths] 0] to [lindex [lsort -real $widths] end] um, blocked, no rows"}]
}

check "macro keep-out" {
  set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set zones {}
  dict for {bank buffers} $macros {
    set a_box [[dict get $buffers a] getBBox]
    set b_box [[dict get $buffers b] getBBox]
    lappend zones [list \
      [expr {min([$a_box xMin], [$b_box xMin]) - $halo}] [expr {min([$a_box yMin], [$b_box yMin]) - $halo}] \
      [expr {max([$a_box xMax], [$b_box xMax]) + $halo}] [expr {max([$a_box yMax], [$b_box yMax]) + $halo}]]
  }
  set problems {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend problems [$inst getName]
        break
      }
    }
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] cells within 2 um of a macro pair, first [lindex $problems 0]" : "no cell within 2 um of a macro pair"}]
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
    set want [expr {[string match in_* $name] ? "west" : [string match out_* $name] ? "east" : "north"}]
    set layer [expr {$want eq "north" ? "M5" : "M4"}]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend problems "$name unplaced"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set side [die_edge $die $box]
        if {$side ne $want || [[$box getTechLayer] getName] ne $layer} {
          lappend problems "$name on the $side edge on [[$box getTechLayer] getName]"
        } elseif {$want ne "north" && ([$box yMin] < $band_low || [$box yMax] > $band_high)} {
          lappend problems "$name outside the band, at y [microns [$box yMin]] um"
        } elseif {$want eq "north" && [$box xMax] > $north_edge} {
          lappend problems "$name over the north row, at x [microns [$box xMin]] um"
        }
      }
    }
    dict incr counts $want
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] misplaced: [join [lrange $problems 0 2] {; }]" : "west [dict get $counts west] in the band, east [dict get $counts east] in the band, north [dict get $counts north] west of the north row"}]
}

check "pin lanes" {
  set problems {}
  foreach {side data valid first} {west in_data in_valid in_first east out_data out_valid out_first} {
    set placed {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match "$data\\\[*" $name]} {
        set slot [expr {[bus_bit $name] / 32}]
        set slot [expr {$slot < 8 ? $slot : $slot + 1}]
      } elseif {$name eq $valid || $name eq $first} {
        set slot 8
      } else {
        continue
      }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend placed [list [expr {-[$box yMin]}] $slot $name]
    }
    set previous 0
    foreach entry [lsort -integer -index 0 $placed] {
      lassign $entry y slot name
      if {$slot < $previous} {
        lappend problems "$name is out of lane order on the $side edge"
      }
      set previous $slot
    }
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "lanes 0-7 under the north row, valid and first, lanes 8-15 above the south row, on both edges"}]
}

# layers

check "routing layers" {
  set problems {}
  if {[setting MAX_ROUTING_LAYER] ne "M6"} {
    lappend problems "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER]"
  }
  set top [[$tech findLayer M6] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {[$layer getName] ne "M6"} {
            lappend problems "supply pin [$bterm getName] on [$layer getName]"
          }
        } elseif {[$layer getRoutingLevel] > $top} {
          lappend problems "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
          lappend problems "[$net getName] has metal on [$layer getName]"
          break
        }
      }
    }
  }
  foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      lappend problems "no $supply pins"
    }
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "signals to M6, grid to M6, VDD and VSS pins on M6"}]
}

# legality and supplies

check "legal placement" {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  set legal [expr {![catch {check_placement} message]}]
  list [expr {$unplaced == 0 && $legal}] \
    [expr {$legal ? "$unplaced unplaced, check_placement clean" : "$unplaced unplaced, check_placement: $message"}]
}

check "supplies" {
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
      lappend problems "$supply grid: $message"
    }
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] faults: [join [lrange $problems 0 2] {; }]" : "every supply pin on VDD or VSS, both grids in one piece"}]
}

# scan chains

check "scan chains" {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] 0
    }
  }
  set problems {}
  set lengths {}
  set roots {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set domains {}
    set ended 0
    while {$net ne "NULL" && $length <= [dict size $flops]} {
      set loads [scan_loads $net]
      set next [lsearch -all -inline -index 0 $loads flop]
      set exits [lmap entry [lsearch -all -inline -index 0 $loads port] {lindex $entry 1}]
      if {"scan_out\[$chain\]" in $exits} {
        set ended [expr {![llength $next]}]
        if {[llength $next]} {
          lappend problems "chain $chain forks at scan_out\[$chain\]"
        }
        break
      }
      if {[llength $next] != 1} {
        lappend problems "chain $chain breaks after $length flops, with [llength $next] scan loads"
        break
      }
      set flop [lindex $next 0 1]
      set name [$flop getName]
      if {[dict get $flops $name]} {
        lappend problems "chain $chain passes $name twice"
        break
      }
      dict set flops $name 1
      incr length
      dict set domains [clock_root [$flop findITerm CLK]] 1
      set net [[$flop findITerm QN] getNet]
    }
    if {$ended && $length > 512} {
      lappend problems "chain $chain has $length flops"
    }
    if {$ended && [dict size $domains] != 1} {
      lappend problems "chain $chain spans clocks [dict keys $domains]"
    }
    if {!$ended && ![string match "chain $chain *" [lindex $problems end]]} {
      lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
    set roots [concat $roots [dict keys $domains]]
  }
  set missing [llength [lsearch -all [dict values $flops] 0]]
  if {$missing} {
    lappend problems "$missing of [dict size $flops] scan flops in no chain"
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "8 chains of [join $lengths {, }] flops, each on one clock ([join [lsort -unique $roots] {, }])"}]
}

finish check_floorplan
