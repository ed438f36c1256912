# Board

# Drive every input, the clocks too, from a buf_4 on the board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with 10 pF, in the library's unit
set_load 10.0 [all_outputs]
