# speed grade 1G: clk_core at 1 GHz in the outline of the 900 MHz partition, held to
# the bars of B0 from its first layout
kind = "block"
kit = "asap7"
# planned size: twice the estimate of about 22,000 cells, so that the size check
# bounds synthesis without judging the estimate itself
cells = 44000

[limits]
# static drop, shared between the partition (1.0%) and the top (2.0%)
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The IR drop target assumes 4 mW per SRAM macro. With their clocks gated the
# register files draw well under that at the workload, so each counts with 4 mW
# on top of its own Liberty power, and the drop analysis stays at or above the
# assumption.
[power]
macro_mw.fakeregfile_128x64 = 4.0

[timing]
# data transition limit; clock paths are held to 80 ps by the sdc
max_slew_ns = 0.080
max_delay_ns = 1.000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# partition outline at the 52% starting utilization, near-square, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 11000

# power at the bench's workload, without the 4 mW per register file that the IR
# drop analysis adds (8 register files); the 900 MHz goal scaled with the clock
[[goal]]
figure = "workload_power_mw"
value = "power_mw - 32.0"
max = 9.4
