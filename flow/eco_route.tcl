# ECO detailed route: the nets that the ECO touched, and what the route stage
# left, in the route stage's passes
source flow/open.tcl
read_db $results/eco_repaired.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# Take the wires off the nets whose pins lost their access points in an
# earlier attempt
set unwired_list $results/eco_unwired.nets
if {[file exists $unwired_list]} {
  set handle [open $unwired_list r]
  set unwired [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $unwired {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of $unwired_list is not in the level"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Net $name loses its wires before routing"
  }
}

# Route. A pass can stop with DRT-1231 on a pin that lost its access point,
# on the top on the scan enable of a register that the repair had not
# touched. The net is then listed for the next attempt, which starts from the
# repaired database in a new session: a second attempt in the same session
# started from 2,658 violations against 727 and ended at 1,982.
set eco_drc $results/eco_drc.rpt
file delete -force $eco_drc
set route_log $results/eco_route_attempt.log
utl::teeFileBegin $route_log
set failed [catch {
  detailed_route \
    -output_drc $eco_drc \
    -droute_end_iter [dict get {bwe_slice 64 indigirka_bwe 7} $level] \
    -verbose 1
} message]
utl::teeFileEnd
if {$failed} {
  set handle [open $route_log r]
  set text [read $handle]
  close $handle
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
    error "detailed route failed: $message"
  }
  set separator [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
  set handle [open $unwired_list a]
  puts $handle [$net getName]
  close $handle
  error "detailed route stopped at $pin_name without an access point: net [$net getName] is listed in $unwired_list"
}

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
