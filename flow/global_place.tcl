# Global placement and scan stitching
source flow/open.tcl
source flow/scan.tcl
read_db $results/pdn.odb
read_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Place for timing, with the scan enable still free
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_stage_timing global_place

# Stitch the chains in placement order
source flow/scan_$level.tcl

# Fail on unconstrained endpoints, loops and unclocked registers
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $results/check_setup.rpt
set handle [open $results/check_setup.rpt r]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  puts $text
  error "check_setup found problems, see $results/check_setup.rpt"
}

save_stage global_place

# Check that the placement legalises around the macros, without keeping the result
detailed_placement
check_placement -verbose
