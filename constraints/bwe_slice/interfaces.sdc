# Slice partition, ports and variation

# loads
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the bank macros by 10%, since their Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# port budget
# Every input is registered right after its pin and every output leaves a
# register, so a path between partitions is register to register across one
# channel of at most 12 um. Of the 1,141 ps that the setup uncertainty leaves
# at 1,176 ps, each side keeps 40% of the period less that uncertainty
# (435 ps) for its clock-to-output or setup, port buffer and edge wire, and
# the channel with the skew between partition trees gets the other 270 ps.
# Each port therefore sees 60% of the period outside. In shift the same share
# covers a lockup latch at the top, which passes data at the falling edge.
source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks core_clk] period]
set port_budget [expr {0.6 * $core_period}]
set core_outside [at_mean_arrival core_clk]

# reset and strap
set reset_strap [get_ports {core_rst_n slice_id*}]
set_input_delay {*}$core_outside -max $port_budget $reset_strap
set_input_delay {*}$core_outside -min 0 $reset_strap

# dispatch, west in and east out
set_input_delay {*}$core_outside -max $port_budget [get_ports dsp_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports dsp_in_*]
set_output_delay {*}$core_outside -max $port_budget [get_ports dsp_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports dsp_out_*]

# readout, east in and west out
set_input_delay {*}$core_outside -max $port_budget [get_ports rdo_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports rdo_in_*]
set_output_delay {*}$core_outside -max $port_budget [get_ports rdo_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports rdo_out_*]

# BIST, south
set_input_delay {*}$core_outside -max $port_budget [get_ports bist_start]
set_input_delay {*}$core_outside -min 0 [get_ports bist_start]
set_output_delay {*}$core_outside -max $port_budget [get_ports {bist_done bist_fail*}]
set_output_delay {*}$core_outside -min 0 [get_ports {bist_done bist_fail*}]

# scan and test controls, south
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max $port_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
