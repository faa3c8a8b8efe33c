# Buffer trees behind a late input port, built again by the top's ECO
#
# Only the top's ECO sources this file (eco_port_trees), so no stage of the
# slice counts it.
#
# m_axis_tready arrives at 55% of the period, and its first gate, the
# output stage's load enable, fans out to 290 gates of the output register's
# enable logic over 48 by 88 um of the west strip. Placement, the global
# route's repair and the ECO's repairs built that fanout in steps: a
# BUFx12f from placement drove 42 loads down the strip, the global route's
# repair cloned buffers below it, and the ECO's design repair put a BUFx16f
# on that net with 40 loads. Routed, that net read 63 fF and 267 ps of slew
# at its far end, 89 ps of wire, and the buffer that the ECO's setup repair
# had cloned behind it took 216 ps: setup fell from -47.0 ps after the route
# to -138.0 ps after the ECO's route. A gate one level further from the
# port, a second form of the same load enable, reaches 293 gates of that
# logic through 15 buffers, two of them in a row with 39 and 45 loads
# (106 ps). Here every
# buffer below such a gate is taken out, and the gate's loads get a tree of
# their own: buffers at the centres of clusters of nearby loads, a level of
# buffers that drives those, and a root buffer at the gate, so that no net of
# the tree runs far with many loads.

# Return the loads of a net, following buffers, as {leaf_iterms buffers}
proc tree_below {net} {
  set leaves {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend leaves $iterm
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lassign [tree_below [[$inst findITerm Y] getNet]] below_leaves below_buffers
      lappend leaves {*}$below_leaves
      lappend buffers {*}$below_buffers
    } else {
      lappend leaves $iterm
    }
  }
  return [list $leaves $buffers]
}

# Group points {name x y} into clusters of about size points each, by
# k-means from an even pick of the points sorted by y then x; return lists of
# names with each cluster's centre
proc cluster_points {points size} {
  set count [expr {max(1, int(ceil([llength $points] / double($size))))}]
  set sorted [lsort -real -index 2 [lsort -real -index 1 $points]]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    set point [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $point 1 2]
  }
  for {set iteration 0} {$iteration < 50} {incr iteration} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point name x y
      set best 0
      set best_distance Inf
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved 0
    set next {}
    for {set i 0} {$i < $count} {incr i} {
      set group [lindex $members $i]
      if {[llength $group] == 0} {
        lappend next [lindex $centres $i]
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      if {$centre ne [lindex $centres $i]} {
        set moved 1
      }
      lappend next $centre
    }
    set centres $next
    if {!$moved} {
      break
    }
  }
  set clusters {}
  for {set i 0} {$i < $count} {incr i} {
    set group [lindex $members $i]
    if {[llength $group] == 0} {
      continue
    }
    set names {}
    foreach point $group {
      lappend names [lindex $point 0]
    }
    lappend clusters [list $names {*}[lindex $centres $i]]
  }
  return $clusters
}

# Hang pins on buffers at their clusters' centres; return the new buffers' input pins as points
proc buffer_clusters {points size cell prefix} {
  global port_tree_buffers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inputs {}
  foreach cluster [cluster_points $points $size] {
    lassign $cluster names x y
    set pins {}
    foreach pin_name $names {
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL"} {
        error "pin $pin_name is not in the timing graph"
      }
      lappend pins $pin
    }
    set name ${prefix}_[incr port_tree_buffers]
    # The resizer makes the name unique with a number of its own
    set name [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]]
    lassign [[[$block findInst $name] findITerm A] getAvgXY] -> ax ay
    lappend inputs [list $name/A [expr {double($ax) / $dbu}] [expr {double($ay) / $dbu}]]
  }
  return $inputs
}

# Build again the tree below each gate within depth gates of each port
# whose loads number at least min_leaves; return the number of trees built
proc rebuild_port_trees {ports depth min_leaves leaves_per_buffer buffers_per_buffer cells} {
  global port_tree_buffers
  set port_tree_buffers 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set built 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "port $port is not in the design"
    }
    # Walk from the port's first gates, behind its input buffers, through
    # the gates whose nets fan out to fewer than min_leaves loads
    lassign [tree_below [$bterm getNet]] gate_pins port_buffers
    set work [lmap gate_pin $gate_pins {list $gate_pin 1}]
    set visited [dict create]
    while {[llength $work] > 0} {
      set work [lassign $work item]
      lassign $item gate_pin gate_depth
      set gate [$gate_pin getInst]
      if {[dict exists $visited [$gate getName]] || [[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} {
        continue
      }
      dict set visited [$gate getName] 1
      set output ""
      foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      lassign [tree_below $net] leaves buffers
      if {[llength $leaves] < $min_leaves} {
        if {$gate_depth < $depth} {
          foreach leaf $leaves {
            lappend work [list $leaf [expr {$gate_depth + 1}]]
          }
        }
        continue
      }
      set gate_name [$gate getName]
      # Take the old tree out, so that every leaf hangs on the gate's net
      # by OpenDB, since the resizer's remove_buffers stops with GRT-0703 while
      # the global router follows the changes incrementally
      foreach iterm $leaves {
        $iterm disconnect
        $iterm connect $net
      }
      set buffer_nets {}
      foreach inst $buffers {
        lappend buffer_nets [[[$inst findITerm Y] getNet] getName]
      }
      foreach inst $buffers {
        odb::dbInst_destroy $inst
      }
      foreach name $buffer_nets {
        set buffer_net [$block findNet $name]
        if {[llength [$buffer_net getITerms]] + [llength [$buffer_net getBTerms]] > 0} {
          error "net $name of a buffer below $gate_name keeps pins"
        }
        odb::dbNet_destroy $buffer_net
      }
      lassign [tree_below $net] flat_leaves left
      if {[llength $left] > 0 || [llength $flat_leaves] != [llength $leaves]} {
        error "the tree below $gate_name kept [llength $left] of its [llength $buffers] buffers"
      }
      set points {}
      foreach iterm $flat_leaves {
        lassign [$iterm getAvgXY] -> x y
        lappend points [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      set prefix porttree_[string map {\[ _ \] _} $port]
      set level_inputs [buffer_clusters $points $leaves_per_buffer [dict get $cells leaf] $prefix]
      set level_count [llength $level_inputs]
      set levels 1
      while {[llength $level_inputs] > $buffers_per_buffer} {
        set level_inputs [buffer_clusters $level_inputs $buffers_per_buffer [dict get $cells branch] $prefix]
        incr levels
      }
      # The root buffer beside the gate, one cluster of every top buffer
      lassign [$output getAvgXY] -> gx gy
      set at_gate [lmap point $level_inputs {list [lindex $point 0] [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]}]
      buffer_clusters $at_gate [llength $at_gate] [dict get $cells root] $prefix
      incr levels
      puts [format "Port %s, gate %s at depth %d: %d buffers taken out, %d loads on %d levels of new buffers, %d at the loads" \
        $port $gate_name $gate_depth [llength $buffers] [llength $leaves] $levels $level_count]
      incr built
    }
  }
  return $built
}
