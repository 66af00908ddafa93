set block [ord::get_db_block]
set core [$block getCoreArea]
set limb_top [[[$block findInst u_limb0] getBBox] yMax]

# The north units would drift towards the mid-height valid pins and the
# partitions they feed, so they are held in the north strip. The region
# leaves 2.7 um under the north edge and 2.7 um over the halo of u_limb0 to
# the cells outside the group (port buffers, feed buffers), because neither
# the placer nor the legalizer puts those inside a region.
set band [ord::microns_to_dbu 2.7]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set region [odb::dbRegion_create $block north_units]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {$limb_top + $halo + $band}] [$core xMax] [expr {[$core yMax] - $band}]
set group [odb::dbGroup_create $region north_units]

# The sequencer's copy of the west staging control samples the mid-height
# valid pin, so it stays out of this region and gets its own beside that pin.
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_sequencer/u_copy/} [$inst getName]]} continue
  if {[regexp {^(u_reg_port|u_reg_file|u_galois|u_sequencer|u_mbist|u_core_reset|u_reg_reset)/|^north_rst_n_} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "regions: no north unit found"
}
puts "regions: $members cells in the north strip"

# The fail bits of each partition return north through two registers, held
# in the channels at about one and two thirds of the way, beside the
# partitions' fail pins near the west end. Registers bound for one channel
# share its region, because regions must not overlap. With five groups in the
# channel above u_limb1 and regions 40 um wide, global route overflowed there,
# so no channel takes more than three groups, over 120 um.
set rows {}
foreach {index near_row far_row} {1 1 0  2 1 0  3 2 1  4 3 2  5 3 2} {
  dict lappend rows $near_row [format {^g_slice\[%d\]\.u_return/near\[} $index]
  dict lappend rows $far_row [format {^g_slice\[%d\]\.u_return/fail_out\[} $index]
}

# A region takes the lower half of its channel, so that the repair buffers
# of the nets that cross the channel keep rows within reach of legalization.
# Registers bound for channel 0 join the north units instead, since the band
# under the north strip holds the first slice's feed.
set limb_left [[[$block findInst u_limb0] getBBox] xMin]
set region_right [expr {$limb_left + [ord::microns_to_dbu 120]}]
set held 0
dict for {row patterns} $rows {
  if {$row == 0} {
    set group [$block findGroup north_units]
  } else {
    set bottom [expr {[[[$block findInst u_limb$row] getBBox] yMax] + $halo}]
    set ceiling [expr {[[[$block findInst u_limb[expr {$row - 1}]] getBBox] yMin] - $halo}]
    set top [expr {$bottom + ($ceiling - $bottom) / 2}]
    set region [odb::dbRegion_create $block return_$row]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $limb_left $bottom $region_right $top
    set group [odb::dbGroup_create $region return_$row]
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        $group addInst $inst
        incr held
      }
    }
  }
}
if {$held != 5 * 2 * 32} {
  error "regions: $held return registers held, against [expr {5 * 2 * 32}]"
}
puts "regions: $held return registers held in the channels and the north strip"
