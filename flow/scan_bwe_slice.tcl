# Slice scan chains from scan_in[c] to scan_out[c]

set block [ord::get_db_block]
set flops [dict get [scan_flops_by_clock $scan_clocks] $clock_port]
set ordered [pair_synchronisers [snake_order $flops $scan_band_um]]
set scan_enable_net [[$block findBTerm scan_en] getNet]

set chain 0
foreach members [cut_chains $ordered $scan_chains] {
  set members [start_south $members]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [stitch_chain $members $source $scan_enable_net chain$chain] last_net last_inst latches
  drive_port "scan_out\[$chain\]" $last_net $last_inst
  puts "Scan chain $chain: [llength $members] flops, $latches lockup latches"
  incr chain
}
