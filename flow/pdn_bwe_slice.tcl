# Slice grid from the M1 rails to supply pins on M6

# Rails and stripes over the whole core
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
dict for {layer stripe} $grid_stripes {
  add_pdn_stripe -grid core -layer $layer \
    -width [dict get $stripe width] \
    -spacing [dict get $stripe spacing] \
    -pitch [dict get $stripe pitch] \
    -offset [dict get $stripe offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop the M5 stripes onto the supply bars of the bank macros
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}
pdngen
