# Clock insertion and skew across the levels

source flow/config/platform.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/indigirka_bwe"}]
set slice_dir [expr {[info exists ::env(SLICE_DIR)] ? $::env(SLICE_DIR) : "build/bwe_slice"}]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/clock_levels"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set clock_name core_clk
set corners {SS FF}
file mkdir $results

# Find the mode's constraints in the top's sign-off configuration
set handle [open signoff/indigirka_bwe.toml r]
set configuration [read $handle]
close $handle
set mode_sdc {}
foreach chunk [lrange [split [string map [list {[[mode]]} \x01] $configuration] \x01] 1 end] {
  set chunk [lindex [split [string map [list "\n\[" \x02] $chunk] \x02] 0]
  if {[regexp {name\s*=\s*"([^"]+)"} $chunk -> name] && $name eq $mode && [regexp {sdc\s*=\s*\[([^\]]*)\]} $chunk -> list]} {
    foreach {match file} [regexp -all -inline {"([^"]+)"} $list] {
      lappend mode_sdc $file
    }
  }
}

# Read a figures file into a dictionary of key and values
proc read_figures {path} {
  set figures [dict create]
  set handle [open $path r]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] >= 2} {
      dict set figures [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $handle
  return $figures
}

# Measure each corner in a session of its own, then print both side by side
if {![info exists ::env(CORNER)]} {
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
  set running {}
  foreach corner $corners {
    set log $results/clock_levels_$corner.log
    file delete -force $results/clock_levels_$corner.figures
    puts "Measuring $corner, log $log"
    set ::env(CORNER) $corner
    lappend running [list $corner [open "|sta -no_init -no_splash -threads $threads -exit [info script] >& $log" w]]
  }
  unset ::env(CORNER)
  set failed 0
  foreach entry $running {
    lassign $entry corner pipe
    if {[catch {close $pipe}]} {
      puts "FAIL  $corner: the session failed, see $results/clock_levels_$corner.log"
      incr failed
    }
  }

  # Gather the figures
  set tables [dict create]
  foreach corner $corners {
    set path $results/clock_levels_$corner.figures
    if {[file exists $path]} {
      dict set tables $corner [read_figures $path]
    } else {
      puts "FAIL  $corner: $path is missing"
      incr failed
    }
  }
  if {[dict size $tables] == 0} {
    exit 1
  }
  set keys [dict keys [dict get $tables [lindex [dict keys $tables] 0]]]
  puts "Clock $clock_name insertion in $mode mode in ps, rising edge, midway between early and late arrival"
  set header [format "%-34s" "group"]
  foreach corner [dict keys $tables] {
    append header [format " | %-6s %6s %8s %8s %8s" $corner count min mean max]
  }
  puts $header
  foreach key $keys {
    set row [format "%-34s" $key]
    foreach corner [dict keys $tables] {
      set values [expr {[dict exists $tables $corner $key] ? [dict get $tables $corner $key] : "missing"}]
      if {[llength $values] == 4} {
        append row [format " | %-6s %6s %8s %8s %8s" "" {*}$values]
      } else {
        append row [format " | %-6s %33s" "" $values]
      }
    }
    puts $row
  }
  if {$failed} {
    puts "Clock levels: $failed failed"
    exit 1
  }
  puts "Clock levels: every figure read at [join [dict keys $tables] { and }]"
  exit 0
}

# One corner
set corner $::env(CORNER)
set failures {}
set figures {}

# Print a failure and keep it
proc fail {detail} {
  global failures
  puts "FAIL  $detail"
  lappend failures $detail
}

# Write the figures and end the session
proc finish {} {
  global results corner figures failures
  if {[llength $failures]} {
    puts "Clock levels at $corner: [llength $failures] failed"
    exit 1
  }
  set path $results/clock_levels_$corner.figures
  set handle [open $path w]
  puts $handle [join $figures "\n"]
  close $handle
  puts "Wrote $path"
  puts "Clock levels at $corner: every figure read"
  exit 0
}

# Check the inputs
if {![llength $mode_sdc]} {
  fail "$mode has no constraints in signoff/indigirka_bwe.toml"
}
foreach path [concat [list $top_dir/$stage.v $slice_dir/$stage.v $top_dir/$stage.spef $slice_dir/$stage.spef] $mode_sdc] {
  if {![file exists $path]} {
    fail "$path is missing"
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

# Link the top with the slice's own netlist, and read every level's parasitics
puts "Reading $top_dir/$stage.v and $slice_dir/$stage.v"
read_verilog $top_dir/$stage.v
read_verilog $slice_dir/$stage.v
if {[catch {link_design indigirka_bwe} error]} {
  fail $error
  finish
}
set slices [get_cells -filter "ref_name == bwe_slice"]
puts "Reading $top_dir/$stage.spef"
read_spef $top_dir/$stage.spef
foreach slice $slices {
  puts "Reading $slice_dir/$stage.spef for [get_full_name $slice]"
  read_spef -path [get_full_name $slice] $slice_dir/$stage.spef
}

# Read the mode's constraints with the built trees
set ::clock_tree_built 1
foreach sdc $mode_sdc {
  puts "Reading $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Return a pin's clock insertion in ps, or an empty string where no clock arrives
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the level that an instance belongs to: a slice's name or top
proc owner {name} {
  global slice_names
  foreach slice $slice_names {
    if {[string first $slice/ $name] == 0} {
      return $slice
    }
  }
  return top
}

# Sort the clock pins of flops and memories by level
puts "Measuring $clock_name at $corner"
set slice_names [lmap slice $slices {get_full_name $slice}]
set groups [dict create]
foreach level [concat top $slice_names] {
  dict set groups "${level}_flops" {}
  dict set groups "${level}_memories" {}
}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  dict lappend groups "[owner [get_full_name $pin]]_flops" $pin
}
foreach memory [get_cells -hierarchical -filter "is_memory"] {
  foreach pin [get_pins -of_objects $memory] {
    if {[get_property $pin is_clock]} {
      dict lappend groups "[owner [get_full_name $memory]]_memories" $pin
    }
  }
}

# Take each slice's clock where it enters, at the cells that its clock port feeds
foreach slice $slice_names {
  set entry {}
  foreach pin [get_pins -of_objects [get_nets $slice/$clock_name]] {
    if {[owner [get_full_name $pin]] eq $slice && ![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend entry $pin
    }
  }
  dict set groups "${slice}_input" $entry
}

# Measure every group
set means [dict create]
foreach key [lsort [dict keys $groups]] {
  set pins [dict get $groups $key]
  set values {}
  set missing {}
  foreach pin $pins {
    set value [insertion $pin]
    if {$value eq ""} {
      lappend missing [get_full_name $pin]
    } else {
      lappend values $value
    }
  }
  if {![llength $pins]} {
    fail "$key: no clock pins found"
    continue
  }
  if {[llength $missing]} {
    fail "$key: no $clock_name arrival at [llength $missing] of [llength $pins] pins, first [lindex $missing 0]"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $key $mean
  dict set groups $key $values
  lappend figures [format "%s %d %.1f %.1f %.1f" $key [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
if {[llength $failures]} {
  finish
}

# Derive the insertion inside each slice and the offsets between the groups
set all_flops {}
set all_memories {}
foreach level [concat top $slice_names] {
  set all_flops [concat $all_flops [dict get $groups ${level}_flops]]
  set all_memories [concat $all_memories [dict get $groups ${level}_memories]]
}
set all_sinks [concat $all_flops $all_memories]
lappend figures [format "skew_all_flops %.1f" [expr {[tcl::mathfunc::max {*}$all_flops] - [tcl::mathfunc::min {*}$all_flops]}]]
lappend figures [format "skew_flops_and_memories %.1f" [expr {[tcl::mathfunc::max {*}$all_sinks] - [tcl::mathfunc::min {*}$all_sinks]}]]
lappend figures [format "top_memories_after_top_flops %.1f" [expr {[dict get $means top_memories] - [dict get $means top_flops]}]]
foreach slice $slice_names {
  lappend figures [format "%s_internal %.1f" $slice [expr {[dict get $means ${slice}_flops] - [dict get $means ${slice}_input]}]]
  lappend figures [format "%s_flops_after_top_flops %.1f" $slice [expr {[dict get $means ${slice}_flops] - [dict get $means top_flops]}]]
  lappend figures [format "%s_memories_after_its_flops %.1f" $slice [expr {[dict get $means ${slice}_memories] - [dict get $means ${slice}_flops]}]]
}
puts [format "%-36s %6s %8s %8s %8s" "$clock_name at $corner, ps" count min mean max]
foreach line $figures {
  if {[llength $line] == 5} {
    puts [format "%-36s %6s %8s %8s %8s" {*}$line]
  } else {
    puts [format "%-36s %33s" {*}$line]
  }
}

finish
