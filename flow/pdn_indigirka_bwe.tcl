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

# Feed the mesh from bumps over the crossings of each rail's M8 and M9 straps
# on its own 50 um lattice inside the L, as supply pins of the level
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set row_layer [$tech findLayer M8]
set top_layer [$tech findLayer M9]
set notch [lindex [$block getBlockages] 0]
set notch_box [$notch getBBox]
set core [$block getCoreArea]
set half_length [expr {round($bump_size_um / 2 * $dbu)}]
proc on_lattice {position origin offset} {
  global bump_pitch_um dbu
  set phase [expr {fmod(double($position - $origin) / $dbu - $offset, $bump_pitch_um)}]
  return [expr {abs($phase) < 0.01 || abs($phase - $bump_pitch_um) < 0.01}]
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  lassign [dict get $bump_offsets_um $net_name] offset_x offset_y

  # Collect the rail's straps on both layers
  set rows {}
  set columns {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      if {[$shape getTechLayer] eq $row_layer} {
        lappend rows $shape
      } elseif {[$shape getTechLayer] eq $top_layer} {
        lappend columns $shape
      }
    }
  }

  # Centre a bump on each crossing of the lattice outside the notch, so that
  # the pad covers the M8 to M9 cuts
  set bumps 0
  foreach column $columns {
    set centre_x [expr {([$column xMin] + [$column xMax]) / 2}]
    if {![on_lattice $centre_x [$core xMin] $offset_x]} {
      continue
    }
    foreach row $rows {
      set centre_y [expr {([$row yMin] + [$row yMax]) / 2}]
      if {![on_lattice $centre_y [$core yMin] $offset_y]} {
        continue
      }
      if {$centre_x < [$row xMin] || $centre_x > [$row xMax] || $centre_y < [$column yMin] || $centre_y > [$column yMax]} {
        continue
      }
      if {$centre_x >= [$notch_box xMin] && $centre_y + $half_length >= [$notch_box yMin]} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer [$column xMin] [expr {max($centre_y - $half_length, [$column yMin])}] \
        [$column xMax] [expr {min($centre_y + $half_length, [$column yMax])}]
      $pin setPlacementStatus FIRM
      incr bumps
    }
  }
  puts "Bumps on $net_name: $bumps"
}
