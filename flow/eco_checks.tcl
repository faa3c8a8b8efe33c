# Counts that the ECO judges a routed level by

# Count the pins over the Liberty's and the SDC's slew and capacitance limits
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Clock pins over the clock-path slew limit of the specification, which the
# tree is built to meet at SS
set clock_slew_limit_ps 60
proc clock_slew_misses {} {
  global clock_slew_limit_ps
  set misses {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit_ps} {
      lappend misses $pin
    }
  }
  return $misses
}
