source [file join [file dirname [info script]] mro_part_func.sdc]

# b0 stepping
# The aging review of the B0 stepping doubles the hold uncertainty to 10 ps and holds data
# transitions to the 80 ps that clock paths already meet. Only these two figures change.
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_max_transition 80 [current_design]
