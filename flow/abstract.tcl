# Slice views for the top, one corner a session
source flow/open.tcl
set corner [lindex $corners 0]
read_db $results/place.odb

# Read the view constraints, which leave out the port drivers
read_constraints
set_wire_parasitics
estimate_parasitics -placement

# Write the timing model of this corner and the layout abstract
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $results/${design_top}_$corner.lib
puts "Wrote $results/${design_top}_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design_top.lef
  puts "Wrote $results/$design_top.lef"
}
