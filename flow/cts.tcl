# Clock tree and timing repair
source flow/open.tcl
read_db $results/place.odb
read_constraints
set_dont_use $dont_use_cells
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Estimate the tree's wires on M5, where it is routed, rather than at the kit's mean
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree builder's macro tree. It would clock the
# macros well before the flops around them, so they join the register tree after.
# A pin that a clock port drives directly remembers that port.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $blackbox_modules} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    set port ""
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port ne ""} {
      lappend macro_clock_pins [list $iterm $port]
      $iterm disconnect
    }
  }
}
puts "Disconnected [llength $macro_clock_pins] macro clock pins"

# Build the tree from the flop flavour's buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Return the instance that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return 1 if a clock gate lies between a clock pin and its port
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Return the mean late clock arrival of the ungated registers and of the gated ones
proc register_arrivals {} {
  set sums {0.0 0.0}
  set counts {0 0}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set gated [behind_gate [sta::sta_to_db_pin $pin]]
    lset sums $gated [expr {[lindex $sums $gated] + [get_property $pin arrival_max_rise]}]
    lset counts $gated [expr {[lindex $counts $gated] + 1}]
  }
  return [list [expr {[lindex $sums 0] / max(1, [lindex $counts 0])}] [expr {[lindex $sums 1] / max(1, [lindex $counts 1])}]]
}

# Shorten the delay chain ahead of the register tree until the ungated registers
# are no later than the gated ones. The tree builder sizes the chain from its
# own estimate of the clock-gate branches, which runs long, and the ungated
# registers then come late. A level with hardened blocks keeps its chain, which
# matches their insertion.
if {[llength $block_lefs] == 0} {
  set root [$block findInst clkbuf_regs_0_[[[$block findBTerm $clock_port] getNet] getName]]
  set root_input [$root findITerm A]
  while {1} {
    estimate_parasitics -placement
    lassign [register_arrivals] ungated gated
    puts [format "Mean clock arrival at SS: %.1f ps ungated, %.1f ps behind clock gates" $ungated $gated]
    set net [$root_input getNet]
    set driver [net_driver $net]
    if {$ungated < $gated || $driver eq "" || ![string match delaybuf_* [$driver getName]]} {
      break
    }
    set source [[$driver findITerm A] getNet]
    puts "Removing [$driver getName] ahead of [$root getName]"
    $root_input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $root_input connect $source
  }
}

# Return the clock port that reaches a cell's input through buffers alone, or an empty string
proc clock_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
}

# Collect the leaf buffers of the ungated register trees with their ports and positions
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set port [clock_source $inst]
  if {$port eq ""} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend leaves [list [[$inst findITerm Y] getNet] $port $x $y]
}

# Hang each macro clock pin on the nearest leaf net of its own clock's register tree
foreach entry $macro_clock_pins {
  lassign $entry iterm port
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_port leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_port eq $port && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the $port tree for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "Clocked %s from %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# Read the constraints again, now that the port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $results/cts.skew.rpt
report_clock_latency >> $results/cts.skew.rpt
report_stage_timing clock_tree

# Repair setup, then hold with a margin for routing and for flat timing at the top
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the level with its tree
estimate_parasitics -placement
report_clock_skew >> $results/cts.skew.rpt
report_stage_timing cts
report_level_figures cts
save_stage cts
