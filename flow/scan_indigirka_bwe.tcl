# Top scan segments, each ahead of one slice chain: top chain 4s+c feeds slice s chain c

set block [ord::get_db_block]
set groups [scan_flops_by_clock $scan_clocks]

# Order the slices' clock last, so that every segment hands over from that clock
set ordered {}
foreach clock [concat [lsearch -all -inline -not -exact $scan_clocks $clock_port] $clock_port] {
  set ordered [concat $ordered [pair_synchronisers [snake_order [dict get $groups $clock] $scan_band_um]]]
}
set scan_enable_net [[$block findBTerm scan_en] getNet]
set latch_master [[ord::get_db] findMaster $lockup_cell]
set slice_chains [expr {$scan_chains / 4}]

set chain 0
foreach members [cut_chains $ordered $scan_chains] {
  set members [start_south $members]
  set slice u_slice[expr {$chain / $slice_chains}]
  set slice_pin [[$block findInst $slice] findITerm "scan_in\[[expr {$chain % $slice_chains}]\]"]

  # Start the segment at the top's scan input, which the RTL wires to the slice
  set source [$slice_pin getNet]
  $slice_pin disconnect
  lassign [stitch_chain $members $source $scan_enable_net chain$chain] last_net last_inst latches

  # Hand over to the slice through a lockup latch beside its pin, on the segment's
  # ungated clock. The long wire from the segment then has a whole cycle, and
  # only the short step into the slice has the latch's half cycle.
  set clock_net [[$block findBTerm [clock_root [$last_inst findITerm CLK]]] getNet]
  set latch [odb::dbInst_create $block $latch_master chain${chain}_slice_lockup]
  [$latch findITerm D] connect $last_net
  [$latch findITerm CLK] connect $clock_net
  set handover [odb::dbNet_create $block chain${chain}_slice_scan_in]
  [$latch findITerm Q] connect $handover
  $slice_pin connect $handover
  set pin_box [$slice_pin getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $latch setLocation [$pin_box xMin] [expr {[[[$slice_pin getInst] getBBox] yMin] - 2 * $row_height}]
  $latch setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $members] top flops, [expr {$latches + 1}] lockup latches, then $slice"
  incr chain
}

# Split a net's loads into square bins and drive each bin from its own buffer
# at the bin's centre. Return the new buffers.
proc buffer_bins {net bin_um master_name prefix} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin [expr {int($bin_um * $dbu)}]
  set master [[ord::get_db] findMaster $master_name]
  set bins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $iterm $x $y]
  }
  set buffers {}
  dict for {key loads} $bins {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name ${prefix}_[llength $buffers]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_y]
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}

# Give scan_en a three-level tree. Left to repair_design, its 9,450 loads
# over the L became one daisy chain of about a hundred buffers, 3.5 ns long,
# which broke the flow's 4 ns bound on scan_en.
set leaves [buffer_bins $scan_enable_net 8 BUFx4f_ASAP7_75t_L scan_en_leaf]
set branches [buffer_bins $scan_enable_net 40 BUFx6f_ASAP7_75t_L scan_en_branch]
set trunks [buffer_bins $scan_enable_net 200 BUFx12f_ASAP7_75t_L scan_en_trunk]
puts "Scan enable: [llength $leaves] leaf buffers, [llength $branches] branch buffers, [llength $trunks] trunk buffers"
