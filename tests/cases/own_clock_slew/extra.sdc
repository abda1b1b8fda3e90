# a heavy load on the clock root slows its edge far past the clock path limit
set_load 200 [get_nets clk_core]
