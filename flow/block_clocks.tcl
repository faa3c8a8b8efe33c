# Clock balance of the hardened blocks on routed wires

# The clock tree stage balances the blocks' trunks on wire estimates from
# placement. On the routed top those put slice 1's clock pin 43 ps ahead of
# the other slices' (404.6 ps against 438 to 447 ps at SS), and flat timing
# then missed hold by 34.3 ps on slice 1's readout into the merge tree. Once
# the wires are routed, each block gets delay buffers ahead of the buffer that
# ends its trunk, until its clock pin is nearest the latest block's.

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

# Return the mean delay at SS of the trunks' delay buffers as now wired
proc trunk_pad_delay {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkpad_* $name]} {
      continue
    }
    set input [get_property [sta::find_pin $name/A] arrival_max_rise]
    set output [get_property [sta::find_pin $name/Y] arrival_max_rise]
    lappend delays [expr {$output - $input}]
  }
  if {[llength $delays] == 0} {
    error "no clock delay buffer to measure"
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Return each clock pin of the instances of a master, with the buffer that drives it
proc block_clock_pins {master} {
  set entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          lappend entries [list $iterm [$candidate getInst]]
        }
      }
    }
  }
  return $entries
}

# Return each clock pin of the instances of a master with the buffer that
# drives it, its arrival at SS and the delay buffers that bring it nearest
# the latest one
proc block_clock_plan {master} {
  set step [trunk_pad_delay]
  set entries {}
  set latest 0.0
  foreach entry [block_clock_pins $master] {
    lassign $entry iterm branch
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    lappend entries [list $name $branch $arrival]
    set latest [expr {max($latest, $arrival)}]
  }
  if {[llength $entries] == 0} {
    error "no clock pin of $master driven by a buffer"
  }
  set plan {}
  foreach entry $entries {
    lassign $entry name branch arrival
    set count [expr {round(($latest - $arrival) / $step)}]
    puts [format "Clock of %s at %.1f ps, the latest block's at %.1f ps: %d delay buffers of %.1f ps" \
      $name $arrival $latest $count $step]
    lappend plan [list $name $branch $arrival $count]
  }
  return $plan
}

# Return the delay buffers that a plan adds
proc plan_buffers {plan} {
  return [tcl::mathop::+ 0 {*}[lmap entry $plan {lindex $entry 3}]]
}

# Insert a plan's delay buffers beside each trunk's last buffer, each nearest its input
proc balance_block_clocks {plan} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach entry $plan {
    lassign $entry name branch arrival count
    set input [$branch findITerm A]
    lassign [$branch getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set trunk [$input getNet]
      set pad [odb::dbInst_create $block $buffer_master clkpad_block_$::block_pads]
      set pad_net [odb::dbNet_create $block clknet_pad_block_$::block_pads]
      incr ::block_pads
      $pad_net setSigType CLOCK
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      $input disconnect
      [$pad findITerm A] connect $trunk
      [$pad findITerm Y] connect $pad_net
      $input connect $pad_net
    }
  }
  return [plan_buffers $plan]
}

# Return the mean arrival at SS of a clock's registers outside the blocks
proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Delay the register tree fed straight from a clock port, by buffers at its
# root, until its registers' mean is nearest the blocks' registers: their
# clock pins after a plan, plus the insertion that their Liberty gives.
# The routed top's own flops ran 34 ps ahead of the slices' at SS, which
# moves the port budgets' mean in flat timing. Returns the buffers added.
proc balance_register_tree {plan port master} {
  set block [ord::get_db_block]
  set blocks {}
  foreach entry $plan {
    lassign $entry name branch arrival count
    lassign [split $name /] inst pin
    lappend blocks [expr {$arrival + $count * [trunk_pad_delay] + [block_insertion $master $pin]}]
  }
  set target [expr {[tcl::mathop::+ {*}$blocks] / [llength $blocks]}]
  set mean [register_mean $port]
  set step [trunk_pad_delay]
  set count [expr {round(($target - $mean) / $step)}]
  puts [format "Registers of %s at %.1f ps, the blocks' at %.1f ps: %d delay buffers of %.1f ps at the root" \
    $port $mean $target [expr {max(0, $count)}] $step]
  if {$count <= 0} {
    return 0
  }

  # The tree's roots: the port's loads other than the blocks' trunks
  set roots {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf_blocks_* [[$iterm getInst] getName]]} {
      lappend roots $iterm
    }
  }
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach root $roots {
    lassign [[$root getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set input [$root getNet]
      set pad [odb::dbInst_create $block $buffer_master clkpad_block_$::block_pads]
      set pad_net [odb::dbNet_create $block clknet_pad_block_$::block_pads]
      incr ::block_pads
      $pad_net setSigType CLOCK
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      $root disconnect
      [$pad findITerm A] connect $input
      [$pad findITerm Y] connect $pad_net
      $root connect $pad_net
    }
  }
  return [expr {$count * [llength $roots]}]
}

# Name new buffers after those already in the database
set block_pads 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkpad_block_(\d+)$} [$inst getName] -> index]} {
    set block_pads [expr {max($block_pads, $index + 1)}]
  }
}
