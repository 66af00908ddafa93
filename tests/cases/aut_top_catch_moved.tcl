# A copy of the top with one catch register of slice 4 moved 40 um east,
# off the band over u_limb4's fail pins. check_top_floorplan.tcl must fail
# on it.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

set moved {}
foreach inst [$block getInsts] {
  if {[regexp {^g_slice\[4\]\.u_feed[./]bist_fail_out\[7\]} [string map {\\ {}} [$inst getName]]]} {
    set moved $inst
  }
}
if {$moved eq {}} {
  error "no catch register 7 of slice 4"
}

set status [$moved getPlacementStatus]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 40 * [$block getDbUnitsPerMicron]}] $y
$moved setPlacementStatus $status
write_db $::env(FAULT_ODB)
puts "moved [$moved getName] from $x to [lindex [$moved getLocation] 0]"
