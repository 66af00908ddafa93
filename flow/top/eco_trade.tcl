source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_TRADE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. scripts eco_common.tcl]

# routed extraction
start_eco $::env(TOP_SDC_FILE)
read_extraction $::env(TOP_SDC_FILE)
report_state eco_trade routed
set hold_at_start [hold_by_endpoint]

set margin $::env(ROUTED_TRADE_MARGIN)
set under [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin]]
if {!$under} {
  puts "eco_trade: no endpoint under $margin ps of setup, the database is left as it is"
  exit
}

# After the final ECO's route and its threshold swaps, setup on top-eco-8 was
# still -4.3 ps at SS with no cell left to swap, on paths through hold cells,
# which the kit has in one threshold only. Flat hold is read from flat timing
# of this same database.
placer_grid
lassign [trade_hold_for_setup eco_trade $margin $::env(FINAL_ECO_FLAT_SLACK)] count steps gained short
foreach step $steps {
  puts [format "eco_trade: %s %s to %s for %s" {*}$step]
}
puts "eco_trade: $count endpoints under $margin ps of setup, [llength $steps] hold cells stepped down, [llength $short] endpoints still under"
foreach entry [lrange $short 0 19] {
  puts "eco_trade: still under $entry"
}
report_state eco_trade traded
if {![llength $steps]} {
  puts "eco_trade: no hold cell could be stepped down, the database is left as it is"
  exit
}

# A smaller hold cell keeps its origin and has a smaller outline, so only
# the nets of the stepped cells and those beside them are routed again.
legalize_new
check_placement -verbose
route_changes eco_trade 5_6_eco_trade_drc.rpt $::env(ECO_TRADE_INPUT)
