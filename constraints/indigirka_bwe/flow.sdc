# Top level, implementation constraints

# clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock relations
# The three clocks are asynchronous. The group keeps their paths timed
# (-allow_paths), so that the bound on each crossing holds and a crossing left
# unbounded shows as a violation.
set_clock_groups -asynchronous -allow_paths -group core_clk -group reg_clk -group tck

# drivers, ports, crossings and variation
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] interfaces.sdc]

# test controls
# scan_en and test_mode stay free here, so that repair sees the shift and
# capture paths beside the mission ones. Sign-off holds them per mode.

# Bound scan_en to every scan flop within one reg_clk period. It changes only
# between shift and capture, with a slow cycle around each change.
set_max_delay -ignore_clock_latency 4000 -from [get_ports scan_en]
# Drop the hold check of scan_en for the same reason.
set_false_path -hold -from [get_ports scan_en]
# Bound test_mode to its loads within one core period. The TAP changes it only
# at Update-IR, while the tester keeps the core idle.
set_max_delay -ignore_clock_latency 1176 -from [get_cells u_control.u_tap.test_mode_q_reg] -to [get_clocks core_clk]
# Drop the hold check of test_mode for the same reason.
set_false_path -hold -from [get_cells u_control.u_tap.test_mode_q_reg] -to [get_clocks core_clk]

# Drop the setup check from scan_in at core speed. It reaches only SI pins and
# the slices' scan_in, which matter only in shift, whose 10 ns period the
# shift SDC times. The hold check stays for hold repair.
set_false_path -setup -from [get_ports scan_in*]
