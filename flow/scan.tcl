# Scan insertion on the database

# Follow a clock pin back through buffers and clock gates to its port.
# An inverter ends the search, since its flops belong to the other edge.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Swap every flop of a scan clock for its scan twin
proc scan_swap_flops {scan_clocks} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      continue
    }
    if {[lsearch -exact $scan_clocks [clock_root [$inst findITerm CLK]]] < 0} {
      incr kept
      continue
    }
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for [$inst getName] ($master)"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  puts "Scan swap: $swapped flops swapped, $kept left on other clocks"
}

# Return the register path of a synchroniser's first stage, or nothing
proc first_stage_partner {name} {
  if {[regsub {stage1_q(\[[0-9]+\])?_reg$} $name {stage2_q\1_reg} partner]} {
    return $partner
  }
  return ""
}

# Order the scan flops of one clock in bands across the core, snaking
proc snake_order {insts band_um} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_um * 1000.0))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key [$inst getName] $inst]
  }
  # Tcl sorts are stable, so sort by name, then position, then band
  set ordered [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
  set ordered [lsort -integer -index 0 $ordered]
  set result {}
  foreach entry $ordered {
    lappend result [lindex $entry 3]
  }
  return $result
}

# Keep each synchroniser's second stage right behind its first
proc pair_synchronisers {insts} {
  set block [ord::get_db_block]
  set seconds {}
  foreach inst $insts {
    set partner [first_stage_partner [$inst getName]]
    if {$partner ne ""} {
      dict set seconds $partner 1
    }
  }
  set result {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
      continue
    }
    lappend result $inst
    set partner [first_stage_partner $name]
    if {$partner ne ""} {
      set second [$block findInst $partner]
      if {$second eq "NULL"} {
        error "synchroniser stage $name has no second stage"
      }
      lappend result $second
    }
  }
  return $result
}

# Return a net for an output pin, creating one if it has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Split an ordered list into chains of equal length, never after a first stage
proc cut_chains {insts count} {
  set total [llength $insts]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($total * ($chain + 1)) / $count}]
    if {$chain < $count - 1} {
      while {$end < $total && [first_stage_partner [[lindex $insts [expr {$end - 1}]] getName]] ne ""} {
        incr end
      }
    }
    lappend chains [lrange $insts $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

# Start a chain at its southern end, where the scan pins are
proc start_south {chain} {
  set first_y [lindex [[lindex $chain 0] getLocation] 1]
  set last_y [lindex [[lindex $chain end] getLocation] 1]
  if {$last_y < $first_y} {
    set chain [pair_synchronisers [lreverse $chain]]
  }
  return $chain
}

# Stitch one chain from a source net, adding a lockup latch at each change of clock
proc stitch_chain {chain source_net scan_enable_net chain_name} {
  global lockup_cell
  set block [ord::get_db_block]
  set latch_master [[ord::get_db] findMaster $lockup_cell]
  set previous_net $source_net
  set previous_root ""
  set previous_clock NULL
  set previous_inst NULL
  set latches 0
  foreach inst $chain {
    set clock_pin [$inst findITerm CLK]
    set root [clock_root $clock_pin]
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $latch_master ${chain_name}_lockup$latches]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      set previous_net [odb::dbNet_create $block ${chain_name}_lockup${latches}_q]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr latches
    }
    [$inst findITerm SI] connect $previous_net
    [$inst findITerm SE] connect $scan_enable_net
    set previous_net [output_net [$inst findITerm QN] [$inst getName]_qn]
    set previous_root $root
    set previous_clock [$clock_pin getNet]
    set previous_inst $inst
  }
  return [list $previous_net $previous_inst $latches]
}

# Drive an output port from a chain's last net through a buffer
proc drive_port {port_name net near_inst} {
  global buffer_cell
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
  set buffer [odb::dbInst_create $block $master ${port_name}_buffer]
  [$buffer findITerm [lindex $buffer_cell 1]] connect $net
  [$buffer findITerm [lindex $buffer_cell 2]] connect $port_net
  $buffer setLocation {*}[$near_inst getLocation]
  $buffer setPlacementStatus PLACED
}

# Collect the scan flops of each scan clock
proc scan_flops_by_clock {scan_clocks} {
  set block [ord::get_db_block]
  set groups {}
  foreach clock $scan_clocks {
    dict set groups $clock {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $groups $root]} {
      error "scan flop [$inst getName] is clocked from '$root'"
    }
    dict lappend groups $root $inst
  }
  return $groups
}
