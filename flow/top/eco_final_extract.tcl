# Extraction and netlist of the routed ECO's database, for the final ECO and
# for the flat timing that gives its hold targets. It runs in a session of
# its own, since extraction drops the router's patches from the database in
# memory. The cut layers get the platform's via resistances
# (set_layer_rc -via in its RC script), which the technology LEF leaves out.
read_db $::env(RESULTS_DIR)/$::env(ECO_FINAL_INPUT)
set tech [ord::get_db_tech]
set rc [open $::env(SET_RC_TCL)]
set cuts 0
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc
if {!$cuts} {
  error "eco_final_extract: no via resistance in $::env(SET_RC_TCL)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
write_verilog $::env(ECO_NETLIST)
