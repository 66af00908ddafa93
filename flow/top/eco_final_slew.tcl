source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SLEW_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. scripts eco_common.tcl]

read_mode $::env(TOP_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The final ECO's router also moves wires of nets that it was not asked to
# route again. On top-eco-6 the net into u_mbist/_1301_/B went from 25.3 fF
# and 236 ps to 33.6 fF and 336 ps, and a faster-threshold driver left it at
# 0.330 ns at sign-off against 0.32 ns. So every signal load over the slew
# target on this extraction, after the threshold swaps, gets repeaters.
# A clock pin or an output port is left, and named.
set target $::env(FINAL_ECO_SLEW_TARGET)
set_max_transition $target [current_design]
set loads {}
dict for {name slew} [slew_violators] {
  set pin [sta::find_pin $name]
  set iterm [expr {$pin in {NULL {}} ? "NULL" : [sta::sta_to_db_pin $pin]}]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    puts [format "eco_final_slew: clock pin %s at %.0f ps is left" $name $slew]
    continue
  }
  dict set loads $name $slew
}
set_max_transition 320 [current_design]
if {![dict size $loads]} {
  puts "eco_final_slew: no signal load over $target ps, the database is left as it is"
  exit
}

# repeaters
snapshot
global_route -start_incremental
placer_grid
dict for {name slew} $loads {
  repeat_load [sta::find_pin $name] $slew $target
}
puts "eco_final_slew: [dict size $loads] loads repeated"

legalize_new
check_placement -verbose
route_changes eco_final_slew 5_5_eco_final_slew_drc.rpt $::env(ECO_SLEW_INPUT)
