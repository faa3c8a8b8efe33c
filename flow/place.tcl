# Timing repair and detailed placement
source flow/open.tcl
read_db $results/global_place.odb
read_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Give each constant its own tie cell beside its load
repair_tie_fanout -separation 1 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 1 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
estimate_parasitics -placement

# Put a buffer between each port and its logic where the level asks for it
if {[info exists buffer_level_ports] && $buffer_level_ports} {
  buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]
}

# Buffer the scan enable and other long nets, then fix slew, capacitance and fanout
repair_design
estimate_parasitics -placement
report_stage_timing repair_design

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the placed level
estimate_parasitics -placement
report_stage_timing place
report_level_figures place
save_stage place
