# Slice partition, constraints for the timing views

# core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ports and variation
# The views leave out the port drivers, because write_timing_model would count
# the clock port's driver into every arc and the top then reads hold wrongly.
source [file join [file dirname [info script]] interfaces.sdc]

# test controls
# scan_en and test_mode stay free here, so that repair sees the shift and
# capture paths beside the mission ones. Sign-off holds them per mode.

# Bound scan_en to every scan flop within 4 ns. It changes only between shift
# and capture, with a slow cycle around each change.
set_max_delay -ignore_clock_latency 4000 -from [get_ports scan_en]
# Drop the hold check of scan_en for the same reason.
set_false_path -hold -from [get_ports scan_en]
