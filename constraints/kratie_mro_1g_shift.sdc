source [file join [file dirname [info script]] kratie_mro_shift.sdc]

# speed grade 1G
# Shift keeps its 100 MHz clock, held to the bars of the B0 stepping.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 80 [current_design]
