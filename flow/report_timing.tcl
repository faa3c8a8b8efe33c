# Timing of a stage in one mode at the slow corner
source flow/open.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $results/$stage.odb
read_constraints
set_wire_parasitics
estimate_parasitics -placement

# Report the worst paths and the totals of this mode
set report $results/${stage}_$mode.timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set line [format "%s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $level $stage $mode $setup_wns $setup_tns $hold_wns]
set handle [open $report a]
puts $handle $line
close $handle
puts $line
