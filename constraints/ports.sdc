# Drivers and loads

# Drive every input, the clocks too, from a buf_4 of the chip's logic
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with a buf_4 input and about 100 um of wire to the chip's first repeater
set_load 0.02 [all_outputs]
