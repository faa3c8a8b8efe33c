# Floorplan
source flow/open.tcl
source flow/scan.tcl

# Read the netlist
read_verilog $results/synth.v
link_design $design_top

# Swap flops before sizing, so the core is sized for the scan cells
scan_swap_flops $scan_clocks
read_constraints

# Measure the cells and macros to be placed
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Shape the die and place macros and pins for this level
source flow/floorplan_$level.tcl

# Insert taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 2 \
  -halo_width_y 2

# Report the starting utilisation
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked_area [expr {$blocked_area + [$box getDX] * [$box getDY] / 1e6}]
}
set placeable [expr {$core_area - $blocked_area}]
puts [format "Core %.1f um2, placeable %.1f um2, utilisation %.1f%%" $core_area $placeable \
  [expr {100.0 * ($cell_area + $macro_area) / $placeable}]]

save_stage floorplan
