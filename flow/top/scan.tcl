source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/scan_swap.tcl
source $script_dir/scan_stitch.tcl

# Ports under case analysis get no buffer from the flow, and the chains take
# over scan_out pins that the RTL tied low, so every scan port without one
# gets a buffer beside its pin. The unbuffered scan_mode net reached all six
# partitions and the reset bypass muxes with 1.28 ns of slew. The port keeps
# its own net, so that the netlist names it after the port.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffered 0
foreach port [$block getBTerms] {
  if {![string match scan_* [$port getName]]} continue
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set inst [odb::dbInst_create $block $port_master port_buffer_[string map {[ _ ] {}} [$port getName]]]
  set inner [odb::dbNet_create $block port_net_[string map {[ _ ] {}} [$port getName]]]
  if {[$port getIoType] eq "INPUT"} {
    foreach load $loads {
      $load disconnect
      $load connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    foreach driver $loads {
      $driver disconnect
      $driver connect $inner
    }
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  set box [$port getBBox]
  $inst setLocation [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [$port_master getWidth])}] \
    [expr {[[$block getCoreArea] yMax] - [$port_master getHeight]}]
  $inst setPlacementStatus PLACED
  incr buffered
}
puts "scan: $buffered scan ports given a buffer"

# The functional SDC holds scan_en at 0, which would leave its net unbuffered
# and the shift paths out of hold repair, so the flow frees it. It switches
# only between shift cycles, which the shift mode times, so its setup to the
# functional clock is no burden of the flow.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# scan enable and chain nets, then legal places for the wider flops
estimate_parasitics -placement
repair_design
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

orfs_write_db $::env(RESULTS_DIR)/3_6_place_scan.odb
orfs_write_sdc $::env(RESULTS_DIR)/3_6_place_scan.sdc
