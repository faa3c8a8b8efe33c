# Top level, scan shift

# clocks
# Run both scanned clocks at the shift rate and in phase, so that a chain can
# pass from one to the other through a lockup latch.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock relations
# TCK stays asynchronous to both scan clocks. The group keeps their paths
# timed (-allow_paths), so that the bound on each crossing holds.
set_clock_groups -asynchronous -allow_paths -group {core_clk reg_clk} -group tck

# test controls
# Hold scan_en high, since every cycle of this mode shifts the chains.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, since shift runs under the SCAN_MODE instruction.
# The register has only an inverted output, so QN is low.
set_case_analysis 0 [get_pins u_control.u_tap.test_mode_q_reg/QN]
