# Board and library conditions shared by every mode

# Clock uncertainty
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board load
set_load 10.0 [all_outputs]

# Board drivers
# A buf_4 gives about 0.4 ns edges at the input pads at the slow corner, close to
# what a board driver gives over a short trace and well inside the pads' 3.5 ns
# transition limit. A stronger model would make hold at the pads look better
# than the board can promise.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Design rules
set_max_fanout 8 [current_design]

# Port budgets count from the clock's edge at its pad, because the board sees
# the pins. The tree's insertion delay then shows as hold margin that the
# inputs must make up with delay cells.
