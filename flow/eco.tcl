# Timing ECO on the routed database: time both corners on the route's
# extracted parasitics, repair what misses, and route the touched nets again
# in detail. A level that meets timing after routing passes through unchanged.
source flow/open.tcl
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
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set electrical_before [electrical_misses]
puts "Slew and capacitance misses after route: $electrical_before"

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
set clock_before [llength [clock_slew_misses]]
puts "Clock pins over $clock_slew_limit_ps ps of slew after route: $clock_before"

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
if {$setup_before >= 0 && $hold_before >= 0 && $electrical_before == 0 && $clock_before == 0 && $route_violations == 0} {
  puts [format "Routed timing met (setup %.1f ps, hold %.1f ps) with no slew, capacitance, clock slew or router violation: no ECO" \
    $setup_before $hold_before]
  file copy -force $results/route_drc.rpt $eco_drc
} else {
  set repaired 1
  lassign [snapshot $block] insts_before nets_before
  global_route -start_incremental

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

  # Buffer the nets whose routed wires break the slew limit: on the top,
  # 279 pins of long nets between the slices' west edges, up to 498 ps
  # against 320 ps, which the global route's estimate had not shown
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 5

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

  # Route the touched nets in detail and fix what the first route left, in
  # the route stage's passes
  set_thread_count $::env(THREADS)
  set route_log $results/eco_route_attempt.log
  for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $route_log
    set failed [catch {
      detailed_route \
        -output_drc $eco_drc \
        -droute_end_iter [dict get {bwe_slice 64 indigirka_bwe 7} $level] \
        -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }

    # Take the wires off a net whose pin lost its access point, and route
    # again. On the top, a later pass stopped with DRT-1231 on the scan
    # enable of a register that the repair had not touched.
    set handle [open $route_log r]
    set text [read $handle]
    close $handle
    if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
      error "detailed route failed: $message"
    }
    set separator [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Detailed route attempt $attempt stopped at $pin_name without an access point: net [$net getName] loses its wires"
  }
}

# Keep the database before the extraction below rewrites its wires
check_antennas -report_file $results/eco_antenna.rpt
report_level_figures eco
save_stage eco

# Extract the changed level and report its routed timing
if {$repaired} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/eco_extracted.spef
  foreach corner $corners {
    read_spef -corner $corner $results/eco_extracted.spef
  }
}
report_stage_timing eco
# The router writes its report even when it is empty; a missing one is an error
set handle [open $eco_drc r]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts [format "ECO: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, slew and capacitance misses %d -> %d, clock pins over %d ps %d -> %d, router violations %d -> %d" \
  $setup_before [expr {[sta::worst_slack_cmd max] * 1e12}] \
  $hold_before [expr {[sta::worst_slack_cmd min] * 1e12}] \
  $electrical_before [electrical_misses] $clock_slew_limit_ps $clock_before [llength [clock_slew_misses]] \
  $route_violations $violations]
