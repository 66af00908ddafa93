source [file join [file dirname [info script]] handoff_slack.tcl]
suppress_msg 1212
suppress_msg 1140

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corners {slow fast typical}

proc fail {message} {
  puts "handoff-sdc: FAIL $::level $::mode: $message"
  exit 1
}

if {[catch {

  # libraries and the final database
  define_corners {*}$corners
  foreach corner $corners {
    set libraries $::env(HANDOFF_[string toupper $corner]_LIBS)
    if {![llength $libraries]} {
      fail "no Liberty files for the $corner corner"
    }
    foreach library $libraries {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(HANDOFF_ODB)

  # The project's SDC finds the register nearest the mean clock arrival on
  # the propagated tree, so the parasitics are read before it. They are read
  # again after it, because a load set after the SPEF is timed wrongly until
  # then.
  set spef $::env(HANDOFF_SPEF)
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_PROJECT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef

  # every clock must have its reference register, or the port delays would
  # count from the ideal edge
  set references {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set chosen [array names ::clock_arrival::chosen "$name,*"]
    if {[llength $chosen] != 1} {
      fail "port delays of $name have [llength $chosen] reference registers"
    }
    lappend references "$name at [lindex [split [lindex $chosen 0] ,] 1]"
  }

  # reference slacks with the project's SDC
  set slacks [endpoint_slacks $corners]
  write_slacks $::env(HANDOFF_REFERENCE) $slacks

  write_sdc -no_timestamp $::env(HANDOFF_SDC)

  set figures {}
  foreach corner $corners {
    lappend figures [format "%s setup %.1f hold %.1f" $corner \
      [worst_of $slacks $corner max] [worst_of $slacks $corner min]]
  }
  puts "handoff-sdc: $level $mode: wrote $::env(HANDOFF_SDC), port delays of [join $references {, }];\
    project SDC [join $figures {, }] ps"

} message]} {
  fail $message
}
exit 0
