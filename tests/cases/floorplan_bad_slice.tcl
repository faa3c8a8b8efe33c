# Damaged slice floorplan

# Turn the first bank macro so that its pins face the die edge
set damaged_macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $damaged_macro eq ""} {
    set damaged_macro $inst
  }
}
set turned [dict get {R0 MY MY R0} [$damaged_macro getOrient]]
puts "Turning [$damaged_macro getName] from [$damaged_macro getOrient] to $turned"

# Release the macro first, since the database refuses to turn a fixed one
$damaged_macro setPlacementStatus PLACED
$damaged_macro setOrient $turned

# Move the first dispatch input to the east edge
set moved_pin [$block findBTerm {dsp_in_valid[0]}]
set moved_box [$moved_pin getBBox]
set east_x [expr {[[$block getDieArea] xMax] - [$moved_box dx] / 2}]
set moved_y [expr {([$moved_box yMin] + [$moved_box yMax]) / 2}]
puts "Moving [$moved_pin getName] to the east edge"
foreach bpin [$moved_pin getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set half_width [expr {[$box getDY] / 2}]
    set half_length [expr {[$box getDX] / 2}]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $moved_pin]
odb::dbBox_create $bpin $layer [expr {$east_x - $half_length}] [expr {$moved_y - $half_width}] \
  [expr {$east_x + $half_length}] [expr {$moved_y + $half_width}]
$bpin setPlacementStatus PLACED

# Cut the first chain after its tenth flop
set net [[$block findBTerm {scan_in[0]}] getNet]
for {set step 0} {$step < 10} {incr step} {
  set sinks [scan_sinks $net]
  if {[llength $sinks] != 1 || [lindex $sinks 0 0] ne "flop"} {
    break
  }
  set net [[[lindex $sinks 0 1] findITerm QN] getNet]
}
set sinks [scan_sinks $net]
if {[llength $sinks] == 1 && [lindex $sinks 0 0] eq "flop"} {
  set cut [[lindex $sinks 0 1] findITerm SI]
  puts "Cutting the first chain at [[$cut getInst] getName]"
  $cut disconnect
}
