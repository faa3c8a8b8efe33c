# Top level settings that only the ECO stage reads

# The output stage's load enable, behind m_axis_tready, fans out to 290
# gates of the output register's enable logic (flow/port_trees.tcl). Its
# tree is built again: a buffer for each cluster of about 12 loads, a level
# above them for each 6, and a root at the gate.
set eco_port_trees {m_axis_tready}
set eco_port_tree_min_loads 64
set eco_port_tree_loads_per_buffer 12
set eco_port_tree_buffers_per_buffer 6
set eco_port_tree_cells {leaf BUFx8_ASAP7_75t_SL branch BUFx12f_ASAP7_75t_SL root BUFx16f_ASAP7_75t_SL}
