# ECO detailed route: every signal net again on its guides, with the route
# stage's passes
source flow/open.tcl
read_db $results/eco_repaired.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# Route every net again on its guides. An ECO route that kept the route
# stage's wires stopped with DRT-1231 (a pin without an access point) on pins
# that the repair had not touched: twice on the top in pass 0 and twice on
# the slice in pass 2, about an hour into each attempt. In its search and
# repair passes the router takes a pin into a tile where an existing wire
# ends on the pin's metal, and then offers only the pin's access points
# inside that tile. The route stage's wires often end on a pin's M2 shape
# away from its preferred access point (on the slice, 63,360 nets have such a
# pin): g_bank[3].u_engine.g_lane[1].u_add.stage1_aligned[5]_reg/SE is wired
# at x = 68.97 um and its preferred access point lies at x = 69.96 um, so a
# tile edge between the two stops the route. Without the old wires every pin
# starts from its access points, as in the route stage.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO route: $unwired nets lose their wires and are routed again on their guides"

set eco_drc $results/eco_drc.rpt
file delete -force $eco_drc
detailed_route \
  -output_drc $eco_drc \
  -droute_end_iter [dict get {bwe_slice 64 indigirka_bwe 7} $level] \
  -verbose 1

# Keep the database before the extraction below rewrites its wires
check_antennas -report_file $results/eco_antenna.rpt
report_level_figures eco
save_stage eco

# Extract the changed level and report its routed timing, with the
# parasitics read before the constraints as in flow/eco.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco_extracted.spef
foreach corner $corners {
  read_spef -corner $corner $results/eco_extracted.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/eco_checks.tcl
report_stage_timing eco

# Compare with the figures before the ECO. The router writes its report even
# when it is empty; a missing one is an error.
set handle [open $results/eco_before.figures r]
set before [read $handle]
close $handle
set handle [open $eco_drc r]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts [format "ECO: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, slew and capacitance misses %d -> %d, clock pins over %d ps %d -> %d, router violations %d -> %d" \
  [dict get $before setup] [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [dict get $before hold] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [dict get $before electrical] [electrical_misses] \
  $clock_slew_limit_ps [dict get $before clock] [llength [clock_slew_misses]] \
  [dict get $before router] $violations]
