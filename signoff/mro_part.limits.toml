kind = "block"
kit = "asap7"
cells = 44000

[limits]
# static drop, shared between the partition (1.0%) and the top (2.0%)
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# sram power assumed by the specification
macro_mw.fakeregfile_128x64 = 4.0

[timing]
# data transition limit; clock paths are held to 80 ps by the sdc
max_slew_ns = 0.100
max_delay_ns = 1.111

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]
