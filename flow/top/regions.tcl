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
# in the channels at about one and two thirds of the way. Each slice's
# registers keep to a band of their own, 35 um wide, east of the fail pins,
# so that the slices' wires run north side by side over the partitions. With
# the slices' groups sharing one region at the partitions' west end, their
# wires and the feeds overflowed global route there. A region takes the
# lower half of its channel, so that the repair buffers of the nets that
# cross the channel keep rows within reach of legalization. Registers bound
# for the north strip join the north units, since the band under the strip
# holds u_limb0's feed.
set limb_left [[[$block findInst u_limb0] getBBox] xMin]
set band_width [ord::microns_to_dbu 35]
set held 0
foreach {index near_row far_row} {1 1 0  2 1 0  3 2 1  4 3 2  5 3 2} {
  set left [expr {$limb_left + [ord::microns_to_dbu 40] + ($index - 1) * $band_width}]
  foreach stage {near fail_out} row [list $near_row $far_row] {
    if {$row == 0} {
      set group [$block findGroup north_units]
    } else {
      set bottom [expr {[[[$block findInst u_limb$row] getBBox] yMax] + $halo}]
      set ceiling [expr {[[[$block findInst u_limb[expr {$row - 1}]] getBBox] yMin] - $halo}]
      set top [expr {$bottom + ($ceiling - $bottom) / 2}]
      set region [odb::dbRegion_create $block return_${index}_$stage]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region $left $bottom [expr {$left + $band_width}] $top
      set group [odb::dbGroup_create $region return_${index}_$stage]
    }
    set pattern [format {^g_slice\[%d\]\.u_return/%s\[} $index $stage]
    foreach inst [$block getInsts] {
      if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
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
