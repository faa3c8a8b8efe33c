# Damaged top layout

# Swap cells to their SLVT twins until a third of them are SLVT
set db [ord::get_db]
set goal [expr {[llength [$block getInsts]] / 3}]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$swapped >= $goal || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "Swapping $swapped cells to SLVT"

# Move the last slice 4.32 um east, which widens its channel to the third beyond 12 um
set moved [$block findInst u_slice3]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 4320}] $y
puts "Moving u_slice3 4.32 um east"

# Mirror the first memory, so that its pins face the slices
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    puts "Mirroring [$inst getName]"
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}

# Move m_axis_tvalid from the north edge onto the notch's west wall
set notch ""
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set notch $box
  }
}
set moved_pin [$block findBTerm m_axis_tvalid]
foreach bpin [$moved_pin getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [$box getDX]
    set length [$box getDY]
  }
  odb::dbBPin_destroy $bpin
}
puts "Moving m_axis_tvalid onto the notch"
set y [expr {([$notch yMin] + [$notch yMax]) / 2}]
set bpin [odb::dbBPin_create $moved_pin]
odb::dbBox_create $bpin $layer [expr {[$notch xMin] - $length}] $y [$notch xMin] [expr {$y + $width}]
$bpin setPlacementStatus PLACED

# Move the second slice half an M6 pitch north, which puts its east and west
# pins between the top's M6 tracks
set moved [$block findInst u_slice1]
set pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridPatternY 0] 2]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y + $pitch / 2}]
puts "Moving u_slice1 half an M6 pitch north"
