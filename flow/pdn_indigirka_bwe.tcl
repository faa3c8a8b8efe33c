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
add_pdn_connect -grid core -layers {M2 M7}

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
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}
add_pdn_connect -grid staging -layers {M6 M7} -cut_pitch 0.078
pdngen

# Feed the mesh from bumps on the M9 straps, each rail's bumps on a 50 um grid
# inside the L, as supply pins of the level
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set top_layer [$tech findLayer M9]
set notch [lindex [$block getBlockages] 0]
set notch_box [$notch getBBox]
set core [$block getCoreArea]
set half_length [expr {round($bump_size_um / 2 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set bumps 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne $top_layer} {
        continue
      }
      set x0 [$shape xMin]
      set x1 [$shape xMax]
      set centre_x [expr {($x0 + $x1) / 2}]
      for {set y [expr {[$core yMin] + round($bump_offset_um * $dbu)}]} {$y + $half_length <= [$core yMax]} \
          {set y [expr {$y + round($bump_pitch_um * $dbu)}]} {
        if {$centre_x >= [$notch_box xMin] && $y + $half_length >= [$notch_box yMin]} {
          continue
        }
        if {$y - $half_length < [$shape yMin] || $y + $half_length > [$shape yMax]} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_layer $x0 [expr {$y - $half_length}] $x1 [expr {$y + $half_length}]
        $pin setPlacementStatus FIRM
        incr bumps
      }
    }
  }
  puts "Bumps on $net_name: $bumps"
}
