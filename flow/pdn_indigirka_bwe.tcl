# Top grid: rails in the top's own rows, M7 straps over the slices, and an M8 and M9 mesh under the bumps

# Rails, straps and mesh over the whole L
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer stripe} $grid_stripes {
  add_pdn_stripe -grid core -layer $layer \
    -width [dict get $stripe width] \
    -spacing [dict get $stripe spacing] \
    -pitch [dict get $stripe pitch] \
    -offset [dict get $stripe offset]
}
add_pdn_connect -grid core -layers {M1 M2}

# Space the rail stacks' cuts at 78 nm, since pdngen's default puts the V6
# cuts 34 nm apart and the deck asks for 45 (V6.S.1-2-3). Each stack carries
# two cuts a level. With the strap's full seven, its M3 to M5 landings were
# 0.50 um wide and closed 14 M3 tracks at every other rail under each strap,
# about a fifth of the M3 tracks over the L. All 78 markers of the routed
# top's detailed route lay between a signal and such an M3 landing, as did
# 25 of the 27 shorts that sign-off found after its ECO. Two cuts make the
# landings 0.11 um wide. A stack feeds one rail over 2.7 um of row.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2

# Space the cuts as the kit's deck asks above M6
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins from the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells bwe_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Reach the staging macros' M4 supply bars through stripes of their own
define_pdn_grid -name staging -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_128x64} -halo {2 2 2 2}
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid staging -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0

# Add M7 straps over each macro, since one core strap per rail cannot carry its 11 mA
add_pdn_stripe -grid staging -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.5
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}
add_pdn_connect -grid staging -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid staging -layers {M7 M8}
pdngen

# Feed the mesh from one bump array over the L, its sites given to VDD and
# VSS in a checkerboard. A site's pin covers every M9 strap of its rail under
# the pad that crosses an M8 strap of that rail there, so that the pad lands
# on the M8 to M9 cuts.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set row_layer [$tech findLayer M8]
set top_layer [$tech findLayer M9]
set notch_box [[lindex [$block getBlockages] 0] getBBox]
set core [$block getCoreArea]
set half_size [expr {round($bump_size_um / 2 * $dbu)}]
set pitch [expr {round($bump_pitch_um * $dbu)}]

# Collect each rail's straps on M8 and M9
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  dict set rows $net_name {}
  dict set columns $net_name {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      if {[$shape getTechLayer] eq $row_layer} {
        dict lappend rows $net_name $shape
      } elseif {[$shape getTechLayer] eq $top_layer} {
        dict lappend columns $net_name $shape
      }
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  dict set bterms $net_name $bterm
  dict set bumps $net_name 0
}

# Check that a strap crosses one of the rail's M8 straps between two heights
proc crosses_row {column rail_rows low high} {
  foreach row $rail_rows {
    if {[$row yMin] >= $low && [$row yMax] <= $high &&
        [$row xMin] <= [$column xMin] && [$row xMax] >= [$column xMax]} {
      return 1
    }
  }
  return 0
}

# Place a pad on every site whose pad lies inside the L
lassign $bump_origin_um origin_x origin_y
set sites 0
for {set i 0} {[$core xMin] + round($origin_x * $dbu) + $i * $pitch + $half_size <= [$core xMax]} {incr i} {
  set x [expr {[$core xMin] + round($origin_x * $dbu) + $i * $pitch}]
  for {set j 0} {[$core yMin] + round($origin_y * $dbu) + $j * $pitch + $half_size <= [$core yMax]} {incr j} {
    set y [expr {[$core yMin] + round($origin_y * $dbu) + $j * $pitch}]
    if {$x + $half_size > [$notch_box xMin] && $y + $half_size > [$notch_box yMin]} {
      continue
    }
    incr sites
    set net_name [expr {($i + $j) % 2 == 0 ? "VSS" : "VDD"}]
    set low [expr {$y - $half_size}]
    set high [expr {$y + $half_size}]

    # Cover the rail's M9 straps under the pad
    set pin ""
    foreach column [dict get $columns $net_name] {
      if {[$column xMin] < $x - $half_size || [$column xMax] > $x + $half_size} {
        continue
      }
      set pin_low [expr {max($low, [$column yMin])}]
      set pin_high [expr {min($high, [$column yMax])}]
      if {![crosses_row $column [dict get $rows $net_name] $pin_low $pin_high]} {
        continue
      }
      if {$pin eq ""} {
        set pin [odb::dbBPin_create [dict get $bterms $net_name]]
      }
      odb::dbBox_create $pin $top_layer [$column xMin] $pin_low [$column xMax] $pin_high
    }
    if {$pin eq ""} {
      error [format "bump site at %.1f %.1f um has no crossing of %s straps under its pad" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net_name]
    }
    $pin setPlacementStatus FIRM
    dict incr bumps $net_name
  }
}
puts "Bump sites: $sites, on VDD [dict get $bumps VDD], on VSS [dict get $bumps VSS]"
