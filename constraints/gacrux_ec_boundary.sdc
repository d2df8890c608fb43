# gacrux_ec drivers and loads

# Drive every input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every output
set_load 5 [all_outputs]
