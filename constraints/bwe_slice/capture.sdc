# Slice partition, at-speed capture

# core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# Hold scan_en low, since the capture cycles load functional data between two shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode high, since capture runs under the SCAN_MODE instruction.
set_case_analysis 1 [get_ports test_mode]
