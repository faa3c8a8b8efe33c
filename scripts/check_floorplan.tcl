# Floorplan and scan check

# settings of the level
source flow/config/platform.tcl
set level $::env(LEVEL)
source flow/config/$level.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set placed_stage [expr {[info exists ::env(PLACED_STAGE)] ? $::env(PLACED_STAGE) : "place"}]
set slice_build_dir [expr {[info exists ::env(SLICE_BUILD_DIR)] ? $::env(SLICE_BUILD_DIR) : "build/bwe_slice"}]

# targets
# Pin sides follow the interface plan. Tolerances are the check's own: the
# starting utilisation may differ from 53% by one point and a chain from the
# mean by 3%, and rows keep 2 um from every memory.
set targets {
  bwe_slice {
    utilisation 53.0
    utilisation_tolerance 1.0
    halo_um 2.0
    signal_top_layer M6
    supply_top_layer M6
    scan_clocks {core_clk}
    chains 4
    sides {
      west {dsp_in_* rdo_out_*}
      east {dsp_out_* rdo_in_*}
      south {bist_* scan_en scan_in* scan_out* test_mode core_clk core_rst_n slice_id*}
    }
  }
  indigirka_bwe {
    halo_um 2.0
    signal_top_layer M7
    supply_top_layer M9
    power_only_layers {M8 M9}
    scan_clocks {core_clk reg_clk}
    chains 16
    channel_um 12.0
    sides {
      west {s0_axis_* s1_axis_* core_clk core_rst_n}
      north {m_axis_*}
      south {csr_* tck tms tdi tdo trst_n scan_en scan_in* scan_out* reg_clk reg_rst_n}
    }
  }
}
set target [dict get $targets $level]
set balance_percent 3.0

# Record each verdict as it is reached
set failures {}
proc judge {ok label detail} {
  global failures
  if {$ok} {
    puts "pass  $label: $detail"
  } else {
    puts "FAIL  $label: $detail"
    lappend failures $label
  }
}

# Open a database of its own and return its block
proc open_block {path} {
  if {![file exists $path]} {
    return NULL
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Convert database units to microns
proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Return the centre of a box
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Tell taps, end caps, fill and decap from logic cells
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} \
    || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] \
    || [string match DECAP* [$master getName]]}]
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

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  set steps 0
  while {$net ne "NULL" && [incr steps] < 64} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the scan elements that a net feeds, through buffers and inverters only
proc scan_sinks {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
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
        lappend found [list block $iterm]
      } elseif {[string match SDF* $name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $name] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $name] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Trace every chain from its scan_in port, giving for each its length, own
# flops, lockup latches, clocks, end and faults
proc trace_chains {block scan_clocks block_lengths} {
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* $name]} {
      continue
    }
    set length 0
    set own 0
    set latches 0
    set faults {}
    set clocks {}
    set last_clock ""
    set latched 0
    set inside_top 0
    set net [$bterm getNet]
    set end ""
    set steps 0
    while {[incr steps] < 200000} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        lappend faults "[llength $sinks] scan loads after $length flops"
        break
      }
      lassign [lindex $sinks 0] kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {$kind eq "latch"} {
        set clock [clock_root [$object findITerm CLK]]
        if {$last_clock ne "" && $clock ne $last_clock} {
          lappend faults "lockup latch [$object getName] on $clock after a $last_clock flop"
        }
        incr latches
        set latched 1
        set net [[$object findITerm Q] getNet]
        continue
      }
      if {$kind eq "block"} {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        if {![regexp {scan_in\[([0-9]+)\]} $pin -> index]} {
          set index 0
        }
        if {$inside_top && !$latched} {
          lappend faults "no lockup latch ahead of [$inst getName]/$pin"
        }
        if {![dict exists $block_lengths $index]} {
          lappend faults "no traced length for [$inst getName] chain $index"
        } else {
          incr length [dict get $block_lengths $index]
        }
        set last_clock [clock_root [$inst findITerm core_clk]]
        if {[lsearch -exact $clocks $last_clock] < 0} {
          lappend clocks $last_clock
        }
        set latched 0
        set inside_top 0
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        continue
      }
      set clock [clock_root [$object findITerm CLK]]
      if {[lsearch -exact $scan_clocks $clock] < 0} {
        lappend faults "flop [$object getName] on $clock"
      }
      if {$last_clock ne "" && $clock ne $last_clock && !$latched} {
        lappend faults "no lockup latch from $last_clock to $clock at [$object getName]"
      }
      if {[lsearch -exact $clocks $clock] < 0} {
        lappend clocks $clock
      }
      set last_clock $clock
      set latched 0
      set inside_top 1
      incr length
      incr own
      set net [[$object findITerm QN] getNet]
    }
    if {$end eq "" && ![llength $faults]} {
      lappend faults "no end"
    }
    dict set chains $name [dict create length $length own $own latches $latches clocks $clocks end $end faults $faults]
  }
  return $chains
}

# Read the databases
set placed_path $build_dir/$placed_stage.odb
set floorplan_path $build_dir/floorplan.odb
puts "Reading $placed_path"
if {![file exists $placed_path]} {
  judge 0 database "$placed_path is missing"
  exit 1
}
read_db $placed_path
set block [ord::get_db_block]
set floorplan_block [open_block $floorplan_path]

# Apply a deliberate fault for the failure test
if {[info exists ::env(CASE)]} {
  puts "Applying $::env(CASE)"
  source $::env(CASE)
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" \
  [microns $block [$die dx]] [microns $block [$die dy]] [microns $block [$core dx]] [microns $block [$core dy]]]

# Sort the instances
set macros {}
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match fake* [$master getName]]} {
      lappend macros $inst
    } else {
      lappend blocks $inst
    }
  } elseif {![is_physical $master]} {
    lappend cells $inst
  }
}
puts "[llength $cells] cells, [llength $macros] memories, [llength $blocks] hardened blocks"

# starting utilisation
puts "Checking utilisation"
if {[dict exists $target utilisation]} {
  set goal [dict get $target utilisation]
  set tolerance [dict get $target utilisation_tolerance]
  judge [expr {abs(100.0 * $core_utilisation - $goal) < 1e-6}] "utilisation setting" \
    [format "core_utilisation %.2f against %.0f%%" $core_utilisation $goal]
  if {$floorplan_block eq "NULL"} {
    judge 0 "starting utilisation" "$floorplan_path is missing"
  } else {
    set area 0.0
    foreach inst [$floorplan_block getInsts] {
      set master [$inst getMaster]
      if {![is_physical $master]} {
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
      }
    }
    set start_core [$floorplan_block getCoreArea]
    set start [expr {100.0 * $area / ([$start_core dx] * double([$start_core dy]))}]
    judge [expr {abs($start - $goal) <= $tolerance}] "starting utilisation" \
      [format "%.1f%% of the core at the floorplan, target %.0f +- %.0f%%" $start $goal $tolerance]
  }
}
set area 0.0
foreach inst [concat $cells $macros $blocks] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
puts [format "note  placed utilisation %.1f%% of the core" [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

# placement
puts "Checking placement"
set unplaced 0
foreach inst [concat $cells $macros $blocks] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge [expr {$unplaced == 0}] placement "$unplaced of [llength [concat $cells $macros $blocks]] instances unplaced"

# keep-outs around macros
# Rows stop short of every memory by the halo, so that no legal cell can sit
# in it, and they never run under a hardened block.
puts "Checking keep-outs"
set rows [$block getRows]
foreach inst [concat $macros $blocks] {
  set halo_um [expr {[lsearch -exact $macros $inst] >= 0 ? [dict get $target halo_um] : 0.0}]
  set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set inside 0
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      incr inside
    }
  }
  judge [expr {$inside == 0}] "keep-out [$inst getName]" [format "%d rows within %.2f um" $inside $halo_um]
}

# pin sides
puts "Checking pin sides"
set tolerance [expr {[$block getDbUnitsPerMicron] / 10}]
set wrong {}
set missing {}
set counts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin] + $tolerance} {
    set side west
  } elseif {[$box xMax] >= [$die xMax] - $tolerance} {
    set side east
  } elseif {[$box yMin] <= [$die yMin] + $tolerance} {
    set side south
  } elseif {[$box yMax] >= [$die yMax] - $tolerance} {
    set side north
  }
  if {$expected eq ""} {
    lappend missing $name
  } elseif {$side ne $expected} {
    lappend wrong "$name on [expr {$side eq {} ? {no edge} : $side}], not $expected"
  }
  dict incr counts [expr {$side eq "" ? "none" : $side}]
}
judge [expr {[llength $missing] == 0}] "pin plan" "[llength $missing] ports outside the plan[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]"
judge [expr {[llength $wrong] == 0}] "pin sides" "[llength $wrong] ports on a wrong side[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}] ($counts)"

# macro orientation
# A memory's signal pins must face the cells that it talks to: the mean place
# of those cells lies beyond the memory's pin edge.
puts "Checking macro orientation"
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  set logic_x 0.0
  set logic_y 0.0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [centre [$iterm getBBox]] x y
    set pin_x [expr {$pin_x + $x}]
    set pin_y [expr {$pin_y + $y}]
    incr pins
    foreach other [[$iterm getNet] getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [[$other_inst getMaster] isBlock] || ![$other_inst isPlaced]} {
        continue
      }
      lassign [centre [$other_inst getBBox]] x y
      set logic_x [expr {$logic_x + $x}]
      set logic_y [expr {$logic_y + $y}]
      incr loads
    }
  }
  if {$pins == 0 || $loads == 0} {
    judge 0 "orientation [$inst getName]" "no connected signal pins"
    continue
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]
  set logic_x [expr {$logic_x / $loads}]
  set logic_y [expr {$logic_y / $loads}]
  set edges [list \
    west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}] \
    south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]
  set pin_side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  switch $pin_side {
    west {set beyond [expr {$logic_x < [$box xMin]}]}
    east {set beyond [expr {$logic_x > [$box xMax]}]}
    south {set beyond [expr {$logic_y < [$box yMin]}]}
    north {set beyond [expr {$logic_y > [$box yMax]}]}
  }
  judge $beyond "orientation [$inst getName]" \
    [format "%s, pins on the %s edge, its cells centred at %.1f %.1f um" [$inst getOrient] $pin_side \
      [microns $block $logic_x] [microns $block $logic_y]]
}

# hardened blocks and the channels between them
if {[llength $blocks]} {
  puts "Checking partitions"
  foreach inst $blocks {
    judge [expr {[$inst getOrient] eq "R0"}] "orientation [$inst getName]" \
      "[$inst getOrient], so that its pins keep the sides of its own plan"
  }
  set channel [expr {round([dict get $target channel_um] * [$block getDbUnitsPerMicron])}]
  foreach first $blocks {
    foreach second $blocks {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$overlap_y > 0} {
        set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set low [expr {min([$a xMax], [$b xMax])}]
        set high [expr {max([$a xMin], [$b xMin])}]
        set axis x
      } elseif {$overlap_x > 0} {
        set gap [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set low [expr {min([$a yMax], [$b yMax])}]
        set high [expr {max([$a yMin], [$b yMin])}]
        set axis y
      } else {
        continue
      }

      # Skip a pair with another partition between them
      set between 0
      foreach third $blocks {
        set c [$third getBBox]
        if {$axis eq "x" && [$c xMin] >= $low && [$c xMax] <= $high} {
          set between 1
        }
        if {$axis eq "y" && [$c yMin] >= $low && [$c yMax] <= $high} {
          set between 1
        }
      }
      if {$between} {
        continue
      }
      judge [expr {$gap >= 0 && $gap <= $channel}] "channel [$first getName] [$second getName]" \
        [format "%.2f um, at most %.0f" [microns $block $gap] [dict get $target channel_um]]
    }
  }

  # The router's notch lies north of S1 to S3 and east of S0, past a channel
  # on each side. No row or cell may reach into it, and a hard blockage holds it.
  set north_box [[$block findInst u_slice0] getBBox]
  set south_top 0
  foreach name {u_slice1 u_slice2 u_slice3} {
    set south_top [expr {max($south_top, [[[$block findInst $name] getBBox] yMax])}]
  }
  set notch_x0 [expr {[$north_box xMax] + $channel}]
  set notch_y0 [expr {$south_top + $channel}]
  set notch_x1 [$die xMax]
  set notch_y1 [$die yMax]
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $notch_x0 && [$row_box yMax] > $notch_y0} {
      incr rows_inside
    }
  }
  set cells_inside 0
  foreach cell $cells {
    lassign [centre [$cell getBBox]] x y
    if {$x > $notch_x0 && $y > $notch_y0} {
      incr cells_inside
    }
  }
  set held 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 \
        && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
      set held 1
    }
  }
  judge [expr {$rows_inside == 0 && $cells_inside == 0 && $held}] notch \
    [format "%.1f x %.1f um past the channels, %d rows and %d cells inside, %s" \
      [microns $block [expr {$notch_x1 - $notch_x0}]] [microns $block [expr {$notch_y1 - $notch_y0}]] \
      $rows_inside $cells_inside [expr {$held ? "held by a blockage" : "no blockage holds it"}]]
}


# routing layers
puts "Checking routing layers"
set tech [ord::get_db_tech]
set signal_top [[$tech findLayer [dict get $target signal_top_layer]] getRoutingLevel]
set supply_top [[$tech findLayer [dict get $target supply_top_layer]] getRoutingLevel]
judge [expr {$max_routing_layer eq [dict get $target signal_top_layer]}] "routing setting" \
  "max_routing_layer $max_routing_layer against [dict get $target signal_top_layer]"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge [expr {[llength $high_pins] == 0}] "pin layers" "[llength $high_pins] signal pins above [dict get $target signal_top_layer]"
set supply_layers [dict create]
set high_shapes {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set routing_level [$layer getRoutingLevel]
      if {$supply} {
        dict set supply_layers [$layer getName] 1
        if {$routing_level > $supply_top} {
          lappend high_shapes "[$net getName] on [$layer getName]"
        }
      } elseif {$routing_level > $signal_top} {
        lappend high_shapes "[$net getName] on [$layer getName]"
      }
    }
  }
}
judge [expr {[llength $high_shapes] == 0}] "supply layers" \
  "[llength $high_shapes] shapes above their layer[expr {[llength $high_shapes] ? ", first [lindex $high_shapes 0]" : ""}], supply on [lsort [dict keys $supply_layers]]"
if {[dict exists $target power_only_layers]} {
  foreach layer [dict get $target power_only_layers] {
    judge [dict exists $supply_layers $layer] "power on $layer" "supply straps on $layer"
  }
}

# scan chains
puts "Checking scan chains"
set scan_clocks [dict get $target scan_clocks]
set block_lengths [dict create]
if {[llength $blocks]} {
  set slice_path $slice_build_dir/$placed_stage.odb
  set slice_block [open_block $slice_path]
  if {$slice_block eq "NULL"} {
    judge 0 "partition chains" "$slice_path is missing"
  } else {
    dict for {port chain} [trace_chains $slice_block core_clk {}] {
      if {[regexp {\[([0-9]+)\]} $port -> index]} {
        dict set block_lengths $index [dict get $chain length]
      }
    }
    puts "note  partition chain lengths $block_lengths"
  }
}
set stitched 0
set scan_flops 0
set unscanned {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
    set source [net_driver [[$inst findITerm SI] getNet]]
    if {[string match *dbBTerm* $source]} {
      incr stitched
    } elseif {$source ne "NULL" && ![string match TIE* [[[$source getInst] getMaster] getName]]} {
      incr stitched
    }
  } elseif {[string match DFF* $name]} {
    if {[lsearch -exact $scan_clocks [clock_root [$inst findITerm CLK]]] >= 0} {
      lappend unscanned [$inst getName]
    }
  }
}
judge [expr {[llength $unscanned] == 0}] "scan flops" \
  "$scan_flops scan flops, [llength $unscanned] flops of [join $scan_clocks {, }] left unscanned[expr {[llength $unscanned] ? ", first [lindex $unscanned 0]" : ""}]"
if {$stitched == 0} {
  judge 0 chains "the chains are not stitched"
} else {
  set chains [trace_chains $block $scan_clocks $block_lengths]
  set lengths {}
  set latches 0
  set own 0
  dict for {port chain} $chains {
    incr own [dict get $chain own]
    set faults [dict get $chain faults]
    judge [expr {[llength $faults] == 0}] "chain $port" \
      "[dict get $chain length] flops, [dict get $chain latches] lockup latches, clocks [dict get $chain clocks], to [dict get $chain end][expr {[llength $faults] ? ", [join $faults {; }]" : ""}]"
    lappend lengths [dict get $chain length]
    incr latches [dict get $chain latches]
  }
  judge [expr {[llength $lengths] == [dict get $target chains]}] "chain count" "[llength $lengths] chains, [dict get $target chains] planned"
  set mean [expr {[tcl::mathop::+ 0 {*}$lengths] / double(max(1, [llength $lengths]))}]
  set worst 0.0
  foreach length $lengths {
    set worst [expr {max($worst, abs($length - $mean) / max($mean, 1.0) * 100.0)}]
  }
  judge [expr {$worst <= $balance_percent}] "chain balance" \
    [format "lengths %d to %d, mean %.1f, worst %.2f%% from the mean, limit %.0f%%" \
      [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $mean $worst $balance_percent]
  judge [expr {$own == $scan_flops}] "chain coverage" "$own of $scan_flops scan flops on the chains"
}

# Summarise
if {[llength $failures]} {
  puts "Floorplan check of $level: [llength $failures] failed"
  exit 1
}
puts "Floorplan check of $level: all passed"
exit 0
