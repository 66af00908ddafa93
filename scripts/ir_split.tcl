set net_name $::env(IR_NET)
set analysis $::env(IR_DIR)/$net_name.tcl
set spice $::env(IR_SPICE)

# database, layer resistances and feed points of the sign-off analysis
set file [open $analysis]
set text [read $file]
close $file
namespace eval ::so {}
foreach name {odb volts ohms sources} {
  if {![regexp -line "^set ::so::$name .*\$" $text line]} {
    error "ir-split: $analysis sets no ::so::$name"
  }
  eval $line
}
if {![llength $::so::sources]} {
  error "ir-split: $analysis has no feed points"
}

read_db $::so::odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL" || $net eq ""} {
  error "ir-split: no net $net_name in $::so::odb"
}
dict for {layer ohms} $::so::ohms {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# The net's own pins become plain wires and the feed points become its only
# pin, as in the analysis, because the network's nodes depend on both.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_split_source]
}
set pin [odb::dbBPin_create $port]
foreach source $::so::sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM

# Every instance is given zero power: write_pg_spice needs a solved network
# with a current on every instance pin, and the currents that matter come from
# the sign-off run itself.
foreach inst [$block getInsts] {
  psm::set_inst_power $inst [sta::cmd_scene] 0.0
}
analyze_power_grid -net $net_name
write_pg_spice -net $net_name $spice

set units [open $spice.units w]
puts $units "dbu [$block getDbUnitsPerMicron]"
puts $units "volts $::so::volts"
puts $units "feed_points [llength $::so::sources]"
close $units
puts "ir-split: $net_name network in $spice"
