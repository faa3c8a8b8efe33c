# Session setup shared by the physical stages

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set_thread_count 4

# Silence the kit's known Liberty differences between corners and repeated macro views
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# Read the physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# Read both timing corners, or the one asked for, macros by their only view
set corners {SS FF}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] [macro_libs]] {
    read_liberty -corner $corner $lib
  }
  foreach lib [block_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Read the constraints and fail on any name that matches nothing
proc read_constraints {} {
  global results
  set log $results/sdc_read.log
  file delete -force $log
  foreach sdc $::env(SDC_FILES) {
    puts "Reading $sdc"
    tee -file $log -append "read_sdc $sdc"
  }
  set handle [open $log r]
  set text [read $handle]
  close $handle
  set misses [regexp -all -line -inline {^.*(WARNING|ERROR) STA-.*$} $text]
  if {[llength $misses] > 0} {
    puts [join $misses "\n"]
    error "the constraints did not read cleanly, see $log"
  }
}

# Estimate wires from the kit's layer values
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Write a stage's database and netlist
proc save_stage {stage} {
  global results
  write_db $results/$stage.odb.tmp
  file rename -force $results/$stage.odb.tmp $results/$stage.odb
  puts "Saved $results/$stage.odb"
}

# Report the timing of both corners at the end of a stage
proc report_stage_timing {stage} {
  global results corners
  set report $results/$stage.timing.rpt
  report_checks -path_delay max -corner [lindex $corners 0] -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -corner [lindex $corners end] -group_path_count 5 -digits 1 >> $report
  set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "Timing after %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $stage $setup_wns $setup_tns $hold_wns]
}

# Report cells, area, utilisation and threshold mix, and keep them beside the database
proc report_level_figures {stage} {
  global results
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set slvt 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
      if {[regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
        incr flops
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set core_area [expr {$core_area - [$box getDX] * [$box getDY] / 1e6}]
  }
  set lines [list \
    "cells $cells" \
    "sequential_cells $flops" \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "core_area_um2 %.1f" $core_area] \
    [format "utilisation_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]]
  set handle [open $results/$stage.figures w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "Figures after $stage:\n[join $lines "\n"]"
}
