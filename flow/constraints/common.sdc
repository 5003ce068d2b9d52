# Common board and margin settings

# Uncertainty of every clock
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive every input, clocks too, and load every output with the board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Port budgets count from the clock pin
# The ports sit behind pads, so the board's budgets are pin timing: each
# delay is taken from the edge at the clock pad, and the tree's insertion
# delay counts against the budget.
