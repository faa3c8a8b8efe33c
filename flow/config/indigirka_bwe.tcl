# Top level settings

set design_top indigirka_bwe
set blackbox_modules {bwe_slice}
set slice_dir [expr {[info exists ::env(SLICE_DIR)] ? $::env(SLICE_DIR) : "build/bwe_slice"}]
# The slice's hand-off views, written from its routed and extracted database
set block_lefs [list $slice_dir/views/bwe_slice.lef]
proc block_libs {corner} {
  global slice_dir
  return [list $slice_dir/views/bwe_slice_$corner.lib]
}

# clocks
set clock_port core_clk
set clock_period_ps 1176

# synthesis, with a delay target below the period that leaves room for wires
set carry_map han-carlson
set abc_delay_target_ps 800

# floorplan of the L
set core_margin_um 2.16
set west_strip_density 0.55
set channel_um 10.8
set south_strip_um 10.8
set north_margin_um 4.32
set east_margin_um 6.48
set macro_gap_um 2.16
set staging_macro_offset_um 10.8

# power grid: M7 straps over everything, and a dense M8 and M9 mesh, since
# M8 alone carries the current sideways from the bumps to the west strip.
# M9 at 5 um for each rail puts two or three straps of a rail under every
# pad, since each bump feeds up to 50 um of the L on its own.
set grid_stripes {
  M7 {width 0.544 spacing 2.156 pitch 5.4 offset 1.0}
  M8 {width 1.5 spacing 1.0 pitch 5 offset 12.5}
  M9 {width 1.5 spacing 1.0 pitch 5 offset 15}
}

# bumps: one array, whose origin from the core corner fits four rows of
# pads into the L's south arm and five columns into its west arm
set bump_pitch_um 50
set bump_origin_um {24 20}
set bump_size_um 16

# scan
set scan_clocks {core_clk reg_clk}
set scan_chains 16
set scan_band_um 10

# placement, with a buffer at each port, which the integration rules ask for
set place_density 0.60
set buffer_level_ports 1

# routing
set min_routing_layer M2
set max_routing_layer M7

# clock tree: registers east of the slices' west edge join the built tree in
# clusters; the builder's delay chains stay, to balance the gated branches
set cts_far_of_master bwe_slice
set cts_cut_delay_chains 0
set cts_balance_blocks 1
# and balanced again in the ECO on the extracted wires, by delay buffers
# ahead of each slice. The global route's estimate did not serve: on a
# trial whose route left 28 overflows it put slices 2 and 3 at 565 and
# 578 ps and slice 1 at 493 ps, where the extracted route of the layout
# before read 458, 468 and 423 ps.
set eco_balance_block_master bwe_slice
# and a tck leaf whose flops spread over 50 um is split in two
set cts_leaf_span_um {tck 50}
