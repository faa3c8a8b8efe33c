# Global and detailed routing
source flow/open.tcl
read_db $results/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Route globally with a quarter of each layer held back for the detailed router
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $results/congestion.rpt \
  -allow_congestion \
  -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# Repair what the routed wires changed, then route again. A full route of the
# level takes well under a minute, where an incremental one took ten.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $results/congestion_repair.rpt \
  -allow_congestion

# Repair antenna violations, which the kit's rules leave at none
repair_antennas -iterations 3
check_antennas -report_file $results/antenna.rpt

# Stop ahead of the detailed router on any overflow or a missed setup
estimate_parasitics -global_routing
report_stage_timing global_route_repair
report_level_figures global_route
save_stage global_route
foreach report [list $results/congestion.rpt $results/congestion_repair.rpt] {
  if {[file exists $report] && [file size $report] > 0} {
    error "global routing left overflow, see $report"
  }
}
set setup_limit_ps -30
if {[sta::worst_slack_cmd max] * 1e12 < $setup_limit_ps} {
  error "setup misses by more than [expr {-$setup_limit_ps}] ps after global routing"
}

# Route in detail within the layers set above
detailed_route \
  -output_drc $results/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Count the remaining violations
set violations 0
if {[file exists $results/route_drc.rpt]} {
  set handle [open $results/route_drc.rpt r]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "Detailed routing left $violations violations"
save_stage route
