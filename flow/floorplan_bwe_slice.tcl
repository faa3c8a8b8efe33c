# Slice outline, bank tiles and pins

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Round a length up to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Find the bank macros, tail banks first
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
set macro_count [llength $macros]
set east_count [expr {($macro_count + 1) / 2}]
set master [[lindex $macros 0 1] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Shape the core to the level's aspect at 53 percent, no lower than the east column
set row_pair 2.16
set core_area_needed [expr {($cell_area + $macro_area) / $core_utilisation}]
set column_height [expr {$east_count * ($macro_height + $macro_gap_um) + 2 * $macro_margin_um}]
set core_height [snap_up [expr {max(sqrt($core_area_needed * $core_aspect), $column_height)}] $row_pair]
set core_width [snap_up [expr {$core_area_needed / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]
set core_x0 $core_margin_um
set core_y0 $core_margin_um
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "Slice die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Place the bank tiles in two columns with their pins facing the spine,
# each macro in the middle of its tile's height.
# The macro pins lie on the left edge, so the west column is mirrored.
# Rows of 2.16 um keep the macro pins on M4 tracks and the macro on row pairs.
set tile_height [expr {$core_height / $east_count}]
set index 0
foreach entry $macros {
  lassign $entry name inst
  if {$index < $east_count} {
    set slot $index
    set x [expr {$core_x1 - $macro_width}]
    set orientation R0
  } else {
    set slot [expr {$index - $east_count}]
    set x $core_x0
    set orientation MY
  }
  set tile_bottom [expr {$core_y0 + ($east_count - 1 - $slot) * $tile_height}]
  set y [snap_up [expr {$tile_bottom + ($tile_height - $macro_height) / 2}] $row_pair]
  puts [format "Macro %s at %.3f %.3f %s" $name $x $y $orientation]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Return the centre lines of one layer's supply stripes, as bands to keep pins out of
proc stripe_bands {layer origin extent} {
  global grid_stripes
  set bands {}
  if {![dict exists $grid_stripes $layer]} {
    return $bands
  }
  set stripe [dict get $grid_stripes $layer]
  set pair [expr {2 * [dict get $stripe width] + [dict get $stripe spacing]}]
  set clearance 0.1
  for {set start [expr {$origin + [dict get $stripe offset]}]} {$start < $origin + $extent} \
      {set start [expr {$start + [dict get $stripe pitch]}]} {
    lappend bands [list [expr {$start - $clearance}] [expr {$start + $pair + $clearance}]]
  }
  return $bands
}

# Return the free tracks of a layer between two coordinates
proc free_tracks {layer axis low high step origin extent} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$axis eq "y"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set bands [stripe_bands $layer $origin $extent]
  set result {}
  set count 0
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position < $low || $position > $high} {
      continue
    }
    set blocked 0
    foreach band $bands {
      if {$position > [lindex $band 0] && $position < [lindex $band 1]} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    if {$count % $step == 0} {
      lappend result $position
    }
    incr count
  }
  return $result
}

# Sort pins by bus name and bit
proc pin_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name 0]
}

# Split the ports by side
set west_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side south
  foreach prefix $west_prefixes {
    if {[string match $prefix* $name]} {
      set side west
    }
  }
  foreach prefix $east_prefixes {
    if {[string match $prefix* $name]} {
      set side east
    }
  }
  if {$side eq "west"} {
    lappend west_pins [concat [pin_key $name] [list $name]]
  } elseif {$side eq "south"} {
    lappend south_pins [concat [pin_key $name] [list $name]]
  }
}

# Place west pins and their pass-through partners on the east at the same height,
# so that the buses between neighbouring slices run straight.
set west_pins [lsort -dictionary -index 0 [lsort -integer -index 1 $west_pins]]
set slots [free_tracks $side_pin_layer y $core_y0 $core_y1 $side_pin_tracks $core_y0 $core_height]
set first [expr {([llength $slots] - [llength $west_pins]) / 2}]
if {$first < 0} {
  error "[llength $west_pins] side pins need more than the [llength $slots] free tracks"
}
set layer_width [expr {[[$tech findLayer $side_pin_layer] getWidth] / double($dbu)}]
set pin_length 0.4
set index $first
foreach entry $west_pins {
  set name [lindex $entry 2]
  set y [lindex $slots $index]
  place_pin -pin_name $name -layer $side_pin_layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length $layer_width] -force_to_die_boundary
  set partner ""
  foreach west $west_prefixes east $east_prefixes {
    if {[string match $west* $name]} {
      set partner $east[string range $name [string length $west] end]
    }
  }
  if {[$block findBTerm $partner] eq "NULL"} {
    error "pin $name has no partner $partner on the east side"
  }
  place_pin -pin_name $partner -layer $side_pin_layer -location [list [expr {$die_width - $pin_length / 2}] $y] \
    -pin_size [list $pin_length $layer_width] -force_to_die_boundary
  incr index
}

# Place the test, clock and reset pins on the south edge between the macro columns,
# with the clock in the middle
set south_pins [lsort -dictionary -index 0 [lsort -integer -index 1 $south_pins]]
set names {}
foreach entry $south_pins {
  if {[lindex $entry 2] ne $clock_port} {
    lappend names [lindex $entry 2]
  }
}
set middle [expr {[llength $names] / 2}]
set names [linsert $names $middle $clock_port]
set spine_x0 [expr {$core_x0 + $macro_width}]
set spine_x1 [expr {$core_x1 - $macro_width}]
set slots [free_tracks $south_pin_layer x $spine_x0 $spine_x1 $south_pin_tracks $core_x0 $core_width]
set first [expr {([llength $slots] - [llength $names]) / 2}]
if {$first < 0} {
  error "[llength $names] south pins need more than the [llength $slots] free tracks"
}
set layer_width [expr {[[$tech findLayer $south_pin_layer] getWidth] / double($dbu)}]
set index $first
foreach name $names {
  place_pin -pin_name $name -layer $south_pin_layer -location [list [lindex $slots $index] [expr {$pin_length / 2}]] \
    -pin_size [list $layer_width $pin_length] -force_to_die_boundary
  incr index
}
