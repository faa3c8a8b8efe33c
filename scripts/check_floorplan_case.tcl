# Floorplan check failure test

# level, case and the checks that the case must fail
lassign $argv level case
set labels [lrange $argv 2 end]

# Run the check and keep its verdicts
proc run_check {level case} {
  set ::env(LEVEL) $level
  if {$case eq ""} {
    unset -nocomplain ::env(CASE)
  } else {
    set ::env(CASE) $case
  }
  set status [catch {exec openroad -no_init -exit scripts/check_floorplan.tcl 2>@1} output]
  set verdicts [dict create]
  foreach line [split $output "\n"] {
    if {[regexp {^(pass|FAIL)  ([^:]+):} $line -> verdict label]} {
      dict set verdicts $label $verdict
    }
    if {[regexp {^(pass|FAIL|Applying|Turning|Moving|Cutting|Floorplan)} $line]} {
      puts "  $line"
    }
  }
  return [list $status $verdicts]
}

puts "Checking $level as built"
lassign [run_check $level ""] clean_status clean
puts "Checking $level with $case"
lassign [run_check $level $case] damaged_status damaged

# Require each named group of checks to pass as built and to fail on the damaged copy
set errors 0
foreach label $labels {
  set before {}
  dict for {name verdict} $clean {
    if {[string first $label $name] == 0} {
      lappend before $verdict
    }
  }
  set after {}
  dict for {name verdict} $damaged {
    if {[string first $label $name] == 0} {
      lappend after $verdict
    }
  }
  if {[llength $before] && "FAIL" ni $before && "FAIL" in $after} {
    puts "detected  $label: [llength $before] pass as built, [llength [lsearch -all $after FAIL]] FAIL with the case"
  } else {
    puts "missed    $label: [llength [lsearch -all $before pass]] of [llength $before] pass as built, [llength [lsearch -all $after FAIL]] FAIL with the case"
    incr errors
  }
}
if {!$damaged_status} {
  puts "missed    the check returned success on the damaged design"
  incr errors
}
if {$errors} {
  puts "Floorplan case $case: $errors not detected"
  exit 1
}
puts "Floorplan case $case: every fault detected"
