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
