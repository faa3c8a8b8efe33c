# Top level settings that only the ECO and swap stages read

# The output stage's load enable, behind m_axis_tready, fans out to 290
# gates of the output register's enable logic, and a second form of it, a
# gate further on, to 293 (flow/port_trees.tcl). Their trees are built
# again: a buffer for each cluster of about 12 loads, a level above them for
# each 6, and a root at the gate.
set eco_port_trees {m_axis_tready}
set eco_port_tree_depth 2
set eco_port_tree_min_loads 64
set eco_port_tree_loads_per_buffer 12
set eco_port_tree_buffers_per_buffer 6
set eco_port_tree_cells {leaf BUFx8_ASAP7_75t_SL branch BUFx12f_ASAP7_75t_SL root BUFx16f_ASAP7_75t_SL}

# The swap stage repairs setup to 25 ps, where the slice's stays at the
# ECO's 10 ps. Flat timing counts the port budgets from the mean clock
# arrival over every register, the slices' included, which comes about
# 16 ps later at SS than over the top's own, and the complete sign-off run
# read setup 3.3 ps below the swap stage's own reading.
set swap_setup_margin_ps 25
