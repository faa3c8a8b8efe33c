# Timing ECO on the routed database: time both corners on the route's
# extracted parasitics, repair what misses, and hand the repaired level to
# flow/eco_route.tcl, which routes it again in a session of its own. A level that
# meets timing after routing passes through unchanged.
source flow/open.tcl
# A level's settings that only this stage reads, kept apart so that a change
# to them leaves the earlier stages' inputs as they were
if {[file exists flow/config/${level}_eco.tcl]} {
  source flow/config/${level}_eco.tcl
}
read_db $results/route.odb
set block [ord::get_db_block]

# Time both corners on the parasitics that the extraction step wrote. They
# are read before the constraints, which set the port budgets from the
# clock's mean arrival: read the other way round, that mean came out 3.1 ps
# early against the finish stage's.
foreach corner $corners {
  read_spef -corner $corner $results/route_extracted.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
report_stage_timing route
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
source flow/eco_checks.tcl
set electrical_before [electrical_misses]
puts "Slew and capacitance misses after route: $electrical_before"
set clock_before [llength [clock_slew_misses]]
puts "Clock pins over $clock_slew_limit_ps ps of slew after route: $clock_before"
# The top balances its blocks' clock pins and its register tree (flow/block_clocks.tcl)
set block_clock_plan {}
set block_clock_buffers 0
if {[info exists eco_balance_block_master]} {
  source flow/block_clocks.tcl
  set block_clock_plan [eco_clock_plan $eco_balance_block_master $clock_port]
  set block_clock_buffers [lindex $block_clock_plan 2]
}

# Each instance's master and place, and each net's pins, to find what the repair touched
proc snapshot {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Time every net whose pins a repair changed on a placement estimate. Such a
# net keeps its extracted parasitics otherwise, which still hold the wire to
# the loads that the repair moved away: on the top, repair_design put a
# buffer between u_add_high.result[21]_reg and a load 50 um away, the hold
# repair still read the long wire and +21.9 ps on the register's scan hop,
# and the hop missed hold by 7.0 ps once routed again.
proc estimate_changed_nets {block nets_before} {
  set estimated 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} {
      set sta_net [sta::find_net $name]
      if {$sta_net eq "NULL"} {
        error "net $name is not in the timing graph"
      }
      est::estimate_parasitic_net $sta_net
      incr estimated
    }
  }
  return $estimated
}

# The global route stage's layer adjustments, which the incremental route reads
set layer_adjustments [dict get {
  bwe_slice {M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.2}
  indigirka_bwe {M2 0.5 M3 0.4 M4 0.1 M5 0.1 M6 0.05 M7 0.05}
} $level]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router's violations left by the route stage
set handle [open $results/route_drc.rpt r]
set route_violations [regexp -all -line {^violation type} [read $handle]]
close $handle

set eco_drc $results/eco_drc.rpt
file delete -force $eco_drc
set repaired 0
if {$setup_before >= 0 && $hold_before >= 0 && $electrical_before == 0 && $clock_before == 0 && $route_violations == 0 \
    && $block_clock_buffers == 0} {
  puts [format "Routed timing met (setup %.1f ps, hold %.1f ps) with no slew, capacitance, clock slew, block clock or router miss: no ECO" \
    $setup_before $hold_before]
  file copy -force $results/route_drc.rpt $eco_drc
} else {
  set repaired 1
  lassign [snapshot $block] insts_before nets_before
  global_route -start_incremental

  # Bring the blocks' clock pins and the register tree together on the
  # extracted wires, ahead of the repairs
  if {$block_clock_buffers > 0} {
    puts "Added [eco_balance_clocks $block_clock_plan $clock_port] clock delay buffers ahead of the blocks and the register tree"
  }

  # Hang the clock pins over the limit on a buffer halfway between their
  # driver and them. On the top, a far TAP register read 97 ps at the end of
  # a routed 34 um tck leaf, and six on the TAP's inverted clock read 72 ps.
  set groups [dict create]
  foreach pin [clock_slew_misses] {
    dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set dbu [$block getDbUnitsPerMicron]
  set slew_buffers 0
  dict for {net_name pins} $groups {
    set driver ""
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net $net_name has no driving cell"
    }
    lassign [$driver getAvgXY] -> driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
    puts [format "Clock net %s: %d pins over the limit, a buffer at (%.1f, %.1f)" $net_name [llength $pins] $x $y]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_slew_$slew_buffers -net_name clknet_slew_$slew_buffers
    incr slew_buffers
  }

  # The top builds the trees behind its late input ports again (flow/port_trees.tcl)
  if {[info exists eco_port_trees]} {
    source flow/port_trees.tcl
    set trees [rebuild_port_trees $eco_port_trees $eco_port_tree_depth $eco_port_tree_min_loads \
      $eco_port_tree_loads_per_buffer $eco_port_tree_buffers_per_buffer $eco_port_tree_cells]
    puts "Built $trees trees behind the ports $eco_port_trees; nets estimated: [estimate_changed_nets $block $nets_before]"
  }

  # Buffer the nets whose routed wires break the slew limit: on the top,
  # 279 pins of long nets between the slices' west edges, up to 498 ps
  # against 320 ps, which the global route's estimate had not shown. Repair
  # to a fifth under the limits, since the ECO routes every net again: with
  # no margin the repair left none on its own reading, and 53 pins of those
  # nets, 170 um runs driven by BUFx2 and INVx3, read up to 374 ps once the
  # level was routed again.
  repair_design -slew_margin 20 -cap_margin 20
  puts "Nets estimated again after the design repair: [estimate_changed_nets $block $nets_before]"
  # Repair setup with a margin: the slice's complete sign-off run read 7.1 ps
  # less setup slack than the flow had left on its layout
  repair_timing -setup -setup_margin 10
  # Hold buffers keep the setup margin too: the repair backs out a buffer
  # that takes the worst setup slack below it. The nets that it makes are
  # timed on placement estimates, while every other net keeps its extracted
  # parasitics. Before, those nets had no parasitics (EST-0027) and no
  # margin held: on the top, a hold buffer after the m_axis_tready input
  # buffer gave 58 ps once routed, and setup on the output stage's tdata
  # registers fell from +22.6 ps to -38.9 ps. With the estimate source set
  # from the start, setup repair stopped on the incremental router's
  # GRT-0703, and estimating every net stops the clock repairs above with
  # EST-0104, since those edit the database outside the repair commands.
  puts "Nets estimated again after the setup repair: [estimate_changed_nets $block $nets_before]"
  est::set_parasitics_src placement
  repair_timing -hold -hold_margin 5 -setup_margin 10

  # Legalise only the new and resized cells: every unchanged cell is locked meanwhile
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && [$inst getPlacementStatus] eq "PLACED" \
        && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net whose pins changed or whose cells moved or changed
  lassign [snapshot $block] insts_after nets_after
  set touched_insts {}
  dict for {name state} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
      lappend touched_insts $name
    }
  }
  # repair_timing already takes the wires off the nets that it changes
  set rerouted 0
  set unwired 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in $touched_insts} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unwired
    }
  }
  puts "ECO touched [llength $touched_insts] instances; $rerouted more nets lose their wires, $unwired nets to route"
  global_route -end_incremental -congestion_report_file $results/congestion_eco.rpt

  # Hand the repaired level to the routing session with the figures before
  # the ECO
  write_db $results/eco_repaired.odb
  set handle [open $results/eco_before.figures w]
  puts $handle [list setup $setup_before hold $hold_before electrical $electrical_before \
    clock $clock_before router $route_violations]
  close $handle
  puts "Wrote $results/eco_repaired.odb for the ECO's detailed route"
}

# A level that needs no ECO is its own result
if {!$repaired} {
  check_antennas -report_file $results/eco_antenna.rpt
  report_level_figures eco
  save_stage eco
  report_stage_timing eco
  file delete -force $results/eco_repaired.odb
}
