source [file join [file dirname [info script]] kratie_mro_func.sdc]

# b2 stepping
# B2 changes metal only and is held to the bars of B0: 10 ps of hold uncertainty and
# 80 ps data transitions.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 80 [current_design]
