# Slice partition, port drivers

# Drive every input, the clocks too, from the buffer that the specification names.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
