source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] port_registers.tcl]
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty CLOCK_SPEF]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
set limit_ps 25.0
set slew_limit_ps 60.0
set report [open $::env(CLOCK_REPORT) w]

# registers and macros against the mean
lassign [::clock_arrival::measure clk] name latencies means
set mean [dict get $means $corner]
set macro_latencies [::clock_arrival::latencies]

# port registers, as the timer sees them from the inputs and to the outputs
set offsets [port_offsets [port_register_pins] $latencies $means $corner]
set worst 0.0
set over 0
foreach entry $offsets {
  set worst [expr {max($worst, abs([lindex $entry 0]))}]
  if {abs([lindex $entry 0]) > $limit_ps} {
    incr over
  }
}

set sram_offsets {}
dict for {pin corners} [dict get $macro_latencies clk] {
  if {[string match *u_macro/clk [get_full_name $pin]]} {
    lappend sram_offsets [expr {([dict get $corners $corner] - $mean) * 1e12}]
  }
}

# clock pin slew at the registers
set slew 0.0
set slew_pin ""
foreach pin [all_registers -clock_pins] {
  if {[string match *u_macro/clk [get_full_name $pin]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set pin_slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  if {$pin_slew > $slew} {
    set slew $pin_slew
    set slew_pin [get_full_name $pin]
  }
}

puts $report [format "corner %s, clock clk: mean arrival %.1f ps over %d registers" \
  $corner [expr {$mean * 1e12}] [dict size $latencies]]
puts $report [format "port registers: %d, worst %.1f ps from the mean, %d over %.0f ps" \
  [llength $offsets] $worst $over $limit_ps]
puts $report [format "SRAM clock pins: %d, from %.1f to %.1f ps against the mean" \
  [llength $sram_offsets] [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets]]
puts $report [format "clock pin slew: worst %.1f ps at %s" $slew $slew_pin]
puts $report "\nearliest and latest port registers (offset, arrival, pin, side):"
foreach entry [concat [lrange $offsets 0 9] [lrange $offsets end-9 end]] {
  puts $report [format "%8.1f %8.1f  %s %s" {*}$entry]
}
close $report

puts [format "port clock at %s: mean %.1f ps, port registers %.1f ps at worst (%d over %.0f ps), SRAMs %+.1f to %+.1f ps, clock slew %.1f ps" \
  $corner [expr {$mean * 1e12}] $worst $over $limit_ps \
  [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets] $slew]

if {$over} {
  puts "port clock: $over port registers are more than $limit_ps ps from the mean at $corner"
  exit 1
}
if {$corner eq "typical" && $slew > $slew_limit_ps} {
  puts "port clock: clock pin slew over $slew_limit_ps ps at typical"
  exit 1
}
