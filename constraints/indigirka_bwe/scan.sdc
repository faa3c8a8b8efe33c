# Top level, scan paths between clocks

# The chains exist once the flow has stitched them. A netlist from before that
# step has no SI pins, and no scan path between clocks.
if {[llength [get_pins -quiet */SI]]} {
  set core_scan_inputs [concat \
    [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "lib_pin_name == SI"] \
    [get_pins u_slice*/scan_in*]]
  set register_scan_inputs [get_pins -of_objects [all_registers -clock reg_clk -cells] -filter "lib_pin_name == SI"]

  # Bound the scan paths from reg_clk into core_clk within one core period.
  # They end at SI pins, or at a slice's scan_in, which a scan flop selects
  # only while scan_en is high, so they carry no data in the modes that read
  # this file. Shift times them with both clocks in phase.
  set_max_delay -ignore_clock_latency 1176 -from [get_clocks reg_clk] -to $core_scan_inputs
  # Drop their hold check for the same reason.
  set_false_path -hold -from [get_clocks reg_clk] -to $core_scan_inputs

  # Bound the scan paths from core_clk into reg_clk within one core period, as above.
  set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to $register_scan_inputs
  # Drop their hold check for the same reason.
  set_false_path -hold -from [get_clocks core_clk] -to $register_scan_inputs

  # Drop the setup check from the scan inputs to the core_clk scan inputs in
  # these modes. A scan flop selects SI only while scan_en is high, and these
  # modes hold scan_en at 0, so no functional state sensitizes the path. Shift
  # times it at 10 ns, and the hold check stays. A chain that starts on a
  # reg_clk flop keeps the bound above, since scan_in is timed on core_clk.
  set_false_path -setup -from [get_ports scan_in*] -to $core_scan_inputs

  # Bound scan_in to the reg_clk SI pins within one reg_clk period, in place
  # of the core period above. The port's input delay counts from the
  # registers' mean clock arrival, about 690 ps at SS, which
  # -ignore_clock_latency does not take off a port's arrival, so the core
  # period would leave the port 20 ps. The path carries no data in these
  # modes, as above.
  set_max_delay -ignore_clock_latency 4000 -from [get_ports scan_in*] -to $register_scan_inputs
}

# Drop the setup check to the scan outputs here. A tester samples scan_out
# only while it shifts, at the 10 ns period that the shift SDC times, and
# never at the core rate. The last flop of a chain in slice 3 is over 300 um
# from the south edge. The hold check stays.
set_false_path -setup -to [get_ports scan_out*]
