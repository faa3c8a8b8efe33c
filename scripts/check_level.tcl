# Level targets on a layout

# settings of the level
source flow/config/platform.tcl
set level $::env(LEVEL)
source flow/config/$level.tcl
set results $::env(RESULTS_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

# targets
# Thresholds and utilisation come from the specification's targets, pin sides
# and memory facing from the plan. Ports that the plan gives no side may sit on
# any edge. The starting utilisation may differ from 53% by one point.
set slvt_limit_pct 28.0
set channel_limit_um 12.0
set targets {
  bwe_slice {
    utilisation_pct 53.0
    utilisation_tolerance_pct 1.0
    memories_face spine
    sides {
      west {dsp_in_* rdo_out_*}
      east {dsp_out_* rdo_in_*}
      south {bist_* scan_en scan_in* scan_out* test_mode}
      any {core_clk core_rst_n slice_id*}
    }
  }
  indigirka_bwe {
    memories_face west
    sides {
      west {s0_axis_* s1_axis_* core_clk core_rst_n}
      north {m_axis_*}
      south {csr_* tck tms tdi tdo trst_n scan_en scan_in* scan_out* reg_clk reg_rst_n}
    }
  }
}
set target [dict get $targets $level]

# Print each verdict and keep it for the figures file
set failures {}
set figures {}
proc judge {key ok value limit detail} {
  global failures figures
  set verdict [expr {$ok ? "pass" : "FAIL"}]
  puts "$verdict  $key: $detail"
  lappend figures [list $key $value $limit $verdict]
  if {!$ok} {
    lappend failures $key
  }
}

# Print a figure that has no target
proc note {key value detail} {
  global figures
  puts "note  $key: $detail"
  lappend figures [list $key $value - note]
}

# Write the figures and end with the summary
proc finish {} {
  global results stage level failures figures
  set path $results/$stage.level_checks
  if {[info exists ::env(CASE)]} {
    set path $results/$stage.[file rootname [file tail $::env(CASE)]].level_checks
  }
  set handle [open $path w]
  foreach figure $figures {
    puts $handle [join $figure " "]
  }
  close $handle
  puts "Wrote $path"
  if {[llength $failures]} {
    puts "Level check of $level at $stage: [llength $failures] failed ([join $failures {, }])"
    exit 1
  }
  puts "Level check of $level at $stage: all passed"
  exit 0
}

# Convert database units to microns
proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Tell taps, end caps, fill and decap from logic cells
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} \
    || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] \
    || [string match DECAP* [$master getName]]}]
}

# Return the area of two boxes' overlap in square microns
proc overlap_area {block a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {[microns $block $dx] * [microns $block $dy]}]
}

# Return a box as a list of its corners
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Measure a level's utilisation: logic cells and memories over the core, less
# hard blockages and partitions, which no cell of this level can use
proc utilisation {block} {
  global macro_masters blackbox_modules
  set used 0.0
  set core [corners [$block getCoreArea]]
  set placeable [overlap_area $block $core $core]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master getName] in $blackbox_modules} {
      set placeable [expr {$placeable - [overlap_area $block $core [corners [$inst getBBox]]]}]
    } elseif {![is_physical $master]} {
      set used [expr {$used + $area}]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set placeable [expr {$placeable - [overlap_area $block $core [corners [$blockage getBBox]]]}]
    }
  }
  return [list $used $placeable]
}

# Open a database of its own and return its block
proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Read the layout
set path $results/$stage.odb
puts "Reading $path"
if {![file exists $path]} {
  judge database 0 missing - "$path is missing"
  finish
}
read_db $path
set block [ord::get_db_block]

# Apply a deliberate fault for the failure test
if {[info exists ::env(CASE)]} {
  puts "Applying $::env(CASE)"
  source $::env(CASE)
}

# Sort the instances
set cells {}
set memories {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $blackbox_modules} {
    lappend partitions $inst
  } elseif {[$master getName] in $macro_masters} {
    lappend memories $inst
  } elseif {[$master isBlock]} {
    judge "macro_[$inst getName]" 0 unknown - "[$master getName] is neither a memory nor a partition of the plan"
  } elseif {![is_physical $master]} {
    lappend cells $inst
  }
}
puts "[llength $cells] cells, [llength $memories] memories, [llength $partitions] partitions"

# threshold mix
puts "Checking the threshold mix"
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_pct [expr {100.0 * $slvt / max(1, [llength $cells])}]
judge slvt_pct [expr {[llength $cells] > 0 && $slvt_pct <= $slvt_limit_pct}] [format %.2f $slvt_pct] $slvt_limit_pct \
  [format "%.2f%% SLVT (%d of %d cells), at most %.0f%%" $slvt_pct $slvt [llength $cells] $slvt_limit_pct]

# utilisation
# Both figures count logic cells and memories, not taps or fill, over the core
# less the hard blockages (the top's router notch) and the partitions.
puts "Checking utilisation"
set floorplan_path $results/floorplan.odb
if {[dict exists $target utilisation_pct]} {
  set goal [dict get $target utilisation_pct]
  set tolerance [dict get $target utilisation_tolerance_pct]
  if {![file exists $floorplan_path]} {
    judge utilisation_start_pct 0 missing $goal "$floorplan_path is missing"
  } else {
    lassign [utilisation [open_block $floorplan_path]] used placeable
    set start [expr {100.0 * $used / $placeable}]
    judge utilisation_start_pct [expr {abs($start - $goal) <= $tolerance}] [format %.2f $start] $goal \
      [format "%.2f%% at the floorplan (%.1f of %.1f um2), target %.0f +- %.0f%%" $start $used $placeable $goal $tolerance]
  }
} elseif {[file exists $floorplan_path]} {
  lassign [utilisation [open_block $floorplan_path]] used placeable
  set start [expr {100.0 * $used / $placeable}]
  note utilisation_start_pct [format %.2f $start] \
    [format "%.2f%% at the floorplan (%.1f of %.1f um2 placeable), no target for this level" $start $used $placeable]
}
lassign [utilisation $block] used placeable
set current [expr {100.0 * $used / $placeable}]
note utilisation_${stage}_pct [format %.2f $current] \
  [format "%.2f%% at %s (%.1f of %.1f um2 placeable)" $current $stage $used $placeable]

# The router's notch is the hard blockage that holds the die's north-east corner
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set notch [corners $box]
  }
}
if {[llength $partitions]} {
  judge notch [expr {$notch ne ""}] [expr {$notch eq "" ? 0 : 1}] 1 \
    [expr {$notch eq "" ? "no hard blockage holds the north-east corner" : [format "notch from %.3f %.3f um" \
      [microns $block [lindex $notch 0]] [microns $block [lindex $notch 1]]]}]
}

# channels
# Walk out from each side of every partition to the nearest partition, the
# notch or the core edge. A side whose band holds memories faces the top's own
# logic strip, which is no channel.
if {[llength $partitions]} {
  puts "Checking channels"
  set core [corners [$block getCoreArea]]
  foreach inst $partitions {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    foreach side {west east south north} {
      switch $side {
        west {set gap [expr {$x0 - [lindex $core 0]}]; set neighbour "core edge"}
        east {set gap [expr {[lindex $core 2] - $x1}]; set neighbour "core edge"}
        south {set gap [expr {$y0 - [lindex $core 1]}]; set neighbour "core edge"}
        north {set gap [expr {[lindex $core 3] - $y1}]; set neighbour "core edge"}
      }
      set obstacles {}
      foreach other $partitions {
        if {$other ne $inst} {
          lappend obstacles [list [$other getName] [corners [$other getBBox]]]
        }
      }
      if {$notch ne ""} {
        lappend obstacles [list notch $notch]
      }
      foreach obstacle $obstacles {
        lassign [lindex $obstacle 1] a0 b0 a1 b1
        set distance ""
        if {$side eq "west" && $b1 > $y0 && $b0 < $y1 && $a1 <= $x0} {
          set distance [expr {$x0 - $a1}]
        } elseif {$side eq "east" && $b1 > $y0 && $b0 < $y1 && $a0 >= $x1} {
          set distance [expr {$a0 - $x1}]
        } elseif {$side eq "south" && $a1 > $x0 && $a0 < $x1 && $b1 <= $y0} {
          set distance [expr {$y0 - $b1}]
        } elseif {$side eq "north" && $a1 > $x0 && $a0 < $x1 && $b0 >= $y1} {
          set distance [expr {$b0 - $y1}]
        }
        if {$distance ne "" && $distance < $gap} {
          set gap $distance
          set neighbour [lindex $obstacle 0]
        }
      }

      # Skip the second report of a channel between two partitions
      if {[$block findInst $neighbour] ne "NULL" && [string compare $neighbour [$inst getName]] < 0} {
        continue
      }

      # Find memories in the band
      switch $side {
        west {set band [list [expr {$x0 - $gap}] $y0 $x0 $y1]}
        east {set band [list $x1 $y0 [expr {$x1 + $gap}] $y1]}
        south {set band [list $x0 [expr {$y0 - $gap}] $x1 $y0]}
        north {set band [list $x0 $y1 $x1 [expr {$y1 + $gap}]]}
      }
      set inside 0
      foreach memory $memories {
        if {[overlap_area $block $band [corners [$memory getBBox]]] > 0} {
          incr inside
        }
      }
      set key "channel_[$inst getName]_${side}"
      set width [microns $block $gap]
      if {$inside} {
        note $key [format %.2f $width] [format "%.2f um to the %s, the top's strip with %d memories" $width $neighbour $inside]
      } else {
        judge $key [expr {$width >= 0 && $width <= $channel_limit_um}] [format %.2f $width] $channel_limit_um \
          [format "%.2f um to the %s, at most %.0f" $width $neighbour $channel_limit_um]
      }
    }
  }
}

# pin sides
# A pin's side is the edge of the level's outline that it touches. At the top,
# a pin on the notch's walls or inside it faces the router.
puts "Checking pin sides"
set tolerance [expr {[$block getDbUnitsPerMicron] / 10}]
set wrong {}
set unplanned {}
set counts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {planned patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $planned
      }
    }
  }
  lassign [corners [$bterm getBBox]] x0 y0 x1 y1
  if {$notch ne "" && $x1 >= [lindex $notch 0] - $tolerance && $y1 >= [lindex $notch 1] - $tolerance} {
    set side notch
  } elseif {$x0 <= [$die xMin] + $tolerance} {
    set side west
  } elseif {$x1 >= [$die xMax] - $tolerance} {
    set side east
  } elseif {$y0 <= [$die yMin] + $tolerance} {
    set side south
  } elseif {$y1 >= [$die yMax] - $tolerance} {
    set side north
  } else {
    set side inside
  }
  dict incr counts $side
  if {$expected eq ""} {
    lappend unplanned $name
  } elseif {$side ne $expected && !($expected eq "any" && $side in {west east south north})} {
    lappend wrong "$name on $side, not $expected"
  }
}
set ports [tcl::mathop::+ 0 {*}[dict values $counts]]
judge pin_plan [expr {[llength $unplanned] == 0}] [llength $unplanned] 0 \
  "[llength $unplanned] of $ports ports without a side in the plan[expr {[llength $unplanned] ? ", first [lindex $unplanned 0]" : ""}]"
judge pin_sides [expr {[llength $wrong] == 0}] [llength $wrong] 0 \
  "[llength $wrong] of $ports ports on a wrong side[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}] ($counts)"

# macro orientation
# A memory's signal pins lie along one edge. That edge must face the slice's
# spine between the two bank columns, or at the top face west into the strip.
# Partitions stay unmirrored, so that each keeps the pin sides of its own plan.
puts "Checking macro orientation"
set core [$block getCoreArea]
set spine_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach inst $memories {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [corners [$iterm getBBox]] a0 b0 a1 b1
    set pin_x [expr {$pin_x + ($a0 + $a1) / 2.0}]
    set pin_y [expr {$pin_y + ($b0 + $b1) / 2.0}]
    incr pins
  }
  set key "orientation_[string map {\\ {}} [$inst getName]]"
  if {$pins == 0} {
    judge $key 0 none - "no signal pins"
    continue
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]
  set edges [list west [expr {$pin_x - $x0}] east [expr {$x1 - $pin_x}] south [expr {$pin_y - $y0}] north [expr {$y1 - $pin_y}]]
  set pin_edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  if {[dict get $target memories_face] eq "spine"} {
    set wanted [expr {($x0 + $x1) / 2.0 < $spine_x ? "east" : "west"}]
  } else {
    set wanted [dict get $target memories_face]
  }
  judge $key [expr {$pin_edge eq $wanted && [$inst getOrient] in {R0 MY MX R180}}] [$inst getOrient] $wanted \
    "[$inst getOrient], pins on the $pin_edge edge, $wanted wanted"
}
foreach inst $partitions {
  judge "orientation_[$inst getName]" [expr {[$inst getOrient] eq "R0"}] [$inst getOrient] R0 "[$inst getOrient], R0 wanted"
}

# pins on tracks
# Every signal pin of a memory or partition must have its centre on one of this
# level's routing tracks of its layer, across the layer's direction: a pin
# between two tracks can only be reached by off-track wires, which the router
# leaves with spacing and short violations.
puts "Checking macro pins on tracks"
foreach inst [concat $memories $partitions] {
  set pins 0
  set off {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer NULL
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          set layer [$box getTechLayer]
        }
      }
    }
    set grid [expr {$layer eq "NULL" ? "NULL" : [$block findTrackGrid $layer]}]
    incr pins
    if {$grid eq "NULL"} {
      lappend off "[$mterm getName] (no track grid)"
      continue
    }
    lassign [corners [$iterm getBBox]] x0 y0 x1 y1
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {($y0 + $y1) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {($x0 + $x1) / 2}]
      set tracks [$grid getGridX]
    }
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      lappend off [$mterm getName]
    }
  }
  set key "pins_on_tracks_[string map {\\ {}} [$inst getName]]"
  judge $key [expr {$pins > 0 && [llength $off] == 0}] [llength $off] 0 \
    "[llength $off] of $pins signal pins off their layer's tracks[expr {[llength $off] ? ", first [lindex $off 0]" : ""}]"
}

finish
