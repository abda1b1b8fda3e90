# a setup uncertainty of most of the period leaves every register path with negative slack
set_clock_uncertainty -setup 1000 [get_clocks clk_core]
