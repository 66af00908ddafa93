# worst setup and hold slack of every endpoint at each corner, in the
# session's time unit, as a dict keyed by {corner side endpoint}
proc endpoint_slacks {corners} {
  set slacks [dict create]
  foreach corner $corners {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000000 -endpoint_path_count 1]
      foreach path $paths {
        set key [list $corner $side [get_full_name [get_property $path endpoint]]]
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
          error "slack '$slack' at [lindex $key 2]"
        }
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
      }
    }
  }
  return $slacks
}

proc write_slacks {path slacks} {
  set file [open $path w]
  dict for {key slack} $slacks {
    lassign $key corner side endpoint
    puts $file [format "%s %s %.4f %s" $corner $side $slack $endpoint]
  }
  close $file
}

proc read_slacks {path} {
  set slacks [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+) (max|min) (-?[0-9.]+) (.+)$} $line -> corner side slack endpoint]} {
      close $file
      error "cannot read '$line' in $path"
    }
    dict set slacks [list $corner $side $endpoint] $slack
  }
  close $file
  return $slacks
}

# worst slack of one corner and side
proc worst_of {slacks corner side} {
  set worst ""
  dict for {key slack} $slacks {
    if {[lrange $key 0 1] eq [list $corner $side] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
