# Hand-off views of a routed level, one corner a session
source flow/open.tcl
set corner [lindex $corners 0]
read_db $results/final.odb
read_spef $results/final.spef
set views $results/views
file mkdir $views

# Read the view constraints against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write this corner's timing model
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $views/${design_top}_$corner.lib
puts "Wrote $views/${design_top}_$corner.lib"

# Write the abstract, netlist, parasitics and constraints once, beside the slow view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
  write_verilog $views/$design_top.v
  file copy -force $results/final.spef $views/$design_top.spef
  # The copy keeps the source's date: date it now, so that make sees it as written
  file mtime $views/$design_top.spef [clock seconds]
  write_sdc -no_timestamp $views/$design_top.sdc
  puts "Wrote $views/$design_top.lef, .v, .spef and .sdc"
}
