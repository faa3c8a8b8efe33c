# Setup and slew repair of the routed level by threshold-voltage swaps
#
# The ECO routes every signal net again, so its repairs, timed on the route
# stage's wires, come out a few picoseconds off on some paths: the slice's
# ECO repaired setup to +10 ps on its own reading, and its routed result read
# +0.4 ps. A swap between the kit's flavours keeps a cell's footprint and
# pins, which differ only in their implant layers, so the routed wires stay
# valid and no route follows.
#
# The stage runs in two sessions (SWAP_STEP). "choose" lets the resizer pick
# the swaps and writes them to swap_cells.txt. The resizer takes the wires
# off every net of a cell that it changes, so that session's database is not
# kept: on the slice, its four swaps left 14 nets without wires, which the
# complete sign-off run found open. "apply" reads the ECO's database again,
# swaps those masters by OpenDB alone, which leaves the wires as they are,
# checks that every net keeps its wire, and saves the stage.
source flow/open.tcl
source flow/eco_checks.tcl
if {[file exists flow/config/${level}_eco.tcl]} {
  source flow/config/${level}_eco.tcl
}
read_db $results/eco.odb
set block [ord::get_db_block]

# Time both corners on the extraction of the ECO's route. The reader takes
# the scan output buffers' names (scan_out\[0\]_buffer) for no instance, as
# in the ECO stage, so their nets to the scan outputs are timed without wires
# here; finish renames those buffers before its own extraction.
foreach corner $corners {
  read_spef -corner $corner $results/eco_extracted.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_parasitics

# The margin of the ECO's own setup repair, unless the level sets its own
set setup_margin_ps 10
if {[info exists swap_setup_margin_ps]} {
  set setup_margin_ps $swap_setup_margin_ps
}
set swap_list $results/swap_cells.txt

# Return a cell's master without its threshold-voltage flavour
proc cell_function {master} {
  return [regsub {_(R|L|SL)$} $master ""]
}

if {$::env(SWAP_STEP) eq "choose"} {
  set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "Timing after the ECO's route: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
  set handle [open $swap_list w]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  if {$setup_before >= $setup_margin_ps} {
    puts "Setup holds its $setup_margin_ps ps margin: no swap for setup"
  } else {
    # The resizer's swap tells the global router that the cell's nets
    # changed, and the router stops on signal 11 unless its incremental mode
    # has read the guides
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap \
      -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
    puts [format "The resizer's swaps read setup %.1f ps, hold %.1f ps" \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }

  # The driver of each pin over its slew or capacitance limit gets the
  # fastest flavour of its cell. On the top, the ECO's route left one:
  # place4398, a BUFx2 in LVT whose net runs 168 um to two slices' pins,
  # read 340 ps against 320 ps at SS.
  set misses [electrical_misses]
  if {$misses > 0} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set text [sta::redirect_string_end]
    set pins [regexp -all -line -inline {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text]
    if {[llength $pins] == 0} {
      error "$misses slew and capacitance misses, but none read from the report:\n$text"
    }
    foreach {line pin_name} $pins {
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL"} {
        error "pin $pin_name of the slew report is not in the design"
      }
      set driver ""
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        puts "$pin_name: its net has no driving cell to swap"
        continue
      }
      set before [[$driver getMaster] getName]
      set fastest [regsub {_(R|L|SL)$} $before _SL]
      set master [[ord::get_db] findMaster $fastest]
      if {$before eq $fastest || $master eq "NULL"} {
        puts "$pin_name: its driver [$driver getName] has no faster flavour than $before"
        continue
      }
      $driver swapMaster $master
      puts "$pin_name: its driver [$driver getName] from $before to $fastest"
    }
    puts "Slew and capacitance misses: $misses before, [electrical_misses] after the swaps"
  }

  # Every change must be a swap between flavours of one cell
  if {[dict size $masters] != [llength [$block getInsts]]} {
    error "the repair added or removed instances"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "the repair added $name, which has no routed wires"
    }
    set before [dict get $masters $name]
    set after [[$inst getMaster] getName]
    if {$before eq $after} {
      continue
    }
    if {[cell_function $before] ne [cell_function $after]} {
      error "the repair changed $name from $before to $after, which is not a flavour of the same cell"
    }
    puts $handle [list $name $before $after]
  }
  close $handle
} elseif {$::env(SWAP_STEP) eq "apply"} {
  # Each net's wire before the swaps
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires [$net getName] [$wire length]
    }
  }

  set handle [open $swap_list r]
  set swaps 0
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name before after
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
      error "swap list: $name is not a $before in the ECO's database"
    }
    set master [[ord::get_db] findMaster $after]
    if {$master eq "NULL" || [cell_function $before] ne [cell_function $after]} {
      error "swap list: $after is no flavour of $before"
    }
    if {![$inst swapMaster $master]} {
      error "OpenDB could not swap $name to $after"
    }
    puts "Swapped $name from $before to $after"
    incr swaps
  }
  close $handle

  # No net may lose or change its wire
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? "none" : [$wire length]}]
    set expected [expr {[dict exists $wires $name] ? [dict get $wires $name] : "none"}]
    if {$length ne $expected} {
      error "net $name has wire length $length after the swaps, $expected before"
    }
  }
  puts [format "Swapped %d cells; every net keeps its wire (%d routed nets): setup %.1f ps, hold %.1f ps, slew and capacitance misses %d" \
    $swaps [dict size $wires] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [electrical_misses]]
  save_stage swap
  report_stage_timing swap
} else {
  error "SWAP_STEP must be choose or apply"
}
