# Slice partition, memory BIST

# core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# Hold scan_en low, since the March engines run with the chains in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, since BIST_RUN is a different instruction from SCAN_MODE.
set_case_analysis 0 [get_ports test_mode]

# scan inputs
# Drop the setup check from scan_in. It reaches only SI pins, which a scan
# flop selects only while scan_en is high, and this mode holds scan_en at 0,
# so no functional state sensitizes the path. Shift times it at 10 ns, and
# the hold check stays.
set_false_path -setup -from [get_ports scan_in*]
