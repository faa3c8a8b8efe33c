# Power grid
source flow/open.tcl
read_db $results/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build this level's grid
source flow/pdn_$level.tcl

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/pdn_$net.rpt
}

save_stage pdn
