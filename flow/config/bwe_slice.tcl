# Slice partition settings

set design_top bwe_slice
set blackbox_modules {}
set block_lefs {}
proc block_libs {corner} {
  return {}
}

# clocks
set clock_port core_clk
set clock_period_ps 1176

# synthesis, with a delay target below the period that leaves room for wires
set carry_map han-carlson
set abc_delay_target_ps 800

# floorplan
set core_utilisation 0.53
set core_aspect 0.9
set core_margin_um 2.16
set macro_gap_um 4.32
set macro_margin_um 4.32
set west_prefixes {dsp_in_ rdo_out_}
set east_prefixes {dsp_out_ rdo_in_}
set side_pin_layer M6
set side_pin_tracks 2
set south_pin_layer M5
set south_pin_tracks 4

# power grid, each stripe a pair of supply and ground
set grid_stripes {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}

# scan
set scan_clocks {core_clk}
set scan_chains 4
set scan_band_um 10

# placement, with a buffer at each port: sign-off found 35 ports that met logic straight
set place_density 0.60
set buffer_level_ports 1

# clock tree: registers on port paths within 30 ps of the mean of all flops
set cts_port_register_tolerance_ps 30
set cts_port_register_skip {scan_en test_mode scan_in* scan_out*}

# routing
set min_routing_layer M2
set max_routing_layer M6
