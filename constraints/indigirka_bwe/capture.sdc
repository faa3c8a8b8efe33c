# Top level, at-speed capture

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

# test controls
# Hold scan_en low, since the capture cycles load functional data between two shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode high, since capture runs under the SCAN_MODE instruction.
# The register has only an inverted output, so QN is low.
set_case_analysis 0 [get_pins u_control.u_tap.test_mode_q_reg/QN]
