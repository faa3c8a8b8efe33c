# Top pins by side

# Sort port names by bus and bit
proc sorted_ports {patterns} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
          set bus $name
          set bit 0
        }
        lappend keyed [list [lsearch -exact $patterns $pattern] $bus $bit $name]
        break
      }
    }
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -dictionary -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set names {}
  foreach entry $keyed {
    lappend names [lindex $entry 3]
  }
  return $names
}

# Place names in order on every step-th track of a layer, centred in a span of an edge
proc place_edge_pins {names side layer step low high} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set routing_layer [$tech findLayer $layer]
  set grid [$block findTrackGrid $routing_layer]
  set die [$block getDieArea]
  set tracks [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set slots {}
  set count 0
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position >= $low && $position <= $high} {
      if {$count % $step == 0} {
        lappend slots $position
      }
      incr count
    }
  }
  set first [expr {([llength $slots] - [llength $names]) / 2}]
  if {$first < 0} {
    error "[llength $names] pins on the $side side need more than [llength $slots] tracks of $layer"
  }
  set width [expr {[$routing_layer getWidth] / double($dbu)}]
  set length 0.4
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set index $first
  foreach name $names {
    set position [lindex $slots $index]
    switch $side {
      west {set location [list [expr {$length / 2}] $position]; set size [list $length $width]}
      east {set location [list [expr {$die_x1 - $length / 2}] $position]; set size [list $length $width]}
      south {set location [list $position [expr {$length / 2}]]; set size [list $width $length]}
      north {set location [list $position [expr {$die_y1 - $length / 2}]]; set size [list $width $length]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set strip_x0 $core_margin_um
set strip_x1 [expr {$core_margin_um + $west_strip_um}]

# Edge inputs and the core clock and reset on the west, input 0 to the north
set west_names [sorted_ports {s0_axis_* core_clk core_rst_n s1_axis_*}]
set west_names [lreverse $west_names]
place_edge_pins $west_names west M4 3 $core_margin_um [expr {$die_height - $core_margin_um}]

# Output stream on the north, above the strip and the channel beside it
set north_names [sorted_ports {m_axis_*}]
place_edge_pins $north_names north M5 3 $strip_x0 [expr {$strip_x1 + $channel_um}]

# Register port, test access, scan and the register clock on the south, below the strip
set south_names [sorted_ports {csr_* reg_clk reg_rst_n tck tms tdi tdo trst_n scan_*}]
place_edge_pins $south_names south M5 3 $strip_x0 [expr {$strip_x1 + $channel_um}]
