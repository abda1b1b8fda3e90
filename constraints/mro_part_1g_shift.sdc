source [file join [file dirname [info script]] mro_part_shift.sdc]

# speed grade 1G
# Shift keeps its 100 MHz clock, held to the bars of the B0 stepping.
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_max_transition 80 [current_design]
