# The sequencer's copy of the west control samples west_valid and west_first
# in the same cycle as the staging groups, and its outputs have a whole cycle
# to reach the north, about 450 um away. It is held in a small region of the
# west strip 150 um north of those pins, which splits the run between the two
# cycles. Level with the pins, the path from its first flop to the frame
# counter in the north missed setup by 88 ps at SS on global-route
# parasitics, 469 ps of it in the wire, while its inputs come 380 ps into the
# cycle and had some 450 ps to spare (top-grt-5, try 16).
set copy_north [ord::microns_to_dbu 150]
set block [ord::get_db_block]
set core [$block getCoreArea]

set pin_y {}
foreach name {west_valid west_first} {
  set term [$block findBTerm $name]
  if {$term eq "NULL" || [$term getFirstPinPlacementStatus] eq "NONE"} {
    error "copy_region: $name has no place"
  }
  set box [$term getBBox]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set center_y [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2 + $copy_north}]

# 10 um wide and 32 rows tall, well clear of the partitions
set half_height [ord::microns_to_dbu 4.32]
set width [ord::microns_to_dbu 10]
set x_min [$core xMin]
set x_max [expr {$x_min + $width}]
set limb_left [[[$block findInst u_limb0] getBBox] xMin]
if {$x_max > $limb_left - $width} {
  error "copy_region: the west strip is too narrow for the region"
}
set region [odb::dbRegion_create $block west_copy]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x_min [expr {$center_y - $half_height}] $x_max [expr {$center_y + $half_height}]
set group [odb::dbGroup_create $region west_copy]

# The copy's start term (bist_start) is combinational from the north's
# bist_ready, and the north reads it in the same cycle. Gates with a path
# out of the copy therefore join the north units, so that no path runs to
# the pins and back. The copy's registers and the rest of its logic stay
# by the pins.
set copy_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_sequencer/u_copy/} [$inst getName]]} {
    dict set copy_cells [$inst getName] $inst
  }
}
set north {}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $copy_cells {
    if {[dict exists $north $name] || [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set load_name [[$load getInst] getName]
        if {![$load isInputSignal]} continue
        if {![dict exists $copy_cells $load_name] || [dict exists $north $load_name]} {
          dict set north $name 1
          set changed 1
        }
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        dict set north $name 1
        set changed 1
      }
    }
  }
}

set north_group [$block findGroup north_units]
set members 0
dict for {name inst} $copy_cells {
  if {[dict exists $north $name]} {
    $north_group addInst $inst
  } else {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "copy_region: no cell of u_sequencer/u_copy"
}
puts [format "copy_region: %d cells within 4.32 um of y = %.2f um at the west edge, %d gates in the north" \
  $members [ord::dbu_to_microns $center_y] [dict size $north]]

# The fail bits of each partition return north through two registers, at
# about one and two thirds of the way in the channels. Each slice's registers
# stand fixed in a band of their own, 35 um wide, east of the fail pins, so
# that the slices' wires run north side by side over the partitions: 16 to a
# row on two rows near the foot of the channel, 2.052 um apart, which leaves
# room for the wider scan flop. Sharing one region at the partitions' west
# end, the return wires and the feeds overflowed global route there, and
# regions across the channels kept the repair buffers of crossing nets out of
# reach of legalization. Registers bound for the north strip join the north
# units, since the band under the strip holds u_limb0's feed. They are placed
# here, after the macro placer, which refuses fixed cells.
set limb_left [[[$block findInst u_limb0] getBBox] xMin]
set band_width [ord::microns_to_dbu 35]
set step [ord::microns_to_dbu 2.052]
set block [ord::get_db_block]

proc registers_named {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> bit]} {
      lappend members [list $bit $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $members] {lindex $entry 1}]
}

# 32 registers fixed in the channel over u_limb<row>, 16 to a row on the
# channel's second and fourth rows from left, skipping the tap cells with
# two sites either side
proc hold_in_channel {members row left band_width step} {
  set block [ord::get_db_block]
  set bottom [[[$block findInst u_limb$row] getBBox] yMax]
  if {$row == 0} {
    set ceiling [[$block getCoreArea] yMax]
  } else {
    set ceiling [[[$block findInst u_limb[expr {$row - 1}]] getBBox] yMin]
  }
  set channel_rows {}
  foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $ceiling && [$box xMin] <= $left && [$box xMax] >= $left + $band_width} {
      lappend channel_rows [list [$box yMin] $site_row]
    }
  }
  set channel_rows [lsort -integer -index 0 $channel_rows]
  if {[llength $channel_rows] < 4} {
    error "place_prepare: channel $row has [llength $channel_rows] rows under the band at [ord::dbu_to_microns $left] um"
  }
  foreach inst $members position [lsearch -all [lrepeat 32 x] x] {
    set site_row [lindex $channel_rows [expr {1 + 2 * ($position / 16)}] 1]
    set row_box [$site_row getBBox]
    set origin [$row_box xMin]
    set site [[$site_row getSite] getWidth]
    if {$position % 16 == 0} {
      set cursor $left
      set taps {}
      foreach tap [$block getInsts] {
        if {![string match TAPCELL* [[$tap getMaster] getName]]} continue
        set tap_box [$tap getBBox]
        if {[$tap_box yMin] == [$row_box yMin] && [$tap_box xMax] > $left && [$tap_box xMin] < $left + 2 * $band_width} {
          lappend taps [list [expr {[$tap_box xMin] - 2 * $site}] [expr {[$tap_box xMax] + 2 * $site}]]
        }
      }
    }
    set x [expr {$origin + (($cursor - $origin + $site - 1) / $site) * $site}]
    foreach tap [lsort -integer -index 0 $taps] {
      lassign $tap tap_left tap_right
      if {$x < $tap_right && $x + $step > $tap_left} {
        set x [expr {$origin + (($tap_right - $origin + $site - 1) / $site) * $site}]
      }
    }
    $inst setOrient [$site_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set cursor [expr {$x + $step}]
  }
}

set held 0
foreach {index near_row far_row} {1 1 0  2 1 0  3 2 1  4 3 2  5 3 2} {
  set left [expr {$limb_left + [ord::microns_to_dbu 41] + ($index - 1) * $band_width}]
  foreach stage {near fail_out} row [list $near_row $far_row] {
    set members [registers_named [format {^g_slice\[%d\]\.u_return/%s\[(\d+)\]} $index $stage]]
    if {[llength $members] != 32} {
      error "place_prepare: [llength $members] $stage registers of slice $index, against 32"
    }
    if {$row == 0} {
      foreach inst $members {
        [$block findGroup north_units] addInst $inst
      }
    } else {
      hold_in_channel $members $row $left $band_width $step
    }
    incr held [llength $members]
  }
}
if {$held != 5 * 2 * 32} {
  error "place_prepare: $held return registers placed, against [expr {5 * 2 * 32}]"
}
puts "place_prepare: $held return registers fixed in the channels or held in the north strip"

# Each slice's catch registers stand in the channel over its partition's
# fail pins, in a band centred on them, so that the catch hangs from one
# tap and each hop of the return keeps to the table. Placed freely, 30 of
# slice 5's 32 sat two channels north beside their near registers.
foreach index {0 1 2 3 4 5} {
  set members [registers_named [format {^g_slice\[%d\]\.u_feed/bist_fail_out\[(\d+)\]} $index]]
  if {[llength $members] != 32} {
    error "place_prepare: [llength $members] catch registers of slice $index, against 32"
  }
  set pins {}
  foreach iterm [[$block findInst u_limb$index] getITerms] {
    if {[string match {bist_fail\[*} [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend pins $x
    }
  }
  if {[llength $pins] != 32} {
    error "place_prepare: u_limb$index has [llength $pins] fail pins, against 32"
  }
  set middle [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
  set left [expr {max([[[$block findInst u_limb$index] getBBox] xMin], $middle - $band_width / 2)}]
  hold_in_channel $members $index $left $band_width $step
}
puts "place_prepare: 192 catch registers fixed over the partitions' fail pins"

