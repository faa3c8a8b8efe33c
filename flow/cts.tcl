# Clock tree and timing repair
source flow/open.tcl
read_db $results/place.odb
read_constraints
set_dont_use $dont_use_cells
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Estimate the tree's wires on M5, where it is routed, rather than at the kit's mean
set_wire_rc -clock -layer M5

# Return a hardened block's clock insertion at SS, midway between the earliest
# and latest register, as its Liberty states it for one clock pin
proc block_insertion {master pin} {
  foreach lib [block_libs SS] {
    if {![string match *$master* $lib]} {
      continue
    }
    set handle [open $lib r]
    set text [read $handle]
    close $handle
    set pattern {clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
    if {[regexp [format {pin\("%s"\).*?%s.*?%s} $pin $pattern $pattern] $text -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return 0.0
}

# Take the macros' clock pins off the tree builder's macro tree. It clocked the
# SRAMs well before the flops around them and gave the hardened blocks long
# delay chains, so each pin joins its clock's register tree after the build.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        set insertion [block_insertion [$master getName] [[$iterm getMTerm] getName]]
        lappend macro_clock_pins [list $iterm [$bterm getName] $insertion]
        $iterm disconnect
      }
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

# Return the delay buffers that feed a tree's root one after another, nearest first
proc root_chain {root} {
  set chain {}
  set inst $root
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
      return $chain
    }
    if {[string match delaybuf_* [$driver getName]]} {
      lappend chain $driver
    }
    set inst $driver
  }
}

# Take a buffer out of a chain, joining its load to its input net
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      set load $iterm
    }
  }
  puts "Removing [$inst getName]"
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $load connect $input
}

# Return the clock port that reaches a pin through buffers and clock gates,
# and whether a clock gate lies on the way
proc clock_root {iterm} {
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Return the mean late arrival at SS of each clock port's ungated and gated flops
proc flop_arrivals {} {
  estimate_parasitics -placement
  set values {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set root [clock_root $iterm]
    if {[llength $root] == 2} {
      dict lappend values $root [get_property $pin arrival_max_rise]
    }
  }
  set means {}
  dict for {key list} $values {
    dict set means {*}$key [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
  }
  return $means
}

# Take out the delay chain that the tree builder puts ahead of each register
# tree. It sizes the chain from its estimate of the clock-gate branches, which
# runs long. Without it the slice's ungated flops are clocked about 50 ps before
# the gated ones at SS, which suits the paths from the control registers into
# the gated adder stages and needed fewer hold repairs than a balanced tree.
foreach root [$block getInsts] {
  if {[string match clkbuf_regs_* [$root getName]]} {
    foreach inst [root_chain $root] {
      remove_buffer $inst
    }
  }
}

# Shorten the chain ahead of each clock-gate tree until its flops are no later
# than the ungated ones, since the tree builder sizes it from the same estimate
foreach port $clock_ports {
  set root [$block findInst clkbuf_0_[[[$block findBTerm $port] getNet] getName]]
  if {$root eq "NULL"} {
    continue
  }
  set chain [root_chain $root]
  while {[llength $chain] > 0} {
    set means [flop_arrivals]
    if {![dict exists $means $port 1] || [dict get $means $port 1] <= [dict get $means $port 0]} {
      break
    }
    puts [format "Flops of %s behind clock gates at %.1f ps, ungated at %.1f ps" $port \
      [dict get $means $port 1] [dict get $means $port 0]]
    remove_buffer [lindex $chain 0]
    set chain [lrange $chain 1 end]
  }
}
set flop_arrival {}
dict for {port means} [flop_arrivals] {
  dict set flop_arrival $port [dict get $means 0]
  puts [format "Mean clock arrival at SS of the %s flops: %.1f ps ungated, %s gated" $port [dict get $means 0] \
    [expr {[dict exists $means 1] ? [format "%.1f ps" [dict get $means 1]] : "none"}]]
}

# Collect the buffers of the ungated register trees with their ports, positions and arrivals
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm A]]
  if {[llength $root] != 2 || [lindex $root 1]} {
    continue
  }
  set port [lindex $root 0]
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  lassign [$output getAvgXY] found x y
  set arrival [get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise]
  lappend taps [list [$output getNet] $port $x $y $arrival]
}

# Return the delay at SS of a new clock branch of some length in microns. Its
# buffer takes 37 ps. Up to 150 um, which repair_clock_nets leaves unbuffered,
# the wire charges itself through 19 ohm/um of M5. Longer branches measured
# 0.55 ps a micron at the top.
proc branch_delay {distance} {
  if {$distance <= 150} {
    return [expr {37 + 0.0016 * $distance * $distance}]
  }
  return [expr {35 + 0.55 * $distance}]
}

# Hang each macro clock pin on the tree of its own clock, at the tap whose
# arrival, plus the new branch and the macro's own insertion, best matches the
# mean of the ungated flops. Each micron of branch also costs 0.05 ps, so that
# near taps win a tie. The branch ends in a buffer beside the pin and is
# buffered along its length afterwards. An SRAM pin driven straight over
# 100 um of wire saw 200 ps of slew at TT.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set branches {}
foreach entry $macro_clock_pins {
  lassign $entry iterm port insertion
  lassign [$iterm getAvgXY] found x y
  set target [expr {[dict get $flop_arrival $port] - $insertion}]
  set best ""
  set best_cost 1e12
  foreach tap $taps {
    lassign $tap net tap_port tap_x tap_y arrival
    if {$tap_port ne $port} {
      continue
    }
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival + [branch_delay $distance] - $target) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "no tap of the $port tree for [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_branch_[llength $branches]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block clknet_branch_[llength $branches]]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  lappend branches $branch
  puts [format "Clocked %s/%s from %s at %.1f ps, %.1f um away, for %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_arrival $best_distance $target]
}

# Buffer the new clock wires
estimate_parasitics -placement
repair_clock_nets

# Report where the macros' clocks arrive
estimate_parasitics -placement
foreach entry $macro_clock_pins {
  lassign $entry iterm port insertion
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "Clock of %s arrives at %.1f ps, %.1f ps with the insertion, with %.1f ps of slew" \
    [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [expr {[get_property $pin arrival_max_rise] + $insertion}] [get_property $pin slew_max_rise]]
}

# Read the constraints again, now that the port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $results/cts.skew.rpt
report_clock_latency >> $results/cts.skew.rpt
report_stage_timing clock_tree

# Repair setup, then hold with a margin for routing and for flat timing at the
# top. Repair hold once more after legalising, which moved the top's hold
# buffers far enough to lose 58 ps.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
estimate_parasitics -placement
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
