# Top outline, slices, staging macros and pins

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set row_pair 2.16

# Round a length up to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Measure the slice abstract and the top's own logic
set slice_master [[ord::get_db] findMaster bwe_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set staging_macros {}
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "bwe_slice"} {
    continue
  }
  if {[$master isBlock]} {
    lappend staging_macros $inst
  } else {
    set own_area [expr {$own_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}

# Widen the west strip until the top's own cells fill it to the strip density,
# beside the staging macro column
set strip_height [expr {2 * $slice_height + $channel_um + $south_strip_um + $north_margin_um}]
set west_strip_um [snap_up [expr {$own_area / $west_strip_density / $strip_height + $staging_macro_offset_um}] 0.432]
puts [format "Top cells %.1f um2, west strip %.3f um wide" $own_area $west_strip_um]

# Both levels draw their routing tracks from the die's origin with the platform's
# offsets, and the slice's pins sit on its own tracks. A slice's pins therefore
# land on the top's tracks when its origin lies a whole number of pitches from
# the die's origin: in y for pins on horizontal layers, in x for pins on vertical
# layers and for the placement site. A slice half an M6 pitch off puts each of
# its 1,440 edge pins between two of the top's tracks (runs/route.rst).
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}
proc pin_grid {master direction} {
  set grid 1
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getDirection] eq $direction} {
          set pitch [expr {$direction eq "HORIZONTAL" ? [$layer getPitchY] : [$layer getPitchX]}]
          set grid [lcm $grid $pitch]
        }
      }
    }
  }
  return $grid
}
set site_width 0
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    set site_width [$site getWidth]
  }
}
set slice_grid_x [expr {[lcm [pin_grid $slice_master VERTICAL] $site_width] / double($dbu)}]
set slice_grid_y [expr {[pin_grid $slice_master HORIZONTAL] / double($dbu)}]
puts [format "Slice origins on a grid of %.3f x %.3f um" $slice_grid_x $slice_grid_y]

# Stack the slices: S1 to S3 in a row on the south strip, S0 above S1, each
# origin on the slice's track grid
set south_x [snap_up [expr {$core_margin_um + $west_strip_um + $channel_um}] $slice_grid_x]
set east_step [snap_up [expr {$slice_width + $channel_um}] $slice_grid_x]
set slice_x [list $south_x $south_x \
  [expr {$south_x + $east_step}] \
  [expr {$south_x + 2 * $east_step}]]
set slice_y0 [snap_up [expr {$core_margin_um + $south_strip_um}] $slice_grid_y]
set slice_y [list [snap_up [expr {$slice_y0 + $slice_height + $channel_um}] $slice_grid_y] \
  $slice_y0 $slice_y0 $slice_y0]

# Bound the L: the notch starts past S0's tie margin and above S1 to S3's channel
set die_width [snap_up [expr {[lindex $slice_x 3] + $slice_width + $east_margin_um + $core_margin_um}] 0.432]
set die_height [snap_up [expr {[lindex $slice_y 0] + $slice_height + $north_margin_um + $core_margin_um}] $row_pair]
set notch_x [snap_up [expr {$south_x + $slice_width + $east_margin_um}] 0.432]
# Round the notch's south edge to the nearest row pair rather than up, since
# rounding up had left 12.93 um of channel above S2 and S3, over the 12 um allowed
set notch_y [expr {round(($slice_y0 + $slice_height + $channel_um) / $row_pair) * $row_pair}]
puts [format "Top die %.3f x %.3f um, notch from %.3f %.3f" $die_width $die_height $notch_x $notch_y]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um \
    [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Keep cells and wires out of the router's notch on every layer
set notch [list $notch_x $notch_y $die_width $die_height]
set notch_dbu {}
foreach value $notch {
  lappend notch_dbu [expr {round($value * $dbu)}]
}
odb::dbBlockage_create $block {*}$notch_dbu

# Cut back the rows that reach into the notch, so that no tap lands there
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [lindex $notch_dbu 1] || [$box xMax] <= [lindex $notch_dbu 0]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {([lindex $notch_dbu 0] - [$box xMin]) / $site_width}]
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites $site_width
}
# Start the wiring blockage one row pair inside the notch, so that the supply rails
# on its edge keep their vias
set wiring_dbu [list [expr {[lindex $notch_dbu 0] + round($row_pair / 4 * $dbu)}] \
  [expr {[lindex $notch_dbu 1] + round($row_pair / 4 * $dbu)}] \
  [lindex $notch_dbu 2] [lindex $notch_dbu 3]]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$wiring_dbu
  }
}

# Place the slices, all unmirrored, so that each east edge faces the next west edge
foreach index {0 1 2 3} {
  set name u_slice$index
  set x [lindex $slice_x $index]
  set y [lindex $slice_y $index]
  puts [format "Slice %s at %.3f %.3f" $name $x $y]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Stand the staging macros in one column at the west strip's east side, pins west,
# each input's hub map above its three staging regfiles, input 0 to the north
proc staging_key {inst} {
  set name [$inst getName]
  set input [expr {[regexp {g_(copy|input)\\?\[1\\?\]} $name] ? 1 : 0}]
  set kind [expr {[[$inst getMaster] getName] eq "fakeram7_256x32" ? 0 : 1}]
  return [list $input $kind $name]
}
set keyed {}
foreach inst $staging_macros {
  lappend keyed [concat [staging_key $inst] [list $inst]]
}
set keyed [lsort -dictionary -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]
set column_height 0.0
foreach entry $keyed {
  set master [[lindex $entry 3] getMaster]
  set column_height [expr {$column_height + [snap_up [expr {[$master getHeight] / double($dbu) + $macro_gap_um}] $row_pair]}]
}
set column_x [expr {$core_margin_um + $west_strip_um - $staging_macro_offset_um}]
set y [snap_up [expr {($die_height + $column_height) / 2}] $row_pair]
foreach entry $keyed {
  set inst [lindex $entry 3]
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {$y - [snap_up [expr {$height + $macro_gap_um}] $row_pair]}]
  puts [format "Macro %s at %.3f %.3f" [$inst getName] $column_x $y]
  place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Pins
source flow/pins_indigirka_bwe.tcl
