# Slice partition, scan shift

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# Hold scan_en high, since every cycle of this mode shifts the chains.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, since shift runs under the SCAN_MODE instruction.
set_case_analysis 1 [get_ports test_mode]
