# Static drop model of the top grid

# The model solves each rail of a placed top from its bump pins alone, with
# each slice drawing SLICE_MW and the top's own cells and memories sharing
# the rest of TOTAL_MW by area. Its figures compare grids and bump arrays on
# one placement, and they are no sign-off reading.
source flow/open.tcl
read_db $::env(DATABASE)
read_constraints

set slice_mw $::env(SLICE_MW)
set total_mw $::env(TOTAL_MW)
set supply_v $::env(SUPPLY_V)

# Give the upper layers a sheet resistance, since the kit's LEF has none on M8 and M9
foreach layer {M7 M8 M9} {
  [[ord::get_db_tech] findLayer $layer] setResistance 0.4
}

# Weigh the top's own cells and memories by their area
set slices {}
set others {}
set others_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "bwe_slice"} {
    lappend slices $inst
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lappend others [list $inst $area]
  set others_area [expr {$others_area + $area}]
}
if {[llength $slices] != 4 || $others_area <= 0.0} {
  error "expected four slices and a positive own area, found [llength $slices] and $others_area"
}

# Scale every instance to the level's total
set scale [expr {($total_mw - 4 * $slice_mw) * 1e-3 / $others_area}]
foreach inst $slices {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
}
foreach entry $others {
  lassign $entry inst area
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$area * $scale}]
}
puts [format "Power: slices 4 x %.1f mW, own cells and memories %.1f mW by area" \
  $slice_mw [expr {$total_mw - 4 * $slice_mw}]]

# Solve each rail from the bumps
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_v : 0.0}]
  analyze_power_grid -net $net -voltage_file $results/grid_$net.csv
  set worst 0.0
  set handle [open $results/grid_$net.csv r]
  gets $handle
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_v - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  puts [format "Worst static drop on %s: %.2f mV, %.2f%% of %.2f V" \
    $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply_v}] $supply_v]
}
