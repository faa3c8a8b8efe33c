# Damaged slice layout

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

# Turn the first west-column bank macro so that its pins face the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    puts "Turning [$inst getName] from MY to R0"
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# Move scan_en from the south edge to the north edge
set moved_pin [$block findBTerm scan_en]
set die [$block getDieArea]
foreach bpin [$moved_pin getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set height [$box getDY]
  }
  odb::dbBPin_destroy $bpin
}
puts "Moving scan_en to the north edge"
set bpin [odb::dbBPin_create $moved_pin]
odb::dbBox_create $bpin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
$bpin setPlacementStatus PLACED
