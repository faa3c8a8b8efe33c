# Flat timing across the hierarchy

source flow/config/platform.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/indigirka_bwe"}]
set slice_dir [expr {[info exists ::env(SLICE_DIR)] ? $::env(SLICE_DIR) : "build/bwe_slice"}]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flat_timing"}]
set corners {SS FF}
file mkdir $results

# Read the modes and their constraints from the top's sign-off configuration
set handle [open signoff/indigirka_bwe.toml r]
set configuration [read $handle]
close $handle
set modes [dict create]
foreach chunk [lrange [split [string map [list {[[mode]]} \x01] $configuration] \x01] 1 end] {
  set chunk [lindex [split [string map [list "\n\[" \x02] $chunk] \x02] 0]
  if {[regexp {name\s*=\s*"([^"]+)"} $chunk -> name] && [regexp {sdc\s*=\s*\[([^\]]*)\]} $chunk -> list]} {
    set files {}
    foreach {match file} [regexp -all -inline {"([^"]+)"} $list] {
      lappend files $file
    }
    dict set modes $name $files
  }
}

# Run every mode at both corners, each in a session of its own, and summarise
if {![info exists ::env(MODE)]} {
  set jobs [expr {[info exists ::env(JOBS)] ? $::env(JOBS) : 2}]
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
  if {![dict size $modes]} {
    puts "FAIL  modes: no \[\[mode\]\] with an sdc list in signoff/indigirka_bwe.toml"
    exit 1
  }
  set sessions {}
  foreach mode [dict keys $modes] {
    foreach corner $corners {
      lappend sessions [list $mode $corner]
    }
  }
  set started [clock seconds]
  for {set first 0} {$first < [llength $sessions]} {incr first $jobs} {
    set running {}
    foreach session [lrange $sessions $first [expr {$first + $jobs - 1}]] {
      lassign $session mode corner
      set log $results/${mode}_$corner.log
      file delete -force $results/${mode}_$corner.summary
      puts "Timing $mode at $corner, log $log"
      set ::env(MODE) $mode
      set ::env(CORNER) $corner
      lappend running [list $mode $corner [open "|sta -no_init -no_splash -threads $threads -exit [info script] >& $log" w]]
    }
    foreach entry $running {
      lassign $entry mode corner pipe
      set status [expr {[catch {close $pipe}] ? "FAIL" : "pass"}]
      puts [format "Session %s at %s: %s, %d s since the start" $mode $corner $status [expr {[clock seconds] - $started}]]
    }
  }
  unset ::env(MODE) ::env(CORNER)

  # Gather the summaries into one table
  set failed 0
  puts [format "%-8s %-6s %12s %14s %12s %14s  %s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" verdict]
  foreach session $sessions {
    lassign $session mode corner
    set path $results/${mode}_$corner.summary
    if {![file exists $path]} {
      puts [format "%-8s %-6s %s" $mode $corner "FAIL, no summary: see $results/${mode}_$corner.log"]
      incr failed
      continue
    }
    set handle [open $path r]
    set figures [dict create]
    foreach line [split [read $handle] "\n"] {
      if {[llength $line] >= 2} {
        dict set figures [lindex $line 0] [lrange $line 1 end]
      }
    }
    close $handle
    set row {}
    foreach key {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps verdict} {
      lappend row [expr {[dict exists $figures $key] ? [dict get $figures $key] : "missing"}]
    }
    puts [format "%-8s %-6s %12s %14s %12s %14s  %s" $mode $corner {*}$row]
    if {[lindex $row end] ne "pass"} {
      incr failed
    }
  }
  if {$failed} {
    puts "Flat timing: $failed of [llength $sessions] sessions failed"
    exit 1
  }
  puts "Flat timing: all [llength $sessions] sessions passed"
  exit 0
}

# One mode at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
set prefix $results/${mode}_$corner
if {[info exists ::env(CASE)]} {
  set prefix $prefix.[file rootname [file tail $::env(CASE)]]
}
set failures {}
set summary [list "mode $mode" "corner $corner" "stage $stage"]

# Print a verdict and keep failures for the summary
proc judge {key ok detail} {
  global failures
  puts "[expr {$ok ? "pass" : "FAIL"}]  $key: $detail"
  if {!$ok} {
    lappend failures $key
  }
}

# Write the summary and end the session
proc finish {} {
  global prefix summary failures mode corner
  lappend summary "failures [llength $failures] [join $failures { }]"
  lappend summary "verdict [expr {[llength $failures] ? "FAIL" : "pass"}]"
  set handle [open $prefix.summary w]
  puts $handle [join $summary "\n"]
  close $handle
  puts "Wrote $prefix.summary"
  if {[llength $failures]} {
    puts "Flat timing $mode $corner: [llength $failures] failed"
    exit 1
  }
  puts "Flat timing $mode $corner: all passed"
  exit 0
}

# Check the inputs
set inputs [list $top_dir/$stage.v $slice_dir/$stage.v $top_dir/$stage.spef $slice_dir/$stage.spef]
if {![dict exists $modes $mode]} {
  judge mode 0 "$mode is not a mode of signoff/indigirka_bwe.toml"
} else {
  set inputs [concat $inputs [dict get $modes $mode]]
}
foreach path $inputs {
  if {![file exists $path]} {
    judge input 0 "$path is missing"
  }
}
if {[llength $failures]} {
  finish
}

# Read the corner's cells and memories
puts "Reading the $corner libraries"
foreach lib [concat [corner_libs $corner] [macro_libs]] {
  read_liberty $lib
}

# Link the top with the slice's own netlist in place of its timing model
puts "Reading $top_dir/$stage.v and $slice_dir/$stage.v"
read_verilog $top_dir/$stage.v
read_verilog $slice_dir/$stage.v
if {[catch {link_design indigirka_bwe} error]} {
  judge link 0 $error
  finish
}
set slices [get_cells -filter "ref_name == bwe_slice"]
puts "[llength $slices] slices: [join [lmap slice $slices {get_full_name $slice}] {, }]"
judge slices [expr {[llength $slices] > 0}] "[llength $slices] instances of bwe_slice linked to its netlist"

# Read the top's parasitics, then the slice's for every copy
puts "Reading $top_dir/$stage.spef"
read_spef $top_dir/$stage.spef
foreach slice $slices {
  puts "Reading $slice_dir/$stage.spef for [get_full_name $slice]"
  read_spef -path [get_full_name $slice] $slice_dir/$stage.spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach kind {unannotated partially} {
  if {![regexp "Found (\[0-9\]+) ${kind}\[a-z \]*drivers" $annotation -> count_$kind]} {
    set count_$kind unread
  }
}

# Leave out the drivers that drive nothing, such as the clock tree's dummy
# loads, since a net with no load has no wire to extract
set unloaded 0
set listed 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ (unannotated|partially)} $line -> section]} {
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ +(\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr unloaded
  }
}
if {$count_unannotated ne "unread" && $listed != $count_unannotated} {
  set count_unannotated unread
}
if {$count_unannotated ne "unread"} {
  set count_unannotated [expr {$count_unannotated - $unloaded}]
}
lappend summary "unannotated_drivers $count_unannotated" "unloaded_drivers $unloaded" \
  "partially_annotated_drivers $count_partially"
judge parasitics [expr {$count_unannotated eq "0" && $count_partially eq "0"}] \
  "$count_unannotated drivers unannotated, $count_partially partially, $unloaded more drive no load"

# Read the mode's constraints against the built trees, and catch every name that matches nothing
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {
  foreach sdc [dict get $modes $mode] {
    puts "Reading $sdc"
    read_sdc $sdc
  }

  # Derate the slices' bank memories as the slice's own constraints do, since
  # their Liberty has a typical view only and the top's constraints name only
  # the top's memories
  set bank_memories [get_lib_cells */fakeram7_64x256]
  set_timing_derate -early 0.90 -cell_delay $bank_memories
  set_timing_derate -late 1.10 -cell_delay $bank_memories

  # Apply a deliberate fault for the failure test
  if {[info exists ::env(CASE)]} {
    puts "Applying $::env(CASE)"
    source $::env(CASE)
  }
} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  judge constraints 0 "reading stopped: $error"
  finish
}
set unmatched [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $messages]
set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $messages]
lappend summary "unmatched_constraints [llength $unmatched]" "constraint_warnings [llength $warnings]"
judge constraints [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] names match nothing[expr {[llength $unmatched] ? ", first: [lindex $unmatched 0]" : ""}], [llength $warnings] warnings in all"
set_propagated_clock [all_clocks]

# Report the worst paths
puts "Timing $mode at $corner"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1.0} {
    judge $check 0 "no timed path"
    lappend summary "${check}_wns_ps none" "${check}_tns_ps none"
    continue
  }
  set wns [expr {$worst * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  lappend summary [format "%s_wns_ps %.1f" $check $wns] [format "%s_tns_ps %.1f" $check $tns]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set route "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  lappend summary "${check}_worst_path $route"
  judge $check [expr {$wns >= 0.0}] [format "WNS %.1f ps, TNS %.1f ps, worst from %s, paths in %s.%s.rpt" \
    $wns $tns $route [file tail $prefix] $check]
}

finish
