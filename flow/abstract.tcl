# Slice views for the top's floorplan, placement and clock tree, one corner a session
source flow/open.tcl
set corner [lindex $corners 0]
read_db $results/cts.odb

# Read the view constraints, which leave out the port drivers, against the
# built tree. A view of the placed slice, whose clock port still drove every
# flop, gave the port 1.6 ns of slew at the top.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
estimate_parasitics -placement

# Write the timing model of this corner and the layout abstract
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $results/${design_top}_$corner.lib
puts "Wrote $results/${design_top}_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design_top.lef
  puts "Wrote $results/$design_top.lef"
}
