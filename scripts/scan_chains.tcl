# Scan chain definition

# settings of the level
source flow/config/platform.tcl
set level $::env(LEVEL)
source flow/config/$level.tcl
set results $::env(RESULTS_DIR)
set balance_percent 3.0

# Take the database by path, or by name inside the results folder
set database final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
if {[file pathtype $database] eq "relative" && [file dirname $database] eq "."} {
  set database $results/$database
}

# Name the slice's definition, which the top's chains pass through
set slice_chains_path build/bwe_slice/bwe_slice.scan_chains
if {[info exists ::env(SLICE_SCAN_CHAINS)]} {
  set slice_chains_path $::env(SLICE_SCAN_CHAINS)
}

# Record each fault as it is found
set faults {}
proc fault {text} {
  global faults
  puts "FAIL  $text"
  lappend faults $text
}

# Give an instance name as the netlist has it, without the database's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Return the driver of a net, an output pin or an input port
proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
# An inverted clock is named with a leading "!".
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set steps 0} {$steps < 64} {incr steps} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    if {[string match *dbBTerm* $driver]} {
      return [expr {$inverted ? "!" : ""}][$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# Find the scan loads of a net through buffers and inverters, each with the
# number of inverters passed on the way
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list slice $iterm $inversions]
      } elseif {[string match SDF* $name] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match DLL* $name] && $pin eq "D"} {
        lappend found [list lockup $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $name] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^INV} $name] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# Read the slice's chains as scan_in pin -> {scan_out length inversions}
proc read_slice_chains {path} {
  set chains [dict create]
  set handle [open $path r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\S+) (\S+) length ([0-9]+) inversions ([0-9]+)$} $line -> scan_in scan_out length inversions]} {
      dict set chains $scan_in [list $scan_out $length $inversions]
    }
  }
  close $handle
  return $chains
}

# Read the database
puts "Reading $database"
if {![file exists $database]} {
  puts "FAIL  $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Apply a deliberate fault for the failure test
if {[info exists ::env(CASE)]} {
  puts "Applying $::env(CASE)"
  source $::env(CASE)
}

# Read the slice's chains at the top
set slice_chains [dict create]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "bwe_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices]} {
  puts "Reading the slice chains from $slice_chains_path"
  if {![file exists $slice_chains_path]} {
    puts "FAIL  $slice_chains_path is missing"
    exit 1
  }
  set slice_chains [read_slice_chains $slice_chains_path]
  if {[dict size $slice_chains] == 0} {
    puts "FAIL  $slice_chains_path holds no chain"
    exit 1
  }
}

# Collect the scan inputs in index order
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend scan_inputs [list $index $bterm]
  }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
puts "Tracing [llength $scan_inputs] chains of $level"

# Trace every chain from its scan input
set owner [dict create]
set slice_owner [dict create]
set chains {}
foreach entry $scan_inputs {
  set scan_in [[lindex $entry 1] getName]
  set net [[lindex $entry 1] getNet]
  set elements {}
  set length 0
  set inversions 0
  set scan_out ""
  set previous_clock ""
  set latched 0
  while {1} {
    set loads [scan_loads $net]
    set after [expr {[llength $elements] ? "after [lindex $elements end 1], flop $length" : "at the port"}]
    if {[llength $loads] == 0} {
      fault "$scan_in: chain broken $after, no scan load follows"
      break
    }
    if {[llength $loads] > 1} {
      fault "$scan_in: chain forks $after into [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind object passed
    incr inversions $passed

    # End at a scan output
    if {$kind eq "port"} {
      set scan_out [$object getName]
      break
    }

    # Pass through a slice chain
    if {$kind eq "slice"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      set key "[plain [$inst getName]]/$pin"
      if {[dict exists $slice_owner $key]} {
        fault "$scan_in: loop or shared chain at $key, already on [dict get $slice_owner $key]"
        break
      }
      dict set slice_owner $key $scan_in
      set clock [clock_root [$inst findITerm core_clk]]
      if {!$latched} {
        fault "$scan_in: no lockup latch ahead of $key"
      }
      if {![dict exists $slice_chains $pin]} {
        fault "$scan_in: the slice has no chain from $pin"
        break
      }
      lassign [dict get $slice_chains $pin] slice_out slice_length slice_inversions
      lappend elements [list slice [plain [$inst getName]] $clock "$pin $slice_out length $slice_length inversions $slice_inversions"]
      incr length $slice_length
      incr inversions $slice_inversions
      set previous_clock $clock
      set latched 0
      set net [[$inst findITerm $slice_out] getNet]
      continue
    }

    # Step through a flop or a lockup latch
    set name [plain [$object getName]]
    if {[dict exists $owner $name]} {
      fault "$scan_in: loop or shared chain at $name, already on [dict get $owner $name]"
      break
    }
    dict set owner $name $scan_in
    set clock [clock_root [$object findITerm CLK]]
    if {$kind eq "lockup"} {
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        fault "$scan_in: lockup latch $name on $clock after a $previous_clock element"
      }
      lappend elements [list lockup $name $clock]
      set latched 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {$previous_clock ne "" && $clock ne $previous_clock && !$latched} {
      fault "$scan_in: no lockup latch from $previous_clock to $clock ahead of $name"
    }
    lappend elements [list flop $name $clock]
    incr length
    incr inversions
    set previous_clock $clock
    set latched 0
    set net [[$object findITerm QN] getNet]
  }
  if {$scan_out ne ""} {
    puts "  $scan_in -> $scan_out: $length flops, $inversions inversions, [llength $elements] elements"
    lappend chains [list $scan_in $scan_out $length $inversions $elements]
  }
}

# Find scan flops left off every chain
set scan_flops 0
set missed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {[string match SDF* $master] || [lsearch -exact $scan_clocks $clock] >= 0} {
    incr scan_flops
    if {![dict exists $owner [plain [$inst getName]]]} {
      lappend missed "[plain [$inst getName]] ($master on $clock)"
    }
  }
}
foreach name [lrange $missed 0 9] {
  fault "flop $name is on no chain"
}
if {[llength $missed] > 10} {
  fault "[expr {[llength $missed] - 10}] more flops are on no chain"
}
puts "$scan_flops scan flops of [join $scan_clocks {, }], [llength $missed] on no chain"

# Find slice chains left off every top chain
foreach inst $slices {
  foreach pin [dict keys $slice_chains] {
    if {![dict exists $slice_owner "[plain [$inst getName]]/$pin"]} {
      fault "slice chain [plain [$inst getName]]/$pin is on no chain"
    }
  }
}

# Check each chain against the mean length
if {[llength $chains]} {
  set total 0
  foreach chain $chains {
    incr total [lindex $chain 2]
  }
  set mean [expr {double($total) / [llength $chains]}]
  puts [format "Mean chain length %.1f flops over %d chains" $mean [llength $chains]]
  foreach chain $chains {
    set offset [expr {100.0 * ([lindex $chain 2] - $mean) / $mean}]
    if {abs($offset) > $balance_percent} {
      fault [format "%s: %d flops, %+.2f%% from the mean, limit %.0f%%" [lindex $chain 0] [lindex $chain 2] $offset $balance_percent]
    }
  }
}

# Stop before the hand-off on any fault
# A damaged database for the failure test never replaces the level's definition.
set output $results/$level.scan_chains
if {[info exists ::env(CASE)]} {
  set output $results/[file rootname [file tail $::env(CASE)]].scan_chains
}
file mkdir $results
file delete -force $output
if {[llength $chains] == 0} {
  fault "no chain reaches a scan output"
}
if {[llength $faults]} {
  puts "Scan chains of $level: FAIL, [llength $faults] faults"
  exit 1
}

# Write the definition
set format "Each block opens with \"chain <scan input> <scan output> length <flops> inversions <count>\", lists the elements in shift order from the scan input as \"<flop|lockup|slice> <instance> <clock>\""
if {[llength $slices]} {
  append format ", where a slice line adds \"<slice scan input> <slice scan output> length <flops> inversions <count>\" from [file tail $slice_chains_path]"
}
set handle [open $output.tmp w]
puts $handle "# Scan chains of $level from [file tail $database]. $format, and closes with \"end\"."
foreach chain $chains {
  lassign $chain scan_in scan_out length inversions elements
  puts $handle "chain $scan_in $scan_out length $length inversions $inversions"
  foreach element $elements {
    puts $handle [join $element " "]
  }
  puts $handle "end"
}
close $handle
file rename -force $output.tmp $output
puts "Wrote $output"
puts "Scan chains of $level: PASS, [llength $chains] chains"
