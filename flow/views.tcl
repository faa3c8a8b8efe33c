# Hand-off views of a routed level, one corner a session
source flow/open.tcl
set corner [lindex $corners 0]
read_db $results/final.odb
read_spef $results/final.spef

# Read the view constraints against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write this corner's timing model
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $results/${design_top}_$corner.lib
puts "Wrote $results/${design_top}_$corner.lib"

# Write the abstract, netlist, parasitics and constraints once, beside the slow view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design_top.lef
  write_verilog $results/$design_top.v
  file copy -force $results/final.spef $results/$design_top.spef
  write_sdc -no_timestamp $results/$design_top.sdc
  puts "Wrote $results/$design_top.lef, .v, .spef and .sdc"
}
