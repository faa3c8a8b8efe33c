# Constraints that flat timing must refuse

# Name a register that the design does not have
set_false_path -hold -to [get_pins u_control.u_missing_q_reg/D]

# Bound the edge inputs far below their external delay, so that setup fails
set_max_delay 10 -from [get_ports s0_axis_tvalid]
