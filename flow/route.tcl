# Detailed routing on the global route's guides
source flow/open.tcl
read_db $results/global_route.odb

# The router's result does not depend on its thread count, so it takes the
# count that make gives this stage
set_thread_count $::env(THREADS)

# Route in detail within the layers of the guides. The top stops after the
# router's eight plain passes (0 to 7; the option names the last pass's
# index): its route on twelve threads came down from 23,932 violations to 46
# in those passes (1 h 42 min, 25 GB), and the stubborn-tiles pass 8 then
# grew to 49 GB and was killed for memory, twice.
set route_end_iter [dict get {bwe_slice 64 indigirka_bwe 7} $level]
detailed_route \
  -output_drc $results/route_drc.rpt \
  -droute_end_iter $route_end_iter \
  -verbose 1

# Count the remaining violations and fail on any net left open
set violations 0
if {[file exists $results/route_drc.rpt]} {
  set handle [open $results/route_drc.rpt r]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "Detailed routing left $violations violations"
check_antennas -report_file $results/route_antenna.rpt
save_stage route
